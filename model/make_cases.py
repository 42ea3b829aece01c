#!/usr/bin/env python3
# Directed test case generator

import argparse
import math
import random
import sys
from pathlib import Path

import gpe_model as model
from gpe_model import GateSetup

HEADER = "# written by model/make_cases.py (python3 model/make_cases.py)"
TAIL_CYCLES = 64
UNITY = 256


def gain(value):
    return int(round(value * 256))


def slope(per_sample):
    return int(round(per_sample * 65536))


def flat_law(value, rate=0.0):
    return [(gain(value), slope(rate))] * 16


def noise(rng, length, amplitude):
    return [rng.randint(-amplitude, amplitude) for _ in range(length)]


def add_burst(samples, centre, width, frequency, amplitude, phase=0.0):
    for n in range(len(samples)):
        weight = math.exp(-((n - centre) / width) ** 2)
        if weight > 1e-4:
            samples[n] += int(round(amplitude * weight * math.sin(2 * math.pi * frequency * n + phase)))
    return samples


def clip(samples):
    return [max(-32768, min(32767, x)) for x in samples]


class Case:
    def __init__(self, name):
        self.name = name
        self.config = model.Config()
        self.writes = []
        self.lanes = [[] for _ in range(model.NUM_LANES)]

    # Collect setup writes

    def write(self, address, data):
        self.writes.append((address, data))
        self.config.write(address, data)

    def spacing(self, lane, value):
        self.write(model.REGISTER_SPACING + lane, value)

    def law(self, lane, law, breakpoints):
        for k, (value, rate) in enumerate(breakpoints):
            self.write(model.tcg_address(lane, law, k), model.tcg_word(value, rate))

    def gates(self, lane, law, setups):
        for gate, setup in enumerate(setups):
            self.write(model.gate_address(lane, 0, law, gate), setup.encode())

    # Build lane streams

    def sweep(self, lane, law, samples):
        for n, x in enumerate(samples):
            self.lanes[lane].append((1, 1 if n == 0 else 0, law, x & 0xFFFF))

    def idle(self, lane, cycles):
        self.lanes[lane].extend([(0, 0, 0, 0)] * cycles)

    def envelope(self, lane, law, samples):
        """Envelope of one sweep under the law already written, for placing windows."""
        acc = model.tcg_accumulator(self.config.breakpoints(lane, law), self.config.spacing[lane],
                                    len(samples))
        rf = [model.tcg_output(x, a) for x, a in zip(samples, acc)]
        quad = model.quadrature(rf)
        return [model.envelope(i, q) for i, q in zip(rf, quad)]

    # Run the model and write the files

    def finish(self, directory):
        length = max(len(stream) for stream in self.lanes) + TAIL_CYCLES
        for lane in range(model.NUM_LANES):
            self.idle(lane, length - len(self.lanes[lane]))
        stimulus = [tuple(self.lanes[lane][cycle] for lane in range(model.NUM_LANES))
                    for cycle in range(length)]
        result = model.run(self.config, stimulus)
        self.check(result)

        # Write the four files
        path = Path(directory) / self.name
        with open(f"{path}.cfg", "w") as handle:
            print(HEADER, file=handle)
            for address, data in self.writes:
                print(f"{address:04x} {data:016x}", file=handle)
        with open(f"{path}.stim", "w") as handle:
            print(HEADER, file=handle)
            for line in stimulus:
                print(" ".join(f"{v} {s} {law:02x} {x:04x}" for v, s, law, x in line), file=handle)
        with open(f"{path}.out", "w") as handle:
            print(HEADER, file=handle)
            for line in result.outputs:
                print(" ".join(f"{v} {s} {env:06x} {rf:04x} {flags:x}" for v, s, env, rf, flags in line),
                      file=handle)
        with open(f"{path}.rec", "w") as handle:
            print(HEADER, file=handle)
            for records in result.records:
                for record in records:
                    print(f"{record:016x}", file=handle)
        with open(f"{path}.sts", "w") as handle:
            print(HEADER, file=handle)
            print(f"{result.status.word:04x}", file=handle)

        sweeps = sum(len(lane) for lane in result.sweeps)
        records = sum(len(lane) for lane in result.records)
        interpolated = sum(model.unpack_record(r)["interp"] for lane in result.records for r in lane)
        cut = sum(model.unpack_record(r)["cut"] for lane in result.records for r in lane)
        print(f"{self.name}: {length} cycles, {len(self.writes)} writes, {sweeps} sweeps, "
              f"{records} records ({interpolated} interpolated, {cut} cut), STATUS {result.status.word:04x}")
        return result

    def check(self, result):
        """Refuse a case that the specification does not settle or that loses records."""
        problems = []
        for lane_sweeps in result.sweeps:
            for sweep in lane_sweeps:
                where = f"lane {sweep.lane} sweep {sweep.count}"
                if len(sweep.samples) < 4:
                    problems.append(f"{where}: shorter than 4 samples")
                for gate, gate_result in enumerate(sweep.results):
                    if gate_result.unsettled:
                        problems.append(f"{where} gate {gate}: {gate_result.unsettled}")
            ends = [sweep.cycles[-1] for sweep in lane_sweeps]
            for before, after in zip(ends, ends[1:]):
                if after - before < model.MIN_SWEEP:
                    problems.append(f"lane {lane_sweeps[0].lane}: sweep ends {before} and {after} "
                                    f"closer than {model.MIN_SWEEP} cycles")
        if result.status.lost or result.status.orphan:
            problems.append("records lost or orphan samples")
        if problems:
            raise SystemExit(f"{self.name}: " + "; ".join(problems))


