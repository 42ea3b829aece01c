# Memory moved along y in a DEF

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one component of a DEF along y, in place")
    parser.add_argument("def_path")
    parser.add_argument("component", help="instance name without the DEF's escapes")
    parser.add_argument("--dy-um", type=float, default=-0.2)
    arguments = parser.parse_args()

    with open(arguments.def_path) as source:
        lines = source.readlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        print(f"{arguments.def_path} gives no distance units")
        sys.exit(1)

    # Find the component in the COMPONENTS section and shift its placement
    placement = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    inside = False
    moved = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside or words[:1] != ["-"] or words[1].replace("\\", "") != arguments.component:
            continue
        match = placement.search(line)
        if not match:
            print(f"component {arguments.component} is not placed on its first line")
            sys.exit(1)
        y = int(match.group(3)) + round(arguments.dy_um * units)
        lines[index] = line[:match.start(3)] + str(y) + line[match.end(3):]
        print(f"  {arguments.component}: y {match.group(3)} -> {y}")
        moved = True
        break
    if not moved:
        print(f"no component {arguments.component} in {arguments.def_path}")
        sys.exit(1)

    # Write beside the file, then replace it
    temporary = arguments.def_path + ".fault"
    with open(temporary, "w") as target:
        target.writelines(lines)
    os.replace(temporary, arguments.def_path)
    print(f"damaged {arguments.def_path}: {arguments.component} moved {arguments.dy_um} um along y")


if __name__ == "__main__":
    main()
