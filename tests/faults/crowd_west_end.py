# Routing blockage under a gate memory's west end, added to the routing geometry

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Block the tracks across the two gcell rows under the west end "
                                                 "of one gate memory, in place")
    parser.add_argument("geometry_path")
    parser.add_argument("--lane", type=int, default=1)
    parser.add_argument("--reach-um", type=float, default=10.0, help="half width of the blocked strip")
    parser.add_argument("--height-um", type=float, default=14.4)
    arguments = parser.parse_args()

    with open(arguments.geometry_path) as source:
        lines = [line.split() for line in source]
    west_end = next((fields for fields in lines if fields[:2] == ["west_end", str(arguments.lane)]), None)
    if west_end is None:
        print(f"{arguments.geometry_path} marks no west end of lane {arguments.lane}")
        sys.exit(1)
    edge, top = int(west_end[4]), int(west_end[5])
    memory = next((fields for fields in lines if fields[0] == "macro" and int(fields[2]) == edge
                   and int(fields[5]) == top), None)
    if memory is None:
        print(f"{arguments.geometry_path} has no memory at the west end of lane {arguments.lane}")
        sys.exit(1)
    layers = [fields[1] for fields in lines if fields[0] == "layer" and fields[2] == "HORIZONTAL"]
    units = next((int(fields[1]) for fields in lines if fields[0] == "units"), None)
    if units is None or not layers:
        print(f"{arguments.geometry_path} gives no units or no layer across")
        sys.exit(1)

    # Take every track across the strip, on each layer that runs across it
    bottom = int(memory[3])
    reach = round(arguments.reach_um * units)
    height = round(arguments.height_um * units)
    with open(arguments.geometry_path, "a") as target:
        for layer in layers:
            target.write(f"blockage {layer} {edge - reach} {bottom - height} {edge + reach} {bottom - 1}\n")
    print(f"blocked {', '.join(layers)} for {arguments.height_um} um under the west end of lane {arguments.lane}'s"
          f" gate memory")


if __name__ == "__main__":
    main()
