#!/usr/bin/env python3
# Reference model self-test

import math
import sys

import gpe_model as model
from gpe_model import GateSetup

failures = []


def check(name, got, expected):
    if got == expected:
        print(f"  ok    {name}")
    else:
        print(f"  FAIL  {name}: got {got!r}, expected {expected!r}")
        failures.append(name)


def flat_law(gain, slope=0):
    return [(gain, slope)] * 16


def line(*lanes):
    """One stimulus cycle, idle on every lane not given."""
    idle = (0, 0, 0, 0)
    return tuple(lanes[i] if i < len(lanes) else idle for i in range(model.NUM_LANES))


def unity_config(lanes=model.NUM_LANES):
    config = model.Config(num_lanes=lanes)
    for lane in range(lanes):
        for law in range(32):
            for k in range(16):
                config.write(model.tcg_address(lane, law, k), model.tcg_word(256, 0))
            for bank in range(2):
                for gate in range(4):
                    config.write(model.gate_address(lane, bank, law, gate),
                                 GateSetup(start=0, width=8, threshold=1).encode())
    return config


def test_time_of_flight():
    # Interpolate the specified example
    env = [0] * 99 + [900, 1000, 800, 0]
    check("p=100 with 900/1000/800 gives 6389", model.time_of_flight(env, 100, False), (6389, 1))

    # Interpolate both skews
    env = [0] * 9 + [600, 1000, 900, 0]
    check("right skew, d=+3/10, gives 659", model.time_of_flight(env, 10, False), (659, 1))
    env = [0] * 9 + [1000, 1000, 200, 0]
    check("equal left neighbour, d=-1/2", model.time_of_flight(env, 10, False), (608, 1))

    # Refuse the unsafe cases
    env = [0] * 10 + [1000, 900, 800, 700]
    check("linear fall is not interpolated", model.time_of_flight(env, 11, False), (704, 0))
    env = [0] * 10 + [1000, 900, 790, 700]
    check("falling edge is not interpolated", model.time_of_flight(env, 11, False), (704, 0))
    env = [0] * 10 + [500, 500, 500, 0]
    check("flat peak is not interpolated", model.time_of_flight(env, 11, False), (704, 0))
    env = [900, 1000, 800]
    check("peak at sample 0", model.time_of_flight([1000, 800, 0], 0, False), (0, 0))
    check("peak at the last sample", model.time_of_flight(env, 2, False), (128, 0))
    check("short sweep is not interpolated", model.time_of_flight([0, 900, 1000, 800], 2, True), (128, 0))


def test_clipped_echo():
    rf = [32767] * 8 + [-32768] * 8
    quad = model.quadrature(rf)
    check("Q saturates at the clip transition", quad[7], 32767)
    check("Q at the sweep's last sample", quad[15], -30223)
    check("envelope at sample 7", model.envelope(rf[7], quad[7]), 8388096)
    check("envelope at sample 8", model.envelope(rf[8], quad[8]), 8388352)


def test_tcg_multiply():
    check("gain 2.0 saturates high", model.tcg_output(20000, 512 << 8), 32767)
    check("gain 2.0 saturates low", model.tcg_output(-20000, 512 << 8), -32768)
    check("gain 1.0 passes the sample", model.tcg_output(-1234, 256 << 8), -1234)
    check("+1.5 rounds to 2", model.tcg_output(3, 128 << 8), 2)
    check("-1.5 rounds to -1", model.tcg_output(-3, 128 << 8), -1)
    check("-0.5 rounds to 0", model.tcg_output(-1, 128 << 8), 0)
    check("accumulator bits 7:0 are dropped", model.tcg_output(256, (256 << 8) + 255), 256)


