#!/usr/bin/env python3
# Pin plan of a layout and its abstract

import argparse
import re
import sys

from pin_positions import read_abstract

# Per-lane buses and their bits in one lane
LANE_BITS = {"bf_valid": 1, "bf_sos": 1, "bf_ready": 1, "bf_data": 16, "bf_law": 5,
             "cmp_valid": 1, "cmp_sos": 1, "cmp_env": 24, "cmp_rf": 16, "cmp_gate": 4}
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
CLOCK_TOLERANCE_UM = 1.0


def fail(message):
    print(f"PIN-PLAN FAIL {message}")
    sys.exit(1)


def edge_of(name):
    if name.startswith("bf_"):
        return "west"
    if name.startswith("cmp_"):
        return "east"
    if re.match(r"^(ring_.*|clk_core|core_rst_n)$", name):
        return "north"
    if re.match(r"^(scan_.*|test_mode)$", name):
        return "south"
    return None


def turn(orient, x, y):
    """Turn a pin shape's corner by the pin's orientation."""
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orient not in turns:
        fail(f"pin orientation {orient} is not read by this check")
    return turns[orient]


def read_layout(path):
    """Return the units, die, core rows and every pin with its direction and shapes, in nanometres."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path} does not end with END DESIGN")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"{path} gives no distance units")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"{path} gives no rectangular die")
    die = [round(int(value) * 1000 / units) for value in match.groups()]
    rows = [(round(int(x) * 1000 / units), round(int(y) * 1000 / units), int(columns), int(step))
            for x, y, columns, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail(f"{path} has no rows of one line")
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no pins")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: cannot read the pin statement '{' '.join(words[:6])}'")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = set()
        layer = None
        boxes = []
        place = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                numbers = words[index + 2:index + 10]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    fail(f"{path}: cannot read the shape of pin {name}")
                boxes.append((layer, [int(value) for value in (numbers[1], numbers[2], numbers[5], numbers[6])]))
                index += 10
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
                continue
            index += 1
        if use in ("POWER", "GROUND"):
            continue
        if place is None or not boxes:
            fail(f"{path}: pin {name} has no placed shape")
        # Keep the shapes in nanometres, as the abstract's reader does
        x, y, orient = place
        for layer, (x0, y0, x1, y1) in boxes:
            corners = [turn(orient, x0, y0), turn(orient, x1, y1)]
            xs = sorted(round((x + corner[0]) * 1000 / units) for corner in corners)
            ys = sorted(round((y + corner[1]) * 1000 / units) for corner in corners)
            shapes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name] = {"direction": direction, "shapes": shapes}
    if len(pins) + len(re.findall(r"\+ USE (?:POWER|GROUND)", section.group(2))) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and lists another number")
    return units, die, rows, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--abstract", required=True, help="hand-off abstract (LEF) of the same layout")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--law-bits", type=int, default=LANE_BITS["bf_law"], help="bits of bf_law in one lane")
    arguments = parser.parse_args()
    lane_bits = dict(LANE_BITS, bf_law=arguments.law_bits)

    _, die, rows, pins = read_layout(arguments.layout)
    units = 1000
    print(f"Read {len(pins)} signal pins of {arguments.layout}")
    problems = []

    # Lane bands: the core's rows shared out equally, lane 0 at the south
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core_bottom = heights[0]
    band_height = (len(heights) // arguments.lanes) * row_height
    print(f"  {len(heights)} rows of {row_height / units} um, bands of {band_height / units:.2f} um from"
          f" {core_bottom / units} um")

    # Every signal pin on its interface's edge and on a signal layer
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    buses = {}
    for name, pin in sorted(pins.items()):
        edge = edge_of(name)
        if edge is None:
            problems.append(f"pin {name} belongs to no interface")
            continue
        counts[edge] += 1
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"pin {name} is on {layer}")
            touches = {"west": x0 == die[0], "east": x1 == die[2], "north": y1 == die[3], "south": y0 == die[1]}
            if not touches[edge]:
                problems.append(f"pin {name} is not on the {edge} edge")
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in lane_bits:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = pin
    for edge, count in counts.items():
        print(f"  {edge} edge: {count} pins")
        print(f"FIGURE pins_{edge} {count}")

    # Each lane's bits inside its band, least significant bit to the south
    for bus, width in lane_bits.items():
        bits = buses.get(bus, {})
        if sorted(bits) != list(range(width * arguments.lanes)):
            problems.append(f"{bus} has bits {min(bits, default='-')} to {max(bits, default='-')} ({len(bits)}),"
                            f" not {width} in each of {arguments.lanes} lanes")
            continue
        for bit, pin in sorted(bits.items()):
            lane, offset = divmod(bit, width)
            y = sum((box[1] + box[3]) / 2 for _, box in pin["shapes"]) / len(pin["shapes"])
            bottom = core_bottom + lane * band_height
            if y < bottom or (lane < arguments.lanes - 1 and y > bottom + band_height):
                problems.append(f"pin {bus}[{bit}] at {y / units:.2f} um lies outside the band of lane {lane}")
            if offset > 0 and y <= bits[bit - 1]["centre"]:
                problems.append(f"pin {bus}[{bit}] is not north of {bus}[{bit - 1}]")
            pin["centre"] = y
    print(f"  per-lane buses checked: {', '.join(f'{bus} {width}' for bus, width in lane_bits.items())} bits a lane")

    # The core clock at the middle of the north edge
    clock = pins.get("clk_core")
    if clock is None:
        problems.append("there is no pin clk_core")
    else:
        middle = sum((box[0] + box[2]) / 2 for _, box in clock["shapes"]) / len(clock["shapes"])
        if abs(middle - (die[0] + die[2]) / 2) > CLOCK_TOLERANCE_UM * units:
            problems.append(f"clk_core at {middle / units:.2f} um is not at the middle of the north edge")

    # The abstract's outline and pins equal the layout's
    try:
        with open(arguments.abstract) as source:
            size, abstract_pins = read_abstract(arguments.abstract, source.read())
    except OSError as error:
        fail(f"cannot read {arguments.abstract}: {error}")
    die_size = (f"{(die[2] - die[0]) / units:g}", f"{(die[3] - die[1]) / units:g}")
    if tuple(f"{float(value):g}" for value in size) != die_size:
        problems.append(f"the abstract is {size[0]} x {size[1]} um, the die {die_size[0]} x {die_size[1]} um")
    abstract_signals = {name: pin for name, pin in abstract_pins.items() if edge_of(name) or name in pins}
    for name in sorted(set(pins) - set(abstract_signals)):
        problems.append(f"pin {name} is missing from the abstract")
    for name in sorted(set(abstract_signals) - set(pins)):
        problems.append(f"the abstract's pin {name} is not in the layout")
    for name in sorted(set(pins) & set(abstract_signals)):
        if abstract_signals[name]["direction"] != pins[name]["direction"]:
            problems.append(f"pin {name} is {abstract_signals[name]['direction']} in the abstract,"
                            f" {pins[name]['direction']} in the layout")
        if abstract_signals[name]["shapes"] != pins[name]["shapes"]:
            problems.append(f"pin {name} has shapes {sorted(abstract_signals[name]['shapes'])} in the abstract,"
                            f" {sorted(pins[name]['shapes'])} in the layout")
    print(f"  abstract: {len(abstract_signals)} signal pins compared with the layout")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} with the pins, the first: {problems[0]}")
    print(f"PIN-PLAN PASS {len(pins)} pins on their edges and layers, {len(lane_bits)} per-lane buses in their"
          f" bands with the LSB to the south (bf_law {arguments.law_bits} bits a lane), abstract equal to the layout")


if __name__ == "__main__":
    main()
