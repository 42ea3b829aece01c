# Routing blockage beside a spare island, added to the routing geometry

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Block the tracks across a strip of gcells beside one spare "
                                                 "island, in place")
    parser.add_argument("geometry_path")
    parser.add_argument("--spares", required=True, help="list of spare cells with the island boxes")
    parser.add_argument("--island", required=True)
    parser.add_argument("--height-um", type=float, default=7.2)
    parser.add_argument("--over", action="store_true", help="block the island's own rows instead of a strip above it")
    arguments = parser.parse_args()

    with open(arguments.spares) as source:
        box = next((fields[2:6] for fields in (line.split() for line in source)
                    if fields[:2] == ["island", arguments.island]), None)
    if box is None:
        print(f"{arguments.spares} has no island {arguments.island}")
        sys.exit(1)
    with open(arguments.geometry_path) as source:
        lines = [line.split() for line in source]
    layers = [fields[1] for fields in lines if fields[0] == "layer" and fields[2] == "HORIZONTAL"]
    units = next((int(fields[1]) for fields in lines if fields[0] == "units"), None)
    if units is None or not layers:
        print(f"{arguments.geometry_path} gives no units or no layer across")
        sys.exit(1)

    # Take every track across a strip just above the island, or across the
    # island itself
    left, bottom, right, top = (round(float(value) * units) for value in box)
    height = round(arguments.height_um * units)
    low, high = (bottom, top) if arguments.over else (top, top + height)
    with open(arguments.geometry_path, "a") as target:
        for layer in layers:
            target.write(f"blockage {layer} {left} {low} {right} {high}\n")
    where = "over" if arguments.over else f"for {arguments.height_um} um above"
    print(f"blocked {', '.join(layers)} {where} island {arguments.island}")


if __name__ == "__main__":
    main()
