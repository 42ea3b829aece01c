# Two pins of a DEF that trade places

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Swap the placements of two pins of a DEF, in place")
    parser.add_argument("def_path")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    with open(arguments.def_path) as source:
        lines = source.readlines()

    # Find the placement line of each pin in the PINS section
    placement = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    found = {}
    inside = False
    current = ""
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
        if current in (arguments.first, arguments.second) and match:
            found[current] = (index, match)
    for pin in (arguments.first, arguments.second):
        if pin not in found:
            print(f"no placed pin {pin} in {arguments.def_path}")
            sys.exit(1)

    # Give each pin the other's placement
    (first_index, first), (second_index, second) = found[arguments.first], found[arguments.second]
    lines[first_index] = lines[first_index][:first.start()] + second.group(0) + lines[first_index][first.end():]
    lines[second_index] = lines[second_index][:second.start()] + first.group(0) + lines[second_index][second.end():]

    # Write beside the file, then replace it
    temporary = arguments.def_path + ".fault"
    with open(temporary, "w") as target:
        target.writelines(lines)
    os.replace(temporary, arguments.def_path)
    print(f"damaged {arguments.def_path}: {arguments.first} and {arguments.second} trade places")


if __name__ == "__main__":
    main()
