#!/usr/bin/env python3
# Pin positions against a released abstract

import argparse
import re
import sys


def fail(message):
    print(f"PIN-POSITIONS FAIL {message}")
    sys.exit(1)


def read_abstract(path, text):
    """Return the macro's size and, for each pin, its direction and shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: cannot read the size '{line.strip()}'")
            size = (words[1], words[3])
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} appears twice")
            pins[pin] = {"direction": None, "shapes": set()}
        elif pin is not None and keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: cannot read the shape '{line.strip()}'")
            corners = tuple(round(float(value) * 1000) for value in words[1:])
            pins[pin]["shapes"].add((layer, corners))
        elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
    if size is None:
        fail(f"{path}: no macro size")
    if not pins:
        fail(f"{path}: no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["shapes"]:
            fail(f"{path}: pin {name} has no direction or no shape")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="released abstract (LEF)")
    parser.add_argument("--reference-name", help="name of the reference in the messages")
    parser.add_argument("abstract", help="abstract that must keep the released pins")
    arguments = parser.parse_args()

    # Read both abstracts
    texts = {}
    for path in (arguments.reference, arguments.abstract):
        try:
            with open(path) as handle:
                texts[path] = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    reference_name = arguments.reference_name or arguments.reference
    reference_size, reference_pins = read_abstract(reference_name, texts[arguments.reference])
    size, pins = read_abstract(arguments.abstract, texts[arguments.abstract])
    print(f"Comparing {len(pins)} pins of {arguments.abstract} with {len(reference_pins)} of {reference_name}")

    # Compare the outline, the pin set and every pin's shapes
    differences = []
    if size != reference_size:
        differences.append(f"size {size[0]} x {size[1]} um, released {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name]["direction"] != reference_pins[name]["direction"]:
            differences.append(f"pin {name} is {pins[name]['direction']}, released {reference_pins[name]['direction']}")
        if pins[name]["shapes"] != reference_pins[name]["shapes"]:
            moved = sorted(pins[name]["shapes"] - reference_pins[name]["shapes"])
            differences.append(f"pin {name} has shapes {moved} that the released abstract does not have")
    for difference in differences[:20]:
        print(f"  {difference}")
    if differences:
        fail(f"{len(differences)} differences from {reference_name}")
    print(f"PIN-POSITIONS PASS {len(pins)} pins and the outline equal to {reference_name}")


if __name__ == "__main__":
    main()
