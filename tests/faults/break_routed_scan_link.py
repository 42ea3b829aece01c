# Broken scan link in a routed DEF

import argparse
import os
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
LINK_CELL = re.compile(r"^sg13g2_(buf_|dlygate)")


def main():
    parser = argparse.ArgumentParser(
        description="Move the input of one buffer or delay cell on a scan link to the flip-flop before, in place")
    parser.add_argument("def_path")
    parser.add_argument("chains", help="chain report: chain, position, instance, cell, clock")
    parser.add_argument("--chain", default="3")
    arguments = parser.parse_args()

    # Read the chain's flip-flops in order
    flops = []
    with open(arguments.chains) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0] == arguments.chain and fields[1] != "-":
                flops.append(fields[2])
    if len(flops) < 3:
        print(f"chain {arguments.chain} of {arguments.chains} holds {len(flops)} flip-flops, too few to break")
        sys.exit(1)

    # Read the cell of every component and the connections of every net
    with open(arguments.def_path) as source:
        lines = source.readlines()
    masters = {}
    net_of = {}
    net_line = []
    section = None
    in_header = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            masters[words[1]] = words[2]
        elif section == "NETS":
            if words[:1] == ["-"]:
                net_line.append(index)
                in_header = True
            if in_header:
                header = line.split(" + ")[0]
                for instance, pin in CONNECTION.findall(header):
                    net_of[(instance, pin)] = len(net_line) - 1
                in_header = "+" not in words and ";" not in words
    print(f"Read {arguments.def_path}: {len(masters)} components, {len(net_line)} nets")

    # Take the link nearest the middle of the chain that ends on a delay
    # cell, else on a buffer
    middle = len(flops) // 2
    order = sorted(range(2, len(flops)), key=lambda position: abs(position - middle))
    target = None
    for kind in ("sg13g2_dlygate", "sg13g2_buf_"):
        for position in order:
            net = net_of.get((flops[position], "SCD"))
            cell = None if net is None else link_cell(lines, net_line[net], masters)
            if cell is not None and masters[cell].startswith(kind):
                target = position, cell
                break
        if target is not None:
            break
    if target is None:
        print(f"no link of chain {arguments.chain} ends on a buffer or delay cell")
        sys.exit(1)
    position, cell = target
    name = flops[position]
    earlier = flops[position - 2]
    print(f"Chain {arguments.chain}: {len(flops)} flip-flops, breaking the link into {name} "
          f"at {cell} ({masters[cell]})")

    # Move the cell's input from its own net to the Q net of the flip-flop
    # two places earlier
    source_net = net_of.get((cell, "A"))
    target_net = net_of.get((earlier, "Q"))
    if source_net is None or target_net is None:
        print(f"no net on {cell} A or on {earlier} Q in {arguments.def_path}")
        sys.exit(1)
    pin = f"( {cell} A )"
    old_index = find_connection(lines, net_line[source_net], pin)
    if old_index is None:
        print(f"no connection {pin} in {arguments.def_path}")
        sys.exit(1)
    lines[old_index] = lines[old_index].replace(" " + pin, "", 1)
    new_index = net_line[target_net]
    words = lines[new_index].split(" ")
    dash = words.index("-")
    words.insert(dash + 2, pin)
    lines[new_index] = " ".join(words)
    print(f"  {cell} A: {lines[net_line[source_net]].split()[1]} -> {lines[new_index].split()[1]}")

    # Write beside the file, then replace it
    temporary = arguments.def_path + ".fault"
    with open(temporary, "w") as target_file:
        target_file.writelines(lines)
    os.replace(temporary, arguments.def_path)
    print(f"damaged {arguments.def_path}: {name} now shifts from {earlier}, past {flops[position - 1]}")


# Find the buffer or delay cell that drives a net, from the net's first line
def link_cell(lines, first, masters):
    index = first
    while True:
        header = lines[index].split(" + ")[0]
        for instance, pin in CONNECTION.findall(header):
            if pin == "X" and LINK_CELL.match(masters.get(instance, "")):
                return instance
        words = lines[index].split()
        if "+" in words or ";" in words:
            return None
        index += 1


# Find the line of a net's header that holds a connection
def find_connection(lines, first, pin):
    index = first
    while True:
        if pin in lines[index].split(" + ")[0]:
            return index
        words = lines[index].split()
        if "+" in words or ";" in words:
            return None
        index += 1


if __name__ == "__main__":
    main()