# Case r1_law_switch

def r1_law_switch(directory):
    case = Case("r1_law_switch")
    rng = random.Random(101)
    laws = [(3, 4), (10, 11), (30, 31)]
    spacings = [8, 16, 5]
    skews = [0, 1, 3]
    for lane in range(model.NUM_LANES):
        loud, quiet = laws[lane]
        case.spacing(lane, spacings[lane])

        # Write a law held near 40.0 and one rising from 1.0
        case.law(lane, loud, [(gain(40.0 - 0.5 * k), slope(-0.002 * (k % 3))) for k in range(16)])
        case.law(lane, quiet, [(gain(1.0 + 0.125 * k), slope(0.001)) for k in range(16)])
        for law in (loud, quiet):
            case.gates(lane, law, [
                GateSetup(start=0, width=40, threshold=20000, crossing=1),
                GateSetup(start=0, width=12, threshold=50000),
                GateSetup(start=12, width=50, threshold=5000),
                GateSetup(start=4, width=20, threshold=0, crossing=1, anchor=1),
            ])

        # Alternate the laws back to back with loud first samples
        case.idle(lane, skews[lane])
        for index in range(8):
            length = rng.randint(70, 110)
            samples = [rng.choice((-1, 1)) * rng.randint(1000, 3000) for _ in range(10)]
            samples += noise(rng, length - 10, 40)
            add_burst(samples, rng.randint(30, 50), 4.0, 0.23, 600, rng.random() * 6)
            case.sweep(lane, loud if index % 2 == 0 else quiet, clip(samples))
        case.idle(lane, 1)
    return case.finish(directory)


# Case r2_saturation

