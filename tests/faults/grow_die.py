# Die grown by whole rows in a DEF

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Grow the DIEAREA of a DEF by rows, twice as wide as tall, in place")
    parser.add_argument("def_path")
    parser.add_argument("--rows", type=int, default=1)
    parser.add_argument("--row-um", type=float, default=3.78)
    arguments = parser.parse_args()

    with open(arguments.def_path) as source:
        lines = source.readlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        print(f"{arguments.def_path} gives no distance units")
        sys.exit(1)

    # Widen and heighten the die box
    pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            left, bottom, right, top = (int(value) for value in match.groups())
            grow = round(arguments.rows * arguments.row_um * units)
            top += grow
            right += 2 * grow
            lines[index] = f"DIEAREA ( {left} {bottom} ) ( {right} {top} ) ;\n"
            break
    else:
        print(f"no DIEAREA in {arguments.def_path}")
        sys.exit(1)

    # Write beside the file, then replace it
    temporary = arguments.def_path + ".fault"
    with open(temporary, "w") as target:
        target.writelines(lines)
    os.replace(temporary, arguments.def_path)
    print(f"damaged {arguments.def_path}: die now {(right - left) / units} x {(top - bottom) / units} um")


if __name__ == "__main__":
    main()
