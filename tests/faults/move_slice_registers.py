# Slice registers moved off their slices in a DEF

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Place the slice registers of one lane a few rows beyond their slice, in place")
    parser.add_argument("def_path")
    parser.add_argument("slices", help="slice report: slice, lane, instance, slice, first row y, rows")
    parser.add_argument("--lane", default="0")
    parser.add_argument("--rows", type=int, default=3)
    arguments = parser.parse_args()

    # Read the registers of the lane and the row of each
    targets = {}
    with open(arguments.slices) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "slice" and fields[1] == arguments.lane:
                targets[fields[2]] = (int(fields[4]), int(fields[5]))
    if not targets:
        print(f"lane {arguments.lane} has no slice registers in {arguments.slices}")
        sys.exit(1)

    with open(arguments.def_path) as source:
        lines = source.readlines()
    rows = [line.split() for line in lines if line.startswith("ROW ")]
    if len(rows) < 2:
        print(f"{arguments.def_path} has fewer than two rows")
        sys.exit(1)
    bottom = min(int(row[4]) for row in rows)
    row_height = sorted({int(row[4]) for row in rows})[1] - bottom
    orient = {int(row[4]): row[5] for row in rows}

    # Place each one the given number of rows above the top row of its slice
    placement = re.compile(r"^(\s*- (\S+) \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)")
    moved = 0
    for index, line in enumerate(lines):
        match = placement.match(line)
        if match is None or match.group(2) not in targets:
            continue
        first_y, slice_rows = targets[match.group(2)]
        y = first_y + (slice_rows - 1 + arguments.rows) * row_height
        if y not in orient:
            print(f"no row at y {y} for {match.group(2)}")
            sys.exit(1)
        lines[index] = (line[:match.start(4)] + str(y) + match.group(5) + orient[y] + line[match.end(6):])
        moved += 1
    if moved != len(targets):
        print(f"placed {moved} of {len(targets)} lane {arguments.lane} slice registers in {arguments.def_path}")
        sys.exit(1)

    # Write beside the file, then replace it
    temporary = arguments.def_path + ".fault"
    with open(temporary, "w") as target:
        target.writelines(lines)
    os.replace(temporary, arguments.def_path)
    print(f"damaged {arguments.def_path}: {moved} lane {arguments.lane} slice registers {arguments.rows} rows above their slice")


if __name__ == "__main__":
    main()
