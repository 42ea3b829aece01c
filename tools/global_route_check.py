# Global route overflow from the router's log of the global route step
#
# Reads the last "Final congestion report" table of the log, which the full
# global route after the repairs prints, and passes only where every layer
# and the total show no gcell edge over the adjusted capacity, and the step
# then wrote its database. A missing table, a row that does not parse or a
# log that ends before the database is written fails.

import re
import sys

ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def fail(message):
    print(f"GLOBAL-ROUTE FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: global_route_check.py LOG")
    path = sys.argv[1]
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")

    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        fail(f"{path} holds no final congestion report")
    start = starts[-1]

    # Header, rule, one row a layer, rule, total
    rows = {}
    index = start + 1
    if index >= len(lines) or not lines[index].startswith("Layer"):
        fail(f"line {index + 1} of {path} is no table header: {lines[index] if index < len(lines) else 'end of log'}")
    index += 1
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if set(line) == {"-"}:
            continue
        match = ROW.match(line)
        if not match:
            fail(f"line {index} of {path} does not parse: {line}")
        name = match.group(1)
        rows[name] = [int(match.group(group)) for group in (5, 6, 7)]
        if name == "Total":
            break
    if "Total" not in rows:
        fail(f"the table in {path} has no total row")
    layers = [name for name in rows if name != "Total"]
    if not layers:
        fail(f"the table in {path} has no layer rows")
    if not any(line.startswith("write_db") and "5_1_grt.odb" in line for line in lines[index:]):
        fail(f"{path} ends before the global route step writes its database")

    over = {name: values for name, values in rows.items() if any(values)}
    for name in layers:
        horizontal, vertical, total = rows[name]
        print(f"  {name:8} edges over capacity {total}, most tracks over on one edge {horizontal} across, {vertical} up")
    if over:
        fail(f"{rows['Total'][2]} gcell edges over capacity after the last global route "
             f"({', '.join(name for name in over if name != 'Total')})")
    print(f"GLOBAL-ROUTE PASS no gcell edge over capacity on {len(layers)} layers after the last global route")


if __name__ == "__main__":
    main()