def test_accumulator_clamp():
    # Rise past the top in the last segment
    law = flat_law(256)
    law[15] = (51200, 655)
    acc = model.tcg_accumulator(law, 4, 60 + 5700)
    check("last segment starts at 200.0", acc[60], 13107200)
    check("one step below the limit", acc[60 + 5603], 16777165)
    check("clamped at the top", acc[60 + 5604], 16777215)
    check("held at the top", acc[-1], 16777215)
    check("gain at the top", acc[-1] >> 8, 65535)

    # Fall past zero in the first segment
    law = flat_law(256)
    law[0] = (128, -1000)
    acc = model.tcg_accumulator(law, 64, 70)
    check("falling slope before zero", acc[32], 768)
    check("clamped at zero", acc[33], 0)
    check("held at zero", acc[63], 0)
    check("breakpoint 1 reloads", acc[64], 65536)


def test_breakpoint_spacing():
    law = [((k + 1) * 256, 1) for k in range(16)]
    acc = model.tcg_accumulator(law, 2, 70)
    check("spacing 2 acts as 4, sample 3", acc[3], 65539)
    check("spacing 2 acts as 4, sample 4", acc[4], 131072)
    acc = model.tcg_accumulator(law, 5, 90)
    check("spacing 5, breakpoint 15 at sample 75", acc[75], 16 * 65536)
    check("index stops at 15", acc[80], 16 * 65536 + 5)


def test_reanchor():
    env = [0] * 50 + [600] * 20 + [0] * 130
    setups = [GateSetup(start=10, width=90, threshold=500, crossing=1)]
    setups += [GateSetup(start=start, width=10, threshold=0, crossing=1, anchor=1) for start in (3, 4, 5)]
    results, flags = model.evaluate_gates(env, setups, False)
    check("interface crossing", (results[0].found, results[0].time_of_flight), (1, 3200))
    check("start 3 is raised to 4", results[1].time_of_flight, 64 * 54)
    check("start 4 opens on n_c+4", results[2].time_of_flight, 64 * 54)
    check("start 5 opens on n_c+5", results[3].time_of_flight, 64 * 55)
    check("flags at n_c+3", flags[53], 0b0001)
    check("flags at n_c+4", flags[54], 0b0111)
    check("flags at n_c+5", flags[55], 0b1111)
    check("flags after start 3 closes", flags[64], 0b1001)

    # Leave anchored gates closed without a crossing
    env = [0] * 200
    setups[0] = GateSetup(start=300, width=10, threshold=500, crossing=1)
    results, flags = model.evaluate_gates(env, setups, False)
    check("interface window beyond the sweep is cut",
          (results[0].found, results[0].cut, results[0].time_of_flight), (0, 1, 0))
    check("anchored gates without a crossing",
          [(r.found, r.cut, r.amplitude, r.time_of_flight) for r in results[1:]], [(0, 0, 0, 0)] * 3)
    check("no flags without a crossing", max(flags), 0)


def test_peak_ties():
    env = [0, 10, 50, 50, 20, 50, 0]
    setups = [GateSetup(width=0)] + [GateSetup(start=1, width=6, threshold=50)] * 3
    results, _ = model.evaluate_gates(env, setups, False)
    check("earliest of equal peaks", results[1].time_of_flight, 64 * 2 + 32)
    check("peak equal to threshold is found", results[1].found, 1)


def example_envelope():
    """Envelope of the first-peak example: two lobes of one echo, then a larger echo at 320."""
    env = [300] * 420
    env[230:235] = [1400, 2000, 2600, 2100, 1100]
    env[235:240] = [700, 400, 300, 500, 900]
    env[240:246] = [1600, 2200, 2000, 1700, 1300, 1000]
    env[310:331] = [1000 + 400 * (10 - abs(n - 320)) for n in range(310, 331)]
    return env


def first_peak_setups():
    window = dict(start=200, width=200, threshold=1000)
    return [GateSetup(start=0, width=10, threshold=0, crossing=1),
            GateSetup(first_peak=1, gap=1, **window),
            GateSetup(first_peak=1, gap=0, **window),
            GateSetup(**window)]


