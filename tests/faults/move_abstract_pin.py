# Pin moved along its edge in an abstract

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Move the shapes of one pin of a LEF abstract along y, in place")
    parser.add_argument("lef_path")
    parser.add_argument("pin")
    parser.add_argument("--dy-um", type=float, default=7.2)
    arguments = parser.parse_args()

    with open(arguments.lef_path) as source:
        lines = source.readlines()

    # Shift every rectangle of the pin
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            bottom += arguments.dy_um
            top += arguments.dy_um
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {left:g} {bottom:g} {right:g} {top:g} ;\n"
            moved += 1
    if moved == 0:
        print(f"no shape of pin {arguments.pin} in {arguments.lef_path}")
        sys.exit(1)

    # Write beside the file, then replace it
    temporary = arguments.lef_path + ".fault"
    with open(temporary, "w") as target:
        target.writelines(lines)
    os.replace(temporary, arguments.lef_path)
    print(f"damaged {arguments.lef_path}: {moved} shapes of {arguments.pin} moved {arguments.dy_um} um along y")


if __name__ == "__main__":
    main()
