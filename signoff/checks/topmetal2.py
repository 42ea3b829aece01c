# TopMetal2 check of the GDS

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# TM2.bR: lines wider than 5 um keep 5 um from TopMetal2 beside them over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TOPMETAL2 FAIL {message}")
    sys.exit(1)


def topmetal2_layers(path):
    if not os.path.isfile(path):
        fail(f"no layer table at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read the layer table {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.startswith("TopMetal2.") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[(int(layer), int(datatype))] = name
    if not layers:
        fail(f"the layer table {path} names no TopMetal2 layer")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    # Look up TopMetal2 in the kit's layer table
    layers = topmetal2_layers(args.layers)
    numbers = sorted({layer for layer, _ in layers})
    drawing = [key for key, name in layers.items() if name == "TopMetal2.drawing"]
    if not drawing:
        fail(f"the layer table {args.layers} has no TopMetal2.drawing")
    print(f"TopMetal2 is GDS layer {', '.join(map(str, numbers))}, drawn on {drawing[0][0]}/{drawing[0][1]}")

    # Read the layout
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, so name one with --top")
        top = tops[0]
    print(f"Read {args.gds}: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")

    # Count every TopMetal2 shape, whatever its datatype
    shapes = 0
    found = 0
    drawn = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        found += 1
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        print(f"  layer {info.layer}/{info.datatype}: {count} shapes")
        shapes += count
        if (info.layer, info.datatype) == drawing[0]:
            drawn.insert(top.begin_shapes_rec(index))

    if not found:
        print("  no TopMetal2 layer in the layout")

    # Measure TM2.bR on the drawn shapes, should any exist
    violations = 0
    if not drawn.is_empty():
        dbu = layout.dbu
        drawn.merge()
        half = int(round(WIDE_UM / 2 / dbu))
        wide = drawn.sized(-half).sized(half)
        pairs = drawn.space_check(int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection, None,
                                  int(round(RUN_UM / dbu)) + 1, None)
        for pair in pairs.each():
            near_wide = (not kdb.Edges([pair.first]).interacting(wide).is_empty()
                         or not kdb.Edges([pair.second]).interacting(wide).is_empty())
            if near_wide:
                violations += 1
                if violations <= 10:
                    box = pair.bbox().transformed(kdb.CplxTrans(dbu))
                    print(f"  TM2.bR: {pair.distance() * dbu:.3f} um at {box}")
        print(f"TM2.bR: {violations} places below {SPACE_UM} um beside a line wider than {WIDE_UM} um")

    print(f"FIGURE topmetal2_shapes {shapes}")
    print(f"FIGURE topmetal2_spacing_violations {violations}")
    if shapes:
        fail(f"{shapes} TopMetal2 shapes in {args.gds}, where the chip owns that layer")
    print("TOPMETAL2 PASS")


if __name__ == "__main__":
    main()