def r2_saturation(directory):
    case = Case("r2_saturation")
    rng = random.Random(202)

    # Lane 0: rise past the top in the last segment, with a clipped echo at unity gain
    case.spacing(0, 64)
    law = [(gain(1.0 + 8 * k), slope(0.002)) for k in range(16)]
    law[7] = (gain(255.0), 3000)
    law[9] = (gain(0.5), -2000)
    law[15] = (gain(250.0), slope(0.01))
    case.law(0, 5, law)
    case.law(0, 6, flat_law(1.0))
    case.gates(0, 5, [
        GateSetup(start=0, width=100, threshold=1000, crossing=1),
        GateSetup(start=900, width=200, threshold=0),
        GateSetup(start=1500, width=300, threshold=0),
        GateSetup(start=440, width=30, threshold=100, crossing=1),
    ])
    clipped = [
        GateSetup(start=0, width=90, threshold=4000000, crossing=1),
        GateSetup(start=30, width=30, threshold=8000000),
        GateSetup(start=40, width=16, threshold=8388352),
        GateSetup(start=4, width=10, threshold=0, crossing=1, anchor=1),
    ]
    case.gates(0, 6, clipped)
    case.sweep(0, 5, noise(rng, 15 * 64 + 700, 100))
    case.idle(0, 2)
    case.sweep(0, 6, noise(rng, 40, 200) + [32767] * 8 + [-32768] * 8 + noise(rng, 44, 200))
    case.idle(0, 1)

    # Lane 1: TCG saturation at gain 2.0, then a steep last slope
    case.spacing(1, 32)
    case.law(1, 12, flat_law(2.0))
    law = [(gain(2.0 + 4 * k), slope(0.01)) for k in range(16)]
    law[15] = (gain(100.0), 20000)
    case.law(1, 13, law)
    case.gates(1, 12, clipped)
    case.gates(1, 13, [
        GateSetup(start=0, width=64, threshold=100, crossing=1),
        GateSetup(start=480, width=100, threshold=0),
        GateSetup(start=950, width=100, threshold=0),
        GateSetup(start=1000, width=200, threshold=0, crossing=1),
    ])
    case.idle(1, 1)
    samples = noise(rng, 100, 300)
    samples[40:48] = [20000] * 8
    samples[48:56] = [-20000] * 8
    case.sweep(1, 12, samples)
    case.idle(1, 3)
    case.sweep(1, 13, noise(rng, 15 * 32 + 600, 60))
    case.idle(1, 1)

    # Lane 2: fall past zero in the last segment, a loud echo at gain 128.0
    case.spacing(2, 20)
    law = [(gain(128.0 - 8 * k), slope(-0.004)) for k in range(16)]
    law[15] = (gain(2.0), -300)
    case.law(2, 20, law)
    case.gates(2, 20, [
        GateSetup(start=0, width=40, threshold=1000000, crossing=1),
        GateSetup(start=20, width=60, threshold=0),
        GateSetup(start=300, width=200, threshold=0),
        GateSetup(start=700, width=80, threshold=0, crossing=1),
    ])
    case.idle(2, 3)
    samples = noise(rng, 15 * 20 + 600, 80)
    add_burst(samples, 45, 5.0, 0.2, 900)
    case.sweep(2, 20, samples)
    case.idle(2, 1)
    samples = noise(rng, 120, 150)
    add_burst(samples, 60, 3.0, 0.3, 4000)
    case.sweep(2, 20, samples)
    case.idle(2, 1)
    return case.finish(directory)


# Case r3_r4_peaks

def r4_example(length):
    """Samples whose envelope is 900, 1000 and 800 at 99, 100 and 101 at unity gain.

    I(n) is the sample itself, so 480, 506 and 452 set the three squares, and the taps at 92, 107
    and 108 each tune one of Q(99), Q(100) and Q(101) to 0, 0 and 23 without moving the others.
    """
    samples = [0] * length
    samples[99:102] = [480, 506, 452]
    samples[92] = 8362
    samples[107] = 463
    samples[108] = 7750
    return samples


def find_linear(envelope, first, last, rising):
    """Index in [first, last) with equal steps on both sides, on a rising or falling flank."""
    for n in (range(last - 1, first - 1, -1) if rising else range(first, last)):
        step = envelope[n] - envelope[n - 1]
        if step == envelope[n + 1] - envelope[n] and (step > 0 if rising else step < 0):
            return n
    return None


