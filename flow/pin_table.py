#!/usr/bin/env python3
"""Pin order tables"""

import argparse
import re
import sys
import textwrap

EDGES = (
    ("West", "south to north"),
    ("East", "south to north"),
    ("North", "west to east"),
    ("South", "west to east"),
)

# Rows of an edge past which alternating buses share a row
LONG_TABLE = 40

# Offset of a shape's centre after the pin's orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Return the die size in um and the placed pins of a DEF file."""
    units = None
    die = None
    count = None
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers
                elif line.startswith("PINS"):
                    count = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
        statements = " ".join(text).split(";")
    if units is None or die is None or count is None:
        sys.exit(f"error: {path} gives no UNITS, DIEAREA or PINS")
    if len(die) != 4:
        sys.exit(f"error: only a rectangular DIEAREA is read, not {die}")

    pins = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"error: unparsed pin statement: {statement.strip()[:80]}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            pins.append({"name": name, "use": use})
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape or not place:
            sys.exit(f"error: pin {name} has no layer or location")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(shape.group(index)) for index in range(2, 6))
        offset = ORIENT[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
        x = (int(place.group(1)) + offset[0]) / units
        y = (int(place.group(2)) + offset[1]) / units
        pins.append({"name": name, "use": use, "layer": layer, "x": x, "y": y})
    if len(pins) != count:
        sys.exit(f"error: PINS gives {count} pins, {len(pins)} read")
    return [value / units for value in die], pins


def edge_of(pin, die):
    """Name the die edge nearest to a pin."""
    left, bottom, right, top = die
    distances = {
        "West": pin["x"] - left,
        "East": right - pin["x"],
        "South": pin["y"] - bottom,
        "North": top - pin["y"],
    }
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        sys.exit(f"error: pin {pin['name']} lies {distances[edge]:.2f} um inside the {edge.lower()} edge")
    return edge


def rows_of(pins, compress):
    """Join neighbouring bits of one bus on one layer into ranges."""
    rows = []
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = rows[-1] if rows else None
        if (compress and last and bit is not None and last["bus"] == bus and last["layer"] == pin["layer"]
                and last["step"] in (None, bit - last["bits"][-1]) and abs(bit - last["bits"][-1]) == 1):
            last["step"] = bit - last["bits"][-1]
            last["bits"].append(bit)
            last["end"] = pin["position"]
            continue
        rows.append({"bus": bus, "bits": [bit] if bit is not None else [], "step": None,
                     "layer": pin["layer"], "start": pin["position"], "end": pin["position"]})
    return rows


def bus_range(row):
    """Name a row's pin or bits."""
    if len(row["bits"]) > 1:
        return f"{row['bus']}[{row['bits'][0]}:{row['bits'][-1]}]"
    return f"{row['bus']}[{row['bits'][0]}]" if row["bits"] else row["bus"]


def interleave(rows):
    """Join rows whose buses repeat in a fixed cycle, with every bus's bits continuing."""
    groups = []
    start = 0
    while start < len(rows):
        cycle = []
        for row in rows[start:]:
            if row["bus"] in cycle or not row["bits"] or row["layer"] != rows[start]["layer"]:
                break
            cycle.append(row["bus"])
        end = start
        last = {}
        while end < len(rows):
            row = rows[end]
            if (len(cycle) < 2 or row["bus"] != cycle[(end - start) % len(cycle)] or not row["bits"]
                    or row["layer"] != rows[start]["layer"]
                    or (row["bus"] in last and row["bits"][0] != last[row["bus"]] + 1)):
                break
            last[row["bus"]] = row["bits"][-1]
            end += 1
        if end - start >= 2 * len(cycle) and len(cycle) >= 2:
            groups.append(rows[start:end])
            start = end
        else:
            groups.append([rows[start]])
            start += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout as DEF")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--full", action="store_true", help="one row for every pin")
    parser.add_argument("--target", default="pin-table", help="make target named in the header")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    supplies = [pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND")]
    edges = {name: [] for name, _ in EDGES}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, die)
        pin["position"] = pin["y"] if edge in ("West", "East") else pin["x"]
        edges[edge].append(pin)

    lines = [
        f".. Generated by flow/pin_table.py (make {arguments.target}) from the final layout's DEF. Do not edit.",
        "",
        f"The block's {sum(len(found) for found in edges.values())} signal pins lie on its four edges as the "
        "tables below list them. Each position is the centre of the pin along its edge, in um from the "
        "south-west corner of the die. Neighbouring bits of one bus on one layer share a row, which gives "
        "the positions of its first and last bit. On an edge that would otherwise need more than "
        f"{LONG_TABLE} rows, buses whose bits alternate in a fixed cycle share one row, which gives the "
        "start of the cycle.",
    ]
    if supplies:
        lines[-1] += f" The supply pins ({', '.join(supplies)}) are straps across the block, as the abstract shows."
    lines[-1:] = textwrap.wrap(lines[-1], width=115)
    for edge, direction in EDGES:
        found = sorted(edges[edge], key=lambda pin: pin["position"])
        rows = rows_of(found, not arguments.full)
        lines += ["", f"{edge} edge", "~" * len(f"{edge} edge"), "",
                  f"{len(found)} pins, from {direction}.", "",
                  ".. list-table::", "   :header-rows: 1", "   :widths: 40 20 40", "",
                  "   * - Pin", "     - Layer", "     - Position (um)"]
        long_table = len(rows) > LONG_TABLE and not arguments.full
        groups = interleave(rows) if long_table else [[row] for row in rows]
        print(f"{edge} edge: {len(found)} pins in {len(groups)} rows")
        for group in groups:
            first, last = group[0], group[-1]
            if len(group) > 1:
                buses = {}
                for row in group:
                    buses.setdefault(row["bus"], []).extend(row["bits"])
                joined = ", ".join(f"``{bus}[{bits[0]}:{bits[-1]}]``" for bus, bits in buses.items())
                start = ", ".join(f"``{bus_range(row)}``" for row in group[:4])
                name = f"{joined} interleaved ({start}, ...)"
            else:
                name = f"``{bus_range(first)}``"
            if first["start"] != last["end"]:
                position = f"{first['start']:.2f} to {last['end']:.2f}"
            else:
                position = f"{first['start']:.2f}"
            lines += [f"   * - {name}", f"     - {first['layer']}", f"     - {position}"]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.output}")


if __name__ == "__main__":
    main()