def test_first_peak_example():
    env = example_envelope()
    results, _ = model.evaluate_gates(env, first_peak_setups(), False)
    summary = [(r.found, r.interp, r.crossing, r.amplitude, r.time_of_flight) for r in results[1:]]

    # Interpolate from E(231), E(232) and E(233): d = 1/22
    check("gap 1 reports the first echo", summary[0], (1, 1, 0, 2600, 14850))
    check("gap 0 ends the run at 235, same result", summary[1], (1, 1, 0, 2600, 14850))
    check("peak mode reports the echo at 320", summary[2][3:], (5000, 64 * 320))

    # Move the run's end by one sample
    env = example_envelope()
    env[261] = 3000
    results, _ = model.evaluate_gates(env, first_peak_setups(), False)
    check("15 low samples keep the run going", (results[1].amplitude, results[1].time_of_flight), (3000, 64 * 261))
    check("one low sample ends a run with gap 0", results[2].amplitude, 2600)
    env[261] = 300
    env[262] = 3000
    results, _ = model.evaluate_gates(env, first_peak_setups(), False)
    check("the 16th low sample ends the run", results[1].amplitude, 2600)


def test_first_peak_gaps():
    # Two lobes apart by exactly G - 1 and G low samples, for every gap
    for gap, length in enumerate(model.GAP_SAMPLES):
        for low, joined in ((length - 1, True), (length, False)):
            env = [0] * 20 + [500, 900, 700] + [10] * low + [800, 1200, 600] + [0] * 100
            setups = [GateSetup(width=4, crossing=1),
                      GateSetup(start=5, width=len(env) - 10, threshold=400, first_peak=1, gap=gap)]
            setups += [GateSetup(width=0)] * 2
            results, _ = model.evaluate_gates(env, setups, False)
            expected = 1200 if joined else 900
            check(f"gap {gap}: {low} low samples", results[1].amplitude, expected)

    # Restart the low count on a high sample
    env = [0] * 10 + [500] + [0] * 15 + [450] + [0] * 15 + [900, 1000, 900] + [0] * 30
    setups = [GateSetup(width=4, crossing=1), GateSetup(start=5, width=70, threshold=400, first_peak=1, gap=1)]
    setups += [GateSetup(width=0)] * 2
    results, _ = model.evaluate_gates(env, setups, False)
    check("a high sample restarts the low count", (results[1].amplitude, results[1].time_of_flight), (1000, 64 * 43))


def test_first_peak_edges():
    env = [0] * 10 + [2000, 1800, 1500, 1200, 900, 100] + [0] * 20 + [3000, 3500] + [0] * 20

    # Start the window on a falling flank
    setups = [GateSetup(width=4, crossing=1),
              GateSetup(start=11, width=20, threshold=1000, first_peak=1),
              GateSetup(start=36, width=2, threshold=1000, first_peak=1),
              GateSetup(start=36, width=1, threshold=1000, first_peak=1)]
    results, _ = model.evaluate_gates(env, setups, False)
    check("run high at the window's first sample",
          (results[1].found, results[1].interp, results[1].amplitude, results[1].time_of_flight), (1, 0, 1800, 704))
    check("run high at the window's end", (results[2].amplitude, results[2].interp, results[2].cut), (3500, 1, 0))
    check("peak on the window's last sample, rising", (results[3].amplitude, results[3].interp), (3000, 0))

    # Leave the window without a run
    setups[1] = GateSetup(start=15, width=20, threshold=1000, first_peak=1)
    setups[2] = GateSetup(start=15, width=20, threshold=1000)
    setups[3] = GateSetup(start=0, width=20, threshold=2001, first_peak=1)
    results, _ = model.evaluate_gates(env, setups, False)
    check("no run gives all zeros", [(r.found, r.interp, r.amplitude, r.time_of_flight) for r in (results[1], results[3])],
          [(0, 0, 0, 0)] * 2)
    check("peak mode reports its largest sample", (results[2].found, results[2].amplitude), (0, 100))

    # Run to the sweep's end, with a cut window
    env = [0] * 40 + [1500, 2500, 3000]
    setups = [GateSetup(width=4, crossing=1), GateSetup(start=30, width=50, threshold=1000, first_peak=1, gap=3)]
    setups += [GateSetup(start=42, width=1, threshold=3000, first_peak=1), GateSetup(width=0)]
    results, _ = model.evaluate_gates(env, setups, False)
    check("run ends with the sweep", (results[1].found, results[1].cut, results[1].amplitude, results[1].interp),
          (1, 1, 3000, 0))
    check("threshold equal to the sample starts a run", (results[2].found, results[2].time_of_flight), (1, 64 * 42))


