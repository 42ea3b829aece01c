# Maitland-GPE reference model

from dataclasses import dataclass, field
from fractions import Fraction

NUM_LANES = 3
NUM_LAWS = 32
LAW_COUNTS = (32, 64)
BREAKPOINTS = 16
GATES = 4
LATENCY = 16
MIN_SWEEP = 48
MAX_SWEEP = 65536
MIN_SPACING = 4
REANCHOR_MIN = 4
GAP_SAMPLES = (1, 16, 32, 64)
FIFO_DEPTH_PER_LANE = 4
DIVIDE_CYCLES = 9
COEFFICIENTS = {1: 20491, 3: 5902, 5: 2590, 7: 1240}
ACC_MAX = (1 << 24) - 1

REGISTER_LANE_ENABLE = 0x01
REGISTER_BANK_SWAP = 0x02
REGISTER_SPACING = 0x08
TCG_BASE = 0x1000
GATE_BASE = 0x2000
LANE_STRIDE = 0x400
SPACING_RESET = 64


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Time-corrected gain

def tcg_accumulator(breakpoints, spacing, length):
    """Return acc(n) for n in 0..length-1 from 16 (gain, slope) words."""
    step = max(spacing, MIN_SPACING)
    values = []
    acc = 0
    for n in range(length):
        k, remainder = divmod(n, step)
        if n == 0 or (remainder == 0 and k <= 15):
            acc = breakpoints[min(k, 15)][0] << 8
        else:
            segment = min((n - 1) // step, 15)
            acc = max(0, min(ACC_MAX, acc + breakpoints[segment][1]))
        values.append(acc)
    return values


def tcg_output(sample, acc):
    gain = acc >> 8
    return sat16((sample * gain + 128) >> 8)


def full_scale(y):
    """A TCG output that sets the lane's CLIP status bit."""
    return y in (-32768, 32767)


# Hilbert filter and envelope

def quadrature(y):
    """Q(n) for one sweep, with zeros outside it."""
    length = len(y)
    result = []
    for n in range(length):
        total = 0
        for k, coefficient in COEFFICIENTS.items():
            before = y[n - k] if n - k >= 0 else 0
            after = y[n + k] if n + k < length else 0
            total += coefficient * (before - after)
        result.append(sat16((total + 16384) >> 15))
    return result


def envelope(in_phase, quad):
    return (in_phase * in_phase + quad * quad) >> 8


# Gate setup word

@dataclass
class GateSetup:
    start: int = 0
    width: int = 0
    threshold: int = 0
    crossing: int = 0
    anchor: int = 0
    first_peak: int = 0
    gap: int = 0
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(start=word & 0xFFFF,
                   width=(word >> 16) & 0xFFFF,
                   threshold=(word >> 32) & 0xFFFFFF,
                   crossing=(word >> 56) & 1,
                   anchor=(word >> 57) & 1,
                   first_peak=(word >> 58) & 1,
                   gap=(word >> 59) & 3,
                   reserved=(word >> 61) & 7)

    def encode(self):
        return ((self.start & 0xFFFF)
                | (self.width & 0xFFFF) << 16
                | (self.threshold & 0xFFFFFF) << 32
                | (self.crossing & 1) << 56
                | (self.anchor & 1) << 57
                | (self.first_peak & 1) << 58
                | (self.gap & 3) << 59
                | (self.reserved & 7) << 61)


@dataclass
class GateResult:
    found: int = 0
    interp: int = 0
    cut: int = 0
    crossing: int = 0
    amplitude: int = 0
    time_of_flight: int = 0
    first: int = None
    end: int = None
    # Set where the result rests on a reading of the specification that it does not state outright
    unsettled: str = ""


# Time of flight

def time_of_flight(env, p, short):
    """Return (time of flight, INTERP) for a peak at p of one sweep."""
    length = len(env)
    if short or p < 1 or p + 1 >= length:
        return 64 * p, 0
    left, peak, right = env[p - 1], env[p], env[p + 1]
    if peak < left or peak < right or left == peak == right:
        return 64 * p, 0
    denominator = 2 * (left - 2 * peak + right)
    offset = Fraction(left - right, denominator)
    value = 64 * (p + offset)
    return max(0, value.numerator // value.denominator), 1


# Gate unit

def first_run_peak(env, first, last, threshold, gap):
    """Peak of the first run at or above the threshold in [first, last), or None without a run."""
    peak = None
    low = 0
    for n in range(first, last):
        if env[n] >= threshold:
            low = 0
            if peak is None or env[n] > env[peak]:
                peak = n
        elif peak is not None:
            low += 1
            if low == GAP_SAMPLES[gap]:
                break
    return peak


def evaluate_gates(env, setups, short):
    """Return four GateResult and the per-sample gate flags of one sweep."""
    length = len(env)
    flags = [0] * length
    results = []
    crossing_index = None
    for gate, setup in enumerate(setups):
        result = GateResult()
        crossing_mode = gate == 0 or setup.crossing == 1
        result.crossing = 1 if crossing_mode else 0

        # Place the window
        if gate > 0 and setup.anchor:
            if crossing_index is None:
                results.append(result)
                continue
            first = crossing_index + max(setup.start, REANCHOR_MIN)
        else:
            first = setup.start
        end = first + setup.width
        result.first, result.end = first, end
        if end == length:
            result.unsettled = "window ends on the last sample"
        if end >= 1 << 17:
            result.unsettled = "window end needs more than 17 bits"
        if setup.width == 0 and first >= length:
            result.unsettled = "empty window beyond the sweep"
        result.cut = 1 if end > length else 0

        # Scan the window
        last = min(end, length)
        for n in range(first, last):
            flags[n] |= 1 << gate
        if first >= last:
            results.append(result)
            continue
        if crossing_mode:
            hit = next((n for n in range(first, last) if env[n] >= setup.threshold), None)
            if hit is None:
                result.unsettled = "crossing gate without a crossing"
            else:
                result.found = 1
                result.amplitude = env[hit]
                result.time_of_flight = 64 * hit
                if gate == 0:
                    crossing_index = hit
        elif setup.first_peak:
            p = first_run_peak(env, first, last, setup.threshold, setup.gap)
            if p is not None:
                result.found = 1
                result.amplitude = env[p]
                result.time_of_flight, result.interp = time_of_flight(env, p, short)
        else:
            p = first
            for n in range(first + 1, last):
                if env[n] > env[p]:
                    p = n
            result.found = 1 if env[p] >= setup.threshold else 0
            result.amplitude = env[p]
            result.time_of_flight, result.interp = time_of_flight(env, p, short)
        results.append(result)
    return results, flags


# Record layout

RECORD_FIELDS = (
    ("lane", 62, 2), ("gate", 60, 2), ("bank", 59, 1), ("sweep", 51, 8),
    ("found", 50, 1), ("interp", 49, 1), ("cut", 48, 1), ("short", 47, 1),
    ("crossing", 46, 1), ("amplitude", 22, 24), ("time_of_flight", 0, 22),
)


def pack_record(**values):
    word = 0
    for name, low, width in RECORD_FIELDS:
        value = values.get(name, 0)
        if value < 0 or value >= 1 << width:
            raise ValueError(f"record field {name} out of range: {value}")
        word |= value << low
    return word


def unpack_record(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}


# Configuration

def law_bits(laws):
    """Width of the law index on bf_law."""
    if laws not in LAW_COUNTS:
        raise ValueError(f"{laws} laws per lane is not a configuration of the block")
    return (laws - 1).bit_length()


def tcg_words(laws):
    return BREAKPOINTS * laws


def gate_bank_words(laws):
    return GATES * laws


def gate_words(laws):
    return 2 * gate_bank_words(laws)


def decode_address(address, lanes=NUM_LANES, laws=NUM_LAWS):
    """Return (target, lane, word) of a ring address, with target None where it is not mapped."""
    law_bits(laws)
    if 0 <= address < 0x20:
        return "register", None, address
    for target, base, words in (("tcg", TCG_BASE, tcg_words(laws)), ("gate", GATE_BASE, gate_words(laws))):
        lane, word = divmod(address - base, LANE_STRIDE)
        if 0 <= lane < lanes and 0 <= word < words:
            return target, lane, word
    return None, None, None


def unmapped_lane_addresses(lanes=NUM_LANES, laws=NUM_LAWS):
    """First address past each lane's TCG and gate words that still lies in the lane's stride."""
    addresses = []
    for base, words in ((TCG_BASE, tcg_words(laws)), (GATE_BASE, gate_words(laws))):
        if words < LANE_STRIDE:
            addresses += [base + LANE_STRIDE * lane + words for lane in range(lanes)]
    return addresses


@dataclass
class Config:
    num_lanes: int = NUM_LANES
    spacing: list = None
    tcg: list = None
    gates: list = None
    num_laws: int = NUM_LAWS

    def __post_init__(self):
        law_bits(self.num_laws)
        if self.spacing is None:
            self.spacing = [SPACING_RESET] * self.num_lanes
        if self.tcg is None:
            self.tcg = [[None] * tcg_words(self.num_laws) for _ in range(self.num_lanes)]
        if self.gates is None:
            self.gates = [[None] * gate_words(self.num_laws) for _ in range(self.num_lanes)]

    def write(self, address, data):
        """Apply one ring write, as the testbench sends it from a case file."""
        target, lane, word = decode_address(address, self.num_lanes, self.num_laws)
        if target == "register":
            if REGISTER_SPACING <= address < REGISTER_SPACING + self.num_lanes:
                self.spacing[address - REGISTER_SPACING] = data & 0xFFFF
                return
            raise ValueError(f"register 0x{address:04x} is not modelled as a setup write")
        if target == "tcg":
            self.tcg[lane][word] = data & 0xFFFFFFFF
        elif target == "gate":
            self.gates[lane][word] = data & ((1 << 64) - 1)
        else:
            raise ValueError(f"address 0x{address:04x} is not mapped with {self.num_laws} laws")

    def check_law(self, law):
        if not 0 <= law < self.num_laws:
            raise ValueError(f"law {law} does not exist with {self.num_laws} laws")

    def breakpoints(self, lane, law):
        self.check_law(law)
        words = self.tcg[lane][law * BREAKPOINTS:(law + 1) * BREAKPOINTS]
        if None in words:
            raise ValueError(f"lane {lane} law {law}: TCG words not written")
        return [(word >> 16, signed16(word)) for word in words]

    def gate_setups(self, lane, bank, law):
        self.check_law(law)
        base = bank * gate_bank_words(self.num_laws) + law * GATES
        words = self.gates[lane][base:base + GATES]
        if None in words:
            raise ValueError(f"lane {lane} bank {bank} law {law}: gate words not written")
        return [GateSetup.decode(word) for word in words]


def tcg_word(gain, slope):
    return (gain & 0xFFFF) << 16 | (slope & 0xFFFF)


def tcg_address(lane, law, breakpoint):
    return TCG_BASE + LANE_STRIDE * lane + law * BREAKPOINTS + breakpoint


def gate_address(lane, bank, law, gate, laws=NUM_LAWS):
    return GATE_BASE + LANE_STRIDE * lane + bank * gate_bank_words(laws) + law * GATES + gate


# Lane and packer

@dataclass
class Sweep:
    lane: int
    count: int
    law: int
    bank: int
    cycles: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    rf: list = None
    env: list = None
    flags: list = None
    results: list = None

    @property
    def short(self):
        return len(self.samples) < MIN_SWEEP


@dataclass
class Status:
    short: int = 0
    orphan: int = 0
    lost: int = 0
    lost_count: int = 0
    clip: int = 0

    @property
    def word(self):
        """STATUS as a read returns it: SHORT, ORPHAN, LOST and CLIP, four bits apart."""
        return self.short | self.orphan << 4 | self.lost << 8 | self.clip << 12


@dataclass
class Result:
    outputs: list
    records: list
    sweeps: list
    status: Status
    delivered: list


def leading_count(counts):
    """Highest of wrapping 8-bit counts: the one that no other leads by 1 to 127."""
    for candidate in counts:
        if all(not 1 <= (other - candidate) & 0xFF <= 127 for other in counts):
            return candidate
    return max(counts)


def split_sweeps(config, stimulus, swaps=(), enables=None):
    """Cut each lane's accepted samples into sweeps and assign count and bank."""
    lanes = config.num_lanes
    enables = dict(enables) if enables is not None else {0: (1 << lanes) - 1}
    swaps = dict(swaps)
    status = Status()
    sweeps = [[] for _ in range(lanes)]
    current = [None] * lanes
    count = [0] * lanes
    bank = [0] * lanes
    target = [None] * lanes
    enabled = 0
    placement = [[None] * lanes for _ in range(len(stimulus))]

    for cycle, line in enumerate(stimulus):
        # Apply lane enable and bank swap commands
        if cycle in enables:
            mask = enables[cycle]
            for lane in range(lanes):
                if mask >> lane & 1 and not enabled >> lane & 1:
                    count[lane] = 0
                    target[lane] = None
                if not mask >> lane & 1:
                    current[lane] = None
            enabled = mask
        if cycle in swaps:
            mask = swaps[cycle]
            selected = [lane for lane in range(lanes) if mask >> lane & 1]
            if selected:
                highest = leading_count([count[lane] for lane in selected])
                for lane in selected:
                    target[lane] = (highest + 1) & 0xFF

        # Accept samples
        for lane in range(lanes):
            valid, sos, law, data = line[lane]
            if not enabled >> lane & 1:
                continue
            if not valid:
                current[lane] = None
                continue
            if sos:
                config.check_law(law)
                count[lane] = (count[lane] + 1) & 0xFF
                if target[lane] == count[lane]:
                    bank[lane] ^= 1
                    target[lane] = None
                sweep = Sweep(lane=lane, count=count[lane], law=law, bank=bank[lane])
                sweeps[lane].append(sweep)
                current[lane] = sweep
            elif current[lane] is None or len(current[lane].samples) >= MAX_SWEEP:
                current[lane] = None
                status.orphan |= 1 << lane
                continue
            sweep = current[lane]
            placement[cycle][lane] = (sweep, len(sweep.samples))
            sweep.cycles.append(cycle)
            sweep.samples.append(signed16(data))
    return sweeps, placement, status


def process_sweep(config, sweep):
    acc = tcg_accumulator(config.breakpoints(sweep.lane, sweep.law), config.spacing[sweep.lane],
                          len(sweep.samples))
    sweep.rf = [tcg_output(x, a) for x, a in zip(sweep.samples, acc)]
    quad = quadrature(sweep.rf)
    sweep.env = [envelope(i, q) for i, q in zip(sweep.rf, quad)]
    setups = config.gate_setups(sweep.lane, sweep.bank, sweep.law)
    sweep.results, sweep.flags = evaluate_gates(sweep.env, setups, sweep.short)


def sweep_records(sweep):
    return [pack_record(lane=sweep.lane, gate=gate, bank=sweep.bank, sweep=sweep.count,
                        found=result.found, interp=result.interp, cut=result.cut,
                        short=1 if sweep.short else 0, crossing=result.crossing,
                        amplitude=result.amplitude, time_of_flight=result.time_of_flight)
            for gate, result in enumerate(sweep.results)]


def run_packer(lanes, pending, ready, cycles):
    """Move records through one sweep of slots per lane and the packer FIFO.

    pending holds, per lane, (cycle the results reach the slots, records, divisions) in sweep order.
    The specification bounds a division at 9 cycles without fixing it, so the model spends all 9 on
    every interpolated peak, and a drop near that boundary can differ from the RTL.
    """
    depth = FIFO_DEPTH_PER_LANE * lanes
    queue = [list(entries) for entries in pending]
    slots = [None] * lanes
    fifo = []
    delivered = []
    kept = [[] for _ in range(lanes)]
    lost = [0] * lanes
    last_served = lanes - 1
    cycle = 0
    while cycle < cycles or fifo or any(slots) or any(queue):
        # Deliver the head record
        if fifo and ready(cycle):
            delivered.append((cycle, fifo.pop(0)))

        # Load finished sweeps into free slots
        for lane in range(lanes):
            while queue[lane] and queue[lane][0][0] <= cycle:
                arrival, records, divisions = queue[lane].pop(0)
                if slots[lane] is not None:
                    lost[lane] += len(records)
                    continue
                times = []
                time = arrival
                for record, divide in zip(records, divisions):
                    time += DIVIDE_CYCLES if divide else 0
                    times.append(time)
                slots[lane] = [list(pair) for pair in zip(times, records)]

        # Take one record in round-robin order
        if len(fifo) < depth:
            for step in range(1, lanes + 1):
                lane = (last_served + step) % lanes
                if slots[lane] and slots[lane][0][0] <= cycle:
                    record = slots[lane].pop(0)[1]
                    fifo.append(record)
                    kept[lane].append(record)
                    if not slots[lane]:
                        slots[lane] = None
                    last_served = lane
                    break
        cycle += 1
        if cycle > cycles + 1_000_000:
            raise RuntimeError("packer does not drain")
    return kept, lost, delivered


def run(config, stimulus, swaps=(), enables=None, ready=None):
    """Run the block on per-cycle stimulus lines of (valid, sos, law, data) per lane."""
    lanes = config.num_lanes
    sweeps, placement, status = split_sweeps(config, stimulus, swaps, enables)

    # Compute every sweep
    for lane_sweeps in sweeps:
        for sweep in lane_sweeps:
            process_sweep(config, sweep)
            if sweep.short:
                status.short |= 1 << sweep.lane
            if any(full_scale(y) for y in sweep.rf):
                status.clip |= 1 << sweep.lane

    # Gather compressor outputs
    outputs = []
    for cycle in range(len(stimulus)):
        line = []
        for lane in range(lanes):
            where = placement[cycle][lane]
            if where is None:
                line.append((0, 0, 0, 0, 0))
                continue
            sweep, n = where
            line.append((1, 1 if n == 0 else 0, sweep.env[n], sweep.rf[n] & 0xFFFF, sweep.flags[n]))
        outputs.append(line)

    # Pass records through the packer
    pending = []
    for lane in range(lanes):
        entries = []
        for sweep in sweeps[lane]:
            arrival = sweep.cycles[-1] + LATENCY
            divisions = [result.interp for result in sweep.results]
            entries.append((arrival, sweep_records(sweep), divisions))
        pending.append(entries)
    kept, lost, delivered = run_packer(lanes, pending, ready or (lambda cycle: True), len(stimulus))
    for lane in range(lanes):
        if lost[lane]:
            status.lost |= 1 << lane
            status.lost_count = min(0xFFFF, status.lost_count + lost[lane])
    return Result(outputs=outputs, records=kept, sweeps=sweeps, status=status, delivered=delivered)
