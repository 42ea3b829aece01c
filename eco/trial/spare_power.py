#!/usr/bin/env python3
"""Spare-cell power rows of the trial ECO against its start."""

import argparse
import re
import sys


def read_netlist(path):
    """Return cell masters and, for each net, the (cell, pin) pairs on it."""
    text = open(path).read()
    masters = {}
    nets = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            nets.setdefault(net.lstrip("\\").strip(), []).append((name, pin))
    return masters, nets


def read_power(path):
    """Return the total power of each cell in mW."""
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"] or header[-1].strip() != "total_w":
            sys.exit(f"SPARE-POWER FAIL unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[-1]) * 1e3
    return power


def band_cells(masters, nets, band):
    """Return a spare clock gate, its hold flop, its clock levels and its flops."""
    gate = f"spare_clock_gate_{band}"
    hold = f"spare_clock_hold_{band}"
    outputs = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            outputs.setdefault(cell, {})[pin] = net
    if "GCLK" not in outputs.get(gate, {}) or hold not in masters:
        sys.exit(f"SPARE-POWER FAIL the netlist has no spare clock gate {gate} with its hold flop {hold}")
    levels = []
    flops = []
    frontier = [outputs[gate]["GCLK"]]
    while frontier:
        following = []
        for net in frontier:
            for cell, pin in nets.get(net, []):
                if pin in ("X", "Y", "GCLK"):
                    continue
                master = masters.get(cell, "")
                if re.match(r"sg13g2_(buf|inv)_", master):
                    levels.append(cell)
                    following.append(outputs[cell]["X" if "X" in outputs[cell] else "Y"])
                elif pin == "CLK":
                    flops.append(cell)
        frontier = following
    return gate, hold, levels, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the trial")
    parser.add_argument("--start", required=True, help="power of each instance on the start")
    parser.add_argument("--trial", required=True, help="power of each instance on the trial")
    parser.add_argument("--used", required=True, help="spares used by the trial")
    parser.add_argument("--band", required=True, help="suffix of the spare clock gate, such as 1 or 1_0")
    arguments = parser.parse_args()

    masters, nets = read_netlist(arguments.netlist)
    start = read_power(arguments.start)
    trial = read_power(arguments.trial)
    if not re.fullmatch(r"\d+(_\d+)?", arguments.band):
        sys.exit(f"SPARE-POWER FAIL {arguments.band} is no spare clock gate suffix such as 1 or 1_0")
    used = []
    enabled = False
    with open(arguments.used) as listing:
        for line in listing:
            fields = line.split()
            if fields and fields[0] in ("gate", "repair"):
                used.append(fields[2])
            elif fields[:2] == ["enable", arguments.band]:
                enabled = True
    if not enabled:
        sys.exit(f"SPARE-POWER FAIL {arguments.used} does not turn on gate {arguments.band}")

    gate, hold, levels, flops = band_cells(masters, nets, arguments.band)
    if not levels or not flops:
        sys.exit(f"SPARE-POWER FAIL {gate} has no clock levels or no flops under it")
    used_flops = [cell for cell in used if cell in flops]
    rows = [
        (f"gate {arguments.band} clock gate", [gate]),
        (f"gate {arguments.band} hold flip-flop", [hold]),
        (f"gate {arguments.band} clock levels ({len(levels)} buffers)", levels),
        (f"gate {arguments.band} spare flip-flops ({len(flops)}, {len(used_flops)} used)", flops),
    ]
    if used:
        rows.append((f"spare logic that the change uses ({len(used) - len(used_flops)} cells)",
                     [cell for cell in used if cell not in used_flops]))
    missing = [cell for _, cells in rows for cell in cells if cell not in start or cell not in trial]
    if missing:
        sys.exit(f"SPARE-POWER FAIL no power for {len(missing)} cells, the first {missing[0]}")
    print(f"| {'Cells':56} | {'Start (mW)':>10} | {'Trial (mW)':>10} | {'Change':>8} |")
    print(f"|{'-' * 58}|{'-' * 12}|{'-' * 12}|{'-' * 10}|")
    totals = [0.0, 0.0]
    for title, cells in rows:
        before = sum(start[cell] for cell in cells)
        after = sum(trial[cell] for cell in cells)
        totals[0] += before
        totals[1] += after
        print(f"| {title:56} | {before:10.4f} | {after:10.4f} | {after - before:+8.4f} |")
    print(f"| {'total of these rows':56} | {totals[0]:10.4f} | {totals[1]:10.4f} | {totals[1] - totals[0]:+8.4f} |")
    whole = [sum(start.values()), sum(trial.values())]
    print(f"| {'every instance':56} | {whole[0]:10.4f} | {whole[1]:10.4f} | {whole[1] - whole[0]:+8.4f} |")
    print(f"FIGURE gate_{arguments.band}_on_mw {totals[1] - totals[0]:.4f}")
    print("SPARE-POWER DONE")


if __name__ == "__main__":
    main()