def test_first_peak_ignored():
    env = [0] * 10 + [500, 1500, 900] + [0] * 40 + [4000] + [0] * 20
    word = GateSetup(start=5, width=60, threshold=1000, crossing=1, first_peak=1, gap=3).encode()
    setups = [GateSetup.decode(word)] * 2 + [GateSetup(start=5, width=60, threshold=1000, gap=2, reserved=7)]
    setups += [GateSetup.decode(GateSetup(start=5, width=60, threshold=1000, first_peak=1, reserved=7).encode())]
    results, _ = model.evaluate_gates(env, setups, False)
    check("gate 0 ignores first_peak", (results[0].crossing, results[0].time_of_flight), (1, 64 * 11))
    check("crossing mode ignores first_peak", (results[1].crossing, results[1].amplitude), (1, 1500))
    check("peak mode ignores gap", results[2].amplitude, 4000)
    check("first-peak mode ignores bits 63:61", results[3].amplitude, 1500)
    check("gate word fields read back", (GateSetup.decode(word).first_peak, GateSetup.decode(word).gap,
                                         GateSetup.decode(word).encode() == word), (1, 3, True))

    # Keep ties on the earliest sample, and skip interpolation in a short sweep
    env = [0] * 10 + [1500, 2000, 2000, 1000, 2000] + [0] * 10
    setups = [GateSetup(width=4, crossing=1), GateSetup(start=5, width=18, threshold=1000, first_peak=1, gap=1)]
    setups += [GateSetup(width=0)] * 2
    results, _ = model.evaluate_gates(env, setups, True)
    check("earliest of equal peaks in a run", (results[1].time_of_flight, results[1].interp), (64 * 11, 0))


# Gap table by sample rate: carrier (MHz), filter gain, envelope minimum as a share of the crest, ripple period
# (samples) and the smallest gap that bridges the ripple
GAP_TABLES = {
    120: ((7.2, 0.97, 0.945, 8.3, 0),
          (5, 0.80, 0.65, 12, 1),
          (3.75, 0.65, 0.42, 16, 1),
          (2.25, 0.42, 0.17, 26.7, 2),
          (1, 0.19, 0.04, 60, 3)),
    130: ((7.8, 0.97, 0.945, 8.3, 0),
          (7.2, 0.94, 0.888, 9.0, 0),
          (5, 0.76, 0.58, 13, 1),
          (3.75, 0.61, 0.37, 17.3, 2),
          (2.25, 0.39, 0.15, 28.9, 2),
          (1, 0.18, 0.03, 65, 3)),
}
CREST = 12000 ** 2 >> 8
THRESHOLDS = (0.3, 0.5, 0.7, 0.9, 0.99)
PHASES = [k * math.pi / 4 for k in range(4)]


def carrier_gain(mhz, rate):
    """Gain of the quantized filter for a carrier, Q against I."""
    return sum(2.0 * value / 32768 * math.sin(2 * math.pi * k * mhz / rate) for k, value in model.COEFFICIENTS.items())


