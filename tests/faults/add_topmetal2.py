# TopMetal2 shape in a GDS

import argparse
import os

import klayout.db as kdb

# TopMetal2 drawing layer of IHP SG13G2
TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description="Draw a TopMetal2 square at the middle of a GDS, in place")
    parser.add_argument("gds")
    parser.add_argument("--size-um", type=float, default=20.0)
    arguments = parser.parse_args()

    # Read the layout and find its top cell
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()
    print(f"Read {arguments.gds}, top cell {top.name}, {box.width():.1f} x {box.height():.1f} um")

    # Draw the square at the middle of the top cell
    layer = layout.layer(*TOPMETAL2)
    half = arguments.size_um / 2.0
    centre = box.center()
    top.shapes(layer).insert(kdb.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Write beside the file, then replace it
    temporary = arguments.gds + ".fault.gds"
    layout.write(temporary)
    os.replace(temporary, arguments.gds)
    print(f"damaged {arguments.gds}: TopMetal2 square of {arguments.size_um} um at ({centre.x:.1f}, {centre.y:.1f})")


if __name__ == "__main__":
    main()
