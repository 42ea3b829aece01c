# Flip-flops without reset in a netlist

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the reset pin of matching flip-flops high, in place")
    parser.add_argument("netlist")
    parser.add_argument("name", help="text that the instance names contain, such as u_packer.count")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Find every instance statement of a flip-flop with a reset pin
    statement = re.compile(r"^(\s*sg13g2_\w*df\w*\s+(\S+)\s*\()(.*?)(\);)", re.M | re.S)
    count = 0

    def untie(match):
        nonlocal count
        if arguments.name not in match.group(2).replace("\\", ""):
            return match.group(0)
        pins, changed = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(3))
        if changed:
            count += 1
            print(f"  {match.group(2)}: RESET_B tied high")
        return match.group(1) + pins + match.group(4)

    text = statement.sub(untie, text)
    if count == 0:
        print(f"no flip-flop named like {arguments.name} in {arguments.netlist}")
        sys.exit(1)

    # Write beside the file, then replace it
    temporary = arguments.netlist + ".fault"
    with open(temporary, "w") as target:
        target.write(text)
    os.replace(temporary, arguments.netlist)
    print(f"damaged {arguments.netlist}: {count} flip-flops without reset")


if __name__ == "__main__":
    main()