def burst_envelope(mhz, rate, phase, cycles, rise=0.0):
    """Envelope of a burst between zeros, and the window of its samples clear of the filter's edges."""
    length = round(cycles * rate / mhz)
    rf = [round(12000 * (1 + rise * n / length) * math.cos(2 * math.pi * mhz * n / rate + phase))
          for n in range(length)]
    rf = [0] * 32 + rf + [0] * 32
    quad = model.quadrature(rf)
    env = [model.envelope(i, q) for i, q in zip(rf, quad)]
    return env, 32 + 8, 32 + length - 8


def longest_low(env, threshold):
    """Longest stretch below the threshold between the first and last high samples."""
    high = [n for n, value in enumerate(env) if value >= threshold]
    longest = low = 0
    for value in env[high[0]:high[-1] + 1]:
        low = low + 1 if value < threshold else 0
        longest = max(longest, low)
    return longest


def burst_runs(mhz, rate, gaps):
    """For each threshold, whether each gap keeps every burst in one run."""
    kept = {fraction: [True] * len(gaps) for fraction in THRESHOLDS}
    for phase in PHASES:
        # Raise the amplitude 5% over the burst, so that the largest sample lies near its end and only a run that
        # spans the burst reports the same peak as peak mode
        env, first, end = burst_envelope(mhz, rate, phase, 8, rise=0.05)
        for fraction in THRESHOLDS:
            window = dict(start=first, width=end - first, threshold=round(fraction * CREST))
            setups = [GateSetup(width=0)] + [GateSetup(first_peak=1, gap=gap, **window) for gap in gaps]
            setups += [GateSetup(**window)]
            results, _ = model.evaluate_gates(env, setups, False)
            peak = (results[-1].amplitude, results[-1].time_of_flight)
            for index in range(len(gaps)):
                if (results[1 + index].amplitude, results[1 + index].time_of_flight) != peak:
                    kept[fraction][index] = False
    return kept


def test_first_peak_gap_table():
    for rate, rows in GAP_TABLES.items():
        for mhz, gain, minimum, period, gap in rows:
            name = f"{rate} Msample/s, {mhz} MHz"

            # Compare gain, envelope minimum and ripple period with the table
            exact = carrier_gain(mhz, rate)
            check(f"{name}: gain {exact:.4f} is {gain:.2f}", round(exact, 2), gain)
            ratio = 1.0
            for phase in PHASES:
                env, first, end = burst_envelope(mhz, rate, phase, 8)
                ratio = min(ratio, min(env[first:end]) / max(env[first:end]))
            square = min(exact ** 2, exact ** -2)
            check(f"{name}: envelope minimum {ratio:.2%} (g^2 {square:.2%}) is {minimum:.1%}",
                  abs(ratio - minimum) <= 0.005 and abs(square - minimum) <= 0.005, True)
            ripple = rate / (2 * mhz)
            check(f"{name}: ripple period {ripple:.2f} is {period}", round(ripple, 1), period)

            # Keep a flat envelope in one run with gap 0 while the threshold lies below its minimum
            if gap == 0:
                check(f"{name}: minimum {minimum:.1%} lies at or below the envelope's", minimum <= min(ratio, square),
                      True)
                kept = burst_runs(mhz, rate, (0, 1))
                below = [fraction for fraction in THRESHOLDS if fraction < minimum]
                check(f"{name}: gap 0 keeps every burst below {minimum:.1%} of the crest",
                      all(kept[fraction][0] for fraction in below), True)
                check(f"{name}: gap 0 splits a burst above it",
                      any(not kept[fraction][0] for fraction in THRESHOLDS if fraction >= minimum), True)
                check(f"{name}: gap 1 keeps every burst", all(kept[fraction][1] for fraction in THRESHOLDS), True)
                continue

            # Bridge the ripple with the table's gap, and split a burst with the one below
            length = model.GAP_SAMPLES[gap]
            longest = 0
            for phase in PHASES:
                env, first, end = burst_envelope(mhz, rate, phase, 8)
                for fraction in THRESHOLDS:
                    longest = max(longest, longest_low(env[first:end], round(fraction * CREST)))
            check(f"{name}: longest low stretch {longest} is under {length}", longest < length, True)
            kept = burst_runs(mhz, rate, (gap, gap - 1))
            check(f"{name}: gap {gap} keeps every burst in one run", all(kept[fraction][0] for fraction in THRESHOLDS),
                  True)
            check(f"{name}: gap {gap - 1} splits a burst", any(not kept[fraction][1] for fraction in THRESHOLDS), True)