def r3_r4_peaks(directory):
    case = Case("r3_r4_peaks")
    rng = random.Random(303)

    # Lane 0, sweep 1: peak at sample 0, the exact example, a rising end
    case.spacing(0, 64)
    for law in (7, 8):
        case.law(0, law, flat_law(1.0))
    length = 240
    samples = r4_example(length)
    for n in range(12):
        samples[n] = int(round(12000 * math.exp(-n / 3.0) * math.cos(2 * math.pi * 0.21 * n)))
    add_burst(samples, 165, 4.0, 0.19, 3000, 1.0)
    add_burst(samples, length + 2, 5.0, 0.24, 6000, 0.3)
    samples[-1] = 20000
    envelope = case.envelope(0, 7, samples)
    assert envelope[99:102] == [900, 1000, 800], envelope[99:102]
    case.gates(0, 7, [
        GateSetup(start=0, width=50, threshold=100000, crossing=1),
        GateSetup(start=0, width=10, threshold=0),
        GateSetup(start=99, width=3, threshold=1000),
        GateSetup(start=length - 8, width=12, threshold=0),
    ])
    case.sweep(0, 7, samples)
    case.idle(0, 2)


    # Lane 0, sweeps 2 and 3: linear flanks at window edges, a flat saturated block
    for law, rising in ((8, True), (9, False)):
        case.law(0, law, flat_law(1.0))
        for seed in range(2000):
            trial = random.Random(seed)
            samples = noise(trial, 200, 3)
            add_burst(samples, 60, trial.uniform(6.0, 10.0), 0.2, trial.randint(600, 1500), trial.random())
            samples[120:160] = [32767] * 40
            envelope = case.envelope(0, law, samples)
            if rising:
                edge = find_linear(envelope, 45, 58, rising=True)
                window = (edge - 5, 6) if edge else None
            else:
                edge = find_linear(envelope, 63, 76, rising=False)
                window = (edge, 6) if edge else None
            if edge and max(envelope[window[0]:sum(window)]) == envelope[edge] \
                    and envelope.index(envelope[edge], window[0]) == edge \
                    and envelope[edge] >= max(envelope[:100]) // 4 \
                    and abs(envelope[edge + 1] - envelope[edge]) >= 20:
                break
        else:
            raise SystemExit(f"r3_r4_peaks: no linear flank for law {law}")
        case.gates(0, law, [
            GateSetup(start=40, width=40, threshold=envelope[60] // 2, crossing=1),
            GateSetup(start=window[0], width=window[1], threshold=0),
            GateSetup(start=130, width=12, threshold=4194048),
            GateSetup(start=150, width=100, threshold=0),
        ])
        case.sweep(0, law, samples)
        case.idle(0, 1)

    # Lane 1: echoes of both skews under a ramped gain
    case.spacing(1, 16)
    case.law(1, 14, [(gain(1.5 + 0.25 * k), slope(0.0005)) for k in range(16)])
    case.gates(1, 14, [
        GateSetup(start=0, width=150, threshold=20000, crossing=1),
        GateSetup(start=30, width=40, threshold=50000),
        GateSetup(start=90, width=50, threshold=50000),
        GateSetup(start=4, width=100, threshold=10000, crossing=1, anchor=1),
    ])
    case.idle(1, 1)
    for _ in range(8):
        samples = noise(rng, rng.randint(150, 220), 50)
        add_burst(samples, 50 + rng.uniform(-3, 3), rng.uniform(3.0, 6.0), rng.uniform(0.12, 0.35),
                  rng.randint(2000, 6000), rng.random() * 6)
        add_burst(samples, 115 + rng.uniform(-3, 3), rng.uniform(3.0, 6.0), rng.uniform(0.12, 0.35),
                  rng.randint(1500, 5000), rng.random() * 6)
        case.sweep(1, 14, samples)
        case.idle(1, rng.randint(1, 5))

    # Lane 2: gates cut by the next start of sweep, peaks at sample 0, a short sweep
    case.spacing(2, 4)
    case.law(2, 25, flat_law(0.75, 0.0001))
    case.gates(2, 25, [
        GateSetup(start=0, width=20, threshold=30000, crossing=1),
        GateSetup(start=0, width=6, threshold=0),
        GateSetup(start=20, width=30, threshold=20000),
        GateSetup(start=50, width=200, threshold=0),
    ])
    case.idle(2, 3)
    for length, gap in ((70, 0), (85, 0), (62, 0), (90, 0), (75, 0), (80, 40), (40, 60), (100, 1)):
        samples = noise(rng, length, 40)
        for n in range(8):
            samples[n] += int(round(9000 * math.exp(-n / 2.5) * math.sin(2 * math.pi * 0.27 * n + 1.2)))
        add_burst(samples, 30 + rng.uniform(-2, 2), 4.0, 0.22, 5000, rng.random() * 6)
        case.sweep(2, 25, samples)
        case.idle(2, gap)
    return case.finish(directory)


# Case reanchor

def reanchor(directory):
    case = Case("reanchor")
    rng = random.Random(404)
    plans = [
        (2, [GateSetup(start=3, width=20, threshold=0, crossing=1, anchor=1),
             GateSetup(start=4, width=20, threshold=0, crossing=1, anchor=1),
             GateSetup(start=5, width=20, threshold=0, crossing=1, anchor=1)]),
        (9, [GateSetup(start=0, width=8, threshold=0, anchor=1),
             GateSetup(start=4, width=60, threshold=30000, crossing=1, anchor=1),
             GateSetup(start=5, width=200, threshold=0, anchor=1)]),
        (17, [GateSetup(start=3, width=30, threshold=0, anchor=1),
              GateSetup(start=60, width=40, threshold=0, crossing=0, anchor=0),
              GateSetup(start=5, width=400, threshold=0, crossing=1, anchor=1)]),
    ]
    spacings = [16, 12, 40]
    skews = [0, 2, 1]
    for lane, (law, measure) in enumerate(plans):
        case.spacing(lane, spacings[lane])
        case.law(lane, law, [(gain(2.0 + 0.5 * k), slope(0.0002)) for k in range(16)])
        case.gates(lane, law, [GateSetup(start=10, width=120, threshold=200000, crossing=1)] + measure)

        # Add a law whose interface window lies beyond the sweep
        case.law(lane, law + 1, flat_law(2.0))
        case.gates(lane, law + 1, [GateSetup(start=500, width=50, threshold=1000, crossing=1)] + measure)

        case.idle(lane, skews[lane])
        for index in range(7):
            samples = noise(rng, rng.randint(150, 200), 50)
            interface = rng.randint(30, 80)
            add_burst(samples, interface, 3.0, 0.25, 12000, rng.random() * 6)
            add_burst(samples, interface + rng.randint(40, 60), 4.0, 0.2, 5000, rng.random() * 6)
            case.sweep(lane, law + 1 if index == 3 else law, samples)
            case.idle(lane, rng.choice((0, 0, 1, 2, 3)))
        case.idle(lane, 1)
    return case.finish(directory)


# Case first_peak_echoes

SAMPLE_RATE_MHZ = 120.0


def ripple_thresholds(envelope, first, last):
    """Two levels against the last ripple crest before the envelope's maximum: halfway down to the dip after it,
    and just below the crest, where the low stretch after the crest is longest."""
    top = max(range(first, last), key=lambda n: envelope[n])
    crests = [n for n in range(first + 1, top) if envelope[n - 1] < envelope[n] >= envelope[n + 1]]
    if not crests:
        raise SystemExit("first_peak_echoes: no ripple crest before the maximum")
    crest = crests[-1]
    dip = min(envelope[crest:top])
    return (envelope[crest] + dip) // 2, envelope[crest] * 97 // 100


def first_peak_echoes(directory):
    """Echoes below the filter's pass band, whose envelope ripples at twice the carrier, under each gap."""
    case = Case("first_peak_echoes")
    rng = random.Random(505)
    length = 230
    window = (12, 200)
    plans = [
        (0, [(5.0, 110, 26.0, 9000)]),
        (1, [(2.25, 115, 80.0, 9000)]),
        (2, [(5.0, 55, 9.0, 4000), (5.0, 125, 14.0, 9000)]),
    ]
    for lane, echoes in plans:
        case.spacing(lane, 16)
        laws = [8 * lane + gap for gap in range(4)]
        samples = noise(rng, length, 30)
        for frequency, centre, width, amplitude in echoes:
            add_burst(samples, centre, width, frequency / SAMPLE_RATE_MHZ, amplitude, rng.random() * 6)
        samples = clip(samples)

        # Place the thresholds against the ripple under the first law
        for law in laws:
            case.law(lane, law, [(gain(1.0 + 0.02 * k), slope(0.0001)) for k in range(16)])
        envelope = case.envelope(lane, laws[0], samples)
        levels = ripple_thresholds(envelope, window[0], window[1])

        # Set gate 1 at half the small echo's peak where a larger echo follows
        if len(echoes) > 1:
            levels = (max(envelope[:echoes[1][1] - 40]) // 2, levels[1])
        for gap, law in enumerate(laws):
            case.gates(lane, law, [
                GateSetup(start=0, width=8, threshold=0, crossing=1),
                GateSetup(start=window[0], width=window[1], threshold=levels[0], first_peak=1, gap=gap),
                GateSetup(start=window[0], width=window[1], threshold=levels[1], first_peak=1, gap=gap),
                GateSetup(start=window[0], width=window[1], threshold=levels[0]),
            ])

        # Send one sweep under each gap
        case.idle(lane, lane)
        for law in laws:
            case.sweep(lane, law, samples)
            case.idle(lane, 2)
    result = case.finish(directory)

    # Refuse echoes whose ripple or spacing leaves the first peak the same under every gap
    for lane in range(model.NUM_LANES):
        amplitudes = [[sweep.results[gate].amplitude for sweep in result.sweeps[lane]] for gate in (1, 2)]
        print(f"  lane {lane}: first peaks under gaps 0 to 3: {amplitudes[0]} and {amplitudes[1]}")
        if not all(gates[0] < gates[-1] for gates in amplitudes):
            raise SystemExit(f"first_peak_echoes: lane {lane} does not split its echo under gap 0")
    return result


# Case clip_levels

def clip_levels(directory):
    case = Case("clip_levels")
    rng = random.Random(606)
    for lane in range(model.NUM_LANES):
        case.spacing(lane, 16)
        case.law(lane, 2, flat_law(1.0))
        case.law(lane, 3, flat_law(2.0))
        for law in (2, 3):
            case.gates(lane, law, [
                GateSetup(start=0, width=50, threshold=2000000, crossing=1),
                GateSetup(start=4, width=40, threshold=0),
                GateSetup(start=30, width=20, threshold=100000),
                GateSetup(start=10, width=30, threshold=1000, crossing=1),
            ])

    # Lane 0 stays one step inside full scale, lane 1 reaches it at unity gain, lane 2 by saturation
    levels = [
        [(2, [32766, -32767]), (3, [16383, -16383])],
        [(2, [32766, -32767]), (2, [32767, -32768])],
        [(3, [16383, -16383]), (3, [-20000])],
    ]
    for lane, sweeps in enumerate(levels):
        case.idle(lane, lane)
        for law, values in sweeps:
            samples = noise(rng, 60, 200)
            for index, value in enumerate(values):
                samples[20 + 10 * index] = value
            case.sweep(lane, law, samples)
            case.idle(lane, 2)
    return case.finish(directory)


def main():
    parser = argparse.ArgumentParser(description="Write the directed test cases.")
    parser.add_argument("--directory", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    Path(arguments.directory).mkdir(parents=True, exist_ok=True)
    builds = (r1_law_switch, r2_saturation, r3_r4_peaks, reanchor, first_peak_echoes, clip_levels)
    for build in builds:
        build(arguments.directory)

    # List the cases for the testbench, which cannot read a folder
    index = Path(arguments.directory) / "index.txt"
    names = [build.__name__ for build in builds]
    index.write_text(f"{HEADER}\n" + "".join(f"{name}\n" for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
