# Broken scan chain link in a netlist

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of one chain element low, in place")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report: chain, position, instance, cell, clock")
    parser.add_argument("--chain", default="3")
    arguments = parser.parse_args()

    # Take the flip-flop in the middle of the chain
    elements = []
    with open(arguments.chains) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0] == arguments.chain and fields[1] != "-":
                elements.append(fields[2])
    if not elements:
        print(f"chain {arguments.chain} is not in {arguments.chains}")
        sys.exit(1)
    name = elements[len(elements) // 2]
    print(f"Chain {arguments.chain}: {len(elements)} flip-flops, breaking the link into {name}")

    # Tie its SCD pin low
    with open(arguments.netlist) as source:
        text = source.read()
    plain = name.replace("\\", "")
    statement = re.compile(r"(^\s*sg13g2_\w+\s+\\?" + re.escape(plain) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = statement.search(text)
    if match is None or ".SCD(" not in match.group(2):
        print(f"no scan flip-flop {name} in {arguments.netlist}")
        sys.exit(1)
    pins = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(2))
    text = text[:match.start(2)] + pins + text[match.end(2):]

    # Write beside the file, then replace it
    temporary = arguments.netlist + ".fault"
    with open(temporary, "w") as target:
        target.write(text)
    os.replace(temporary, arguments.netlist)
    print(f"damaged {arguments.netlist}: {name} shifts in 0")


if __name__ == "__main__":
    main()