def test_sweep_separation():
    config = unity_config()
    stimulus = [line((1, 1 if n == 0 else 0, 0, 0)) for n in range(60)]
    stimulus += [line((1, 1 if n == 0 else 0, 1, 1000)) for n in range(60)]
    stimulus += [line()] * 4
    result = model.run(config, stimulus)
    check("last sample of the zero sweep", result.outputs[59][0], (1, 0, 0, 0, 0))
    check("first sample of the next sweep", result.outputs[60][0][:4], (1, 1, 7226, 1000))
    check("its quadrature", model.quadrature(result.sweeps[0][1].rf)[0], -922)
    check("idle cycle after the sweep", result.outputs[120][0], (0, 0, 0, 0, 0))


def test_sweep_rules():
    config = unity_config()
    stimulus = [line((1, 0, 0, 5))]
    stimulus += [line((1, 1 if n == 0 else 0, 0, 5)) for n in range(8)]
    stimulus += [line((1, 1, 0, 5))] * 255 + [line()]
    result = model.run(config, stimulus)
    check("orphan sample is dropped", result.outputs[0][0], (0, 0, 0, 0, 0))
    check("orphan status", result.status.orphan, 0b001)
    counts = [sweep.count for sweep in result.sweeps[0]]
    check("first sweep has count 1", counts[0], 1)
    check("count wraps to 0", counts[-1], 0)
    check("short status", result.status.short, 0b001)

    stimulus = [line((1, 1 if n == 0 else 0, 0, 1)) for n in range(model.MAX_SWEEP + 1)]
    sweeps, _, status = model.split_sweeps(config, stimulus)
    check("sweep ends at 65536 samples", len(sweeps[0][0].samples), 65536)
    check("next sample is an orphan", status.orphan, 0b001)


def test_record_layout():
    word = model.pack_record(lane=2, gate=3, bank=1, sweep=0xA5, found=1, interp=0, cut=1, short=0,
                             crossing=1, amplitude=0x123456, time_of_flight=0x2ABCDE)
    check("record bit layout", f"{word:016x}", "bd2d448d15aabcde")
    check("record fields read back", model.unpack_record(word)["sweep"], 0xA5)


def test_packer_drop():
    config = unity_config()
    stimulus = []
    for sweep in range(3):
        stimulus += [line(*[(1, 1 if n == 0 else 0, 0, 100)] * 3) for n in range(60)]
    stimulus += [line()] * 200
    result = model.run(config, stimulus, ready=lambda cycle: cycle > 400)
    check("each lane keeps two sweeps", [len(records) for records in result.records], [8, 8, 8])
    check("third sweep is lost", result.status.lost_count, 12)
    check("lost status", result.status.lost, 0b111)
    sweeps = [model.unpack_record(r)["sweep"] for r in result.records[1]]
    check("lane order kept", sweeps, [1] * 4 + [2] * 4)


def expect_error(name, action):
    try:
        action()
    except ValueError:
        check(name, True, True)
        return
    check(name, "no error", "ValueError")


