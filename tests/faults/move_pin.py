# Pin moved off its edge in a DEF

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a DEF along x, in place")
    parser.add_argument("def_path")
    parser.add_argument("pin")
    parser.add_argument("--dx-um", type=float, default=-100.0)
    arguments = parser.parse_args()

    with open(arguments.def_path) as source:
        lines = source.readlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        print(f"{arguments.def_path} gives no distance units")
        sys.exit(1)

    # Find the pin in the PINS section and shift its placement
    placement = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    inside = False
    current = ""
    moved = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if not inside:
            continue
        if words[:1] == ["-"]:
            current = words[1]
        match = placement.search(line)
        if current == arguments.pin and match:
            x = int(match.group(2)) + round(arguments.dx_um * units)
            lines[index] = line[:match.start(2)] + str(x) + line[match.end(2):]
            print(f"  {arguments.pin}: x {match.group(2)} -> {x}")
            moved = True
            break
    if not moved:
        print(f"no placed pin {arguments.pin} in {arguments.def_path}")
        sys.exit(1)

    # Write beside the file, then replace it
    temporary = arguments.def_path + ".fault"
    with open(temporary, "w") as target:
        target.writelines(lines)
    os.replace(temporary, arguments.def_path)
    print(f"damaged {arguments.def_path}: {arguments.pin} moved {arguments.dx_um} um along x")


if __name__ == "__main__":
    main()