def test_register_map(laws):
    lanes = model.NUM_LANES
    check("law index width", model.law_bits(laws), {32: 5, 64: 6}[laws])
    for lane in range(lanes):
        last_tcg = model.tcg_address(lane, laws - 1, 15)
        last_gate = model.gate_address(lane, 1, laws - 1, 3, laws)
        check(f"lane {lane}: last breakpoint word", model.decode_address(last_tcg, lanes, laws),
              ("tcg", lane, 16 * laws - 1))
        check(f"lane {lane}: last gate word", model.decode_address(last_gate, lanes, laws),
              ("gate", lane, 8 * laws - 1))
        check(f"lane {lane}: bank 1 starts after the last law of bank 0",
              model.gate_address(lane, 1, 0, 0, laws), model.gate_address(lane, 0, laws - 1, 3, laws) + 1)
        check(f"lane {lane}: word after the gate words", model.decode_address(last_gate + 1, lanes, laws)[0], None)

    # Addresses that only the 64-law map holds
    law_32 = model.decode_address(0x1200, lanes, laws)
    bank_1 = model.decode_address(0x2100, lanes, laws)
    if laws == 64:
        check("0x1200 is law 32, breakpoint 0", law_32, ("tcg", 0, 512))
        check("0x2100 is bank 0, law 32, gate 0", bank_1, ("gate", 0, 256))
        check("unmapped lane addresses", model.unmapped_lane_addresses(lanes, laws), [0x2200, 0x2600, 0x2A00])
    else:
        check("0x1200 is not mapped", law_32[0], None)
        check("0x2100 is not mapped", bank_1[0], None)
        check("unmapped lane addresses", model.unmapped_lane_addresses(lanes, laws),
              [0x1200, 0x1600, 0x1A00, 0x2100, 0x2500, 0x2900])
    check("0x1000 + 0x400 NUM_LANES is not mapped", model.decode_address(0x1000 + 0x400 * lanes, lanes, laws)[0], None)
    check("0x3000 is not mapped", model.decode_address(0x3000, lanes, laws)[0], None)

    # Refuse writes and laws outside the map
    config = model.Config(num_laws=laws)
    for address in model.unmapped_lane_addresses(lanes, laws):
        expect_error(f"write to 0x{address:04x} is refused", lambda: config.write(address, 1))
    expect_error(f"law {laws} is refused", lambda: config.breakpoints(0, laws))
    expect_error("a law count of 48 is refused", lambda: model.Config(num_laws=48))


def test_law_changes(laws):
    config = model.Config(num_laws=laws)
    loud = model.tcg_word(0x2800, 0)
    quiet = model.tcg_word(0x0100, 0)
    pairs = [(31, 32), (32, 31), (3, 36)] if laws == 64 else [(31, 30), (30, 31), (3, 4)]
    for lane in range(model.NUM_LANES):
        for law in range(laws):
            for k in range(16):
                config.write(model.tcg_address(lane, law, k), loud if law in (31, 3) else quiet)
            for bank in range(2):
                for gate in range(4):
                    config.write(model.gate_address(lane, bank, law, gate, laws),
                                 GateSetup(start=bank, width=8 + law, threshold=1).encode())

    # Alternate a law at 40.0 with one at 1.0, sample 0 to 9 at 1000
    stimulus = []
    for first, second in pairs:
        for law in (first, second):
            stimulus += [line(*[(1, 1 if n == 0 else 0, law, 1000 if n < 10 else 0)] * 3) for n in range(60)]
    stimulus += [line()] * 4
    result = model.run(config, stimulus)
    for index, (first, second) in enumerate(pairs):
        for position, law in enumerate((first, second)):
            sweep = result.sweeps[1][2 * index + position]
            expected = 32767 if law in (31, 3) else 1000
            check(f"law {law} after law {(first, second)[1 - position]}: samples 0 to 9", sweep.rf[:10],
                  [expected] * 10)
            check(f"law {law}: gate words of bank 0", [result.sweeps[1][2 * index + position].results[g].end
                                                      for g in range(4)], [8 + law] * 4)

    # Gate words of the last law in both banks
    last = laws - 1
    check(f"law {last}, bank 1, gate 3", config.gate_setups(2, 1, last)[3].start, 1)
    check(f"law {last}, bank 0, gate 3", config.gate_setups(2, 0, last)[3].start, 0)
    check(f"law {last}, bank 1 word", config.gates[2][model.gate_bank_words(laws) + 4 * last + 3],
          GateSetup(start=1, width=8 + last, threshold=1).encode())

    # Breakpoints 7 and 8 of the last law
    config.write(model.tcg_address(0, last, 7), model.tcg_word(0x0200, 0))
    config.write(model.tcg_address(0, last, 8), model.tcg_word(0x0300, 0))
    acc = model.tcg_accumulator(config.breakpoints(0, last), 4, 40)
    check(f"law {last}: breakpoint 7 at sample 28", acc[28] >> 16, 2)
    check(f"law {last}: breakpoint 8 at sample 32", acc[32] >> 16, 3)


def test_bank_swap():
    config = unity_config()
    stimulus = []
    for sweep in range(4):
        stimulus += [line((1, 1 if n == 0 else 0, 0, 7), (1, 1 if n == 0 else 0, 0, 7),
                          (1, 1 if n == 0 else 0, 0, 7)) for n in range(60)]
        if sweep == 1:
            # Lane 1 lags by one sweep when the command arrives
            stimulus[-60:] = [(a, (0, 0, 0, 0), b) for a, _, b in stimulus[-60:]]
    stimulus += [line()] * 4
    result = model.run(config, stimulus, swaps=[(100, 0b011)])
    banks = [[sweep.bank for sweep in lane] for lane in result.sweeps]
    check("lane 0 changes at count 3", banks[0], [0, 0, 1, 1])
    check("lane 1 changes at count 3", banks[1], [0, 0, 1])
    check("lane 2 keeps its bank", banks[2], [0, 0, 0, 0])


def test_clip_status():
    config = unity_config()
    for k in range(16):
        config.write(model.tcg_address(2, 1, k), model.tcg_word(512, 0))
    levels = [[32766, -32767], [32767], [-32768], [16383, -16383], [16384]]
    stimulus = []
    for lane, law, level in [(0, 0, 0), (1, 0, 1), (2, 0, 2), (2, 1, 3)]:
        samples = [0] * 60
        samples[10:10 + len(levels[level])] = levels[level]
        stimulus += [line(*[(0, 0, 0, 0)] * lane, (1, 1 if n == 0 else 0, law, x & 0xFFFF))
                     for n, x in enumerate(samples)]
    stimulus += [line()] * 4
    result = model.run(config, stimulus)
    check("full scale at unity gain sets CLIP of lanes 1 and 2", result.status.clip, 0b110)
    check("STATUS word carries CLIP in bits 14:12", result.status.word, 0x6000)
    check("+32766 and -32767 are not full scale", [model.full_scale(y) for y in (32766, -32767)], [False, False])
    check("16383 and -16383 at double gain", result.sweeps[2][1].rf[10:12], [32766, -32766])

    stimulus = [line((1, 1 if n == 0 else 0, 1, 16384 if n == 5 else 0)) for n in range(60)] + [line()] * 4
    for k in range(16):
        config.write(model.tcg_address(0, 1, k), model.tcg_word(512, 0))
    result = model.run(config, stimulus)
    check("16384 at double gain saturates and sets CLIP", (result.sweeps[0][0].rf[5], result.status.clip), (32767, 0b001))


def main():
    tests = [test_time_of_flight, test_clipped_echo, test_tcg_multiply, test_accumulator_clamp,
             test_breakpoint_spacing, test_reanchor, test_peak_ties, test_first_peak_example,
             test_first_peak_gaps, test_first_peak_edges, test_first_peak_ignored, test_first_peak_gap_table,
             test_sweep_separation, test_sweep_rules, test_record_layout, test_packer_drop, test_bank_swap,
             test_clip_status]
    for test in tests:
        print(test.__name__)
        test()
    for laws in model.LAW_COUNTS:
        for test in (test_register_map, test_law_changes):
            print(f"{test.__name__}, {laws} laws")
            test(laws)
    if failures:
        print(f"FAIL: {len(failures)} checks failed")
        return 1
    print("PASS: all checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
