# Global route overflow and margin

import argparse
import hashlib
import math
import os
import re
import sys

import numpy

# Tracks to spare at the gate memories' west ends and round each spare-cell
# island; elsewhere on the die no edge may be over, and the smallest margin
# is reported
MARGIN = 1
ISLAND_MARGIN = 3
DIE_MARGIN = 0
CAPACITY_TOLERANCE = 0.02

TABLE_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
RESOURCE_ROW = re.compile(r"^(\w+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s*$")
ADJUSTMENTS = re.compile(r"Adjustments of layers: (.*)\.\s*$")
ADJUSTMENT = re.compile(r"(\w+) (\d+(?:\.\d+)?)%")
WROTE = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64})")


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def last_index(lines, text, before=None):
    found = [index for index, line in enumerate(lines[:before]) if text in line]
    return found[-1] if found else None


def read_congestion_table(path, lines):
    """Return {layer: (demand, over across, over up, edges over)} and the line after the table."""
    start = last_index(lines, "Final congestion report")
    if start is None:
        fail(f"{path} holds no final congestion report")
    index = start + 1
    if index >= len(lines) or not lines[index].startswith("Layer"):
        fail(f"line {index + 1} of {path} is no table header: {lines[index] if index < len(lines) else 'end of log'}")
    rows = {}
    index += 1
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line and set(line) == {"-"}:
            continue
        match = TABLE_ROW.match(line)
        if not match:
            fail(f"line {index} of {path} does not parse: {line}")
        rows[match.group(1)] = (int(match.group(3)), int(match.group(5)), int(match.group(6)), int(match.group(7)))
        if match.group(1) == "Total":
            break
    if "Total" not in rows or len(rows) < 2:
        fail(f"the congestion table in {path} has no total or no layer rows")
    return rows, start, index


def read_resources(path, lines, before):
    """Return {layer: derated tracks} of the last resource table ahead of the final report."""
    start = last_index(lines, "Routing resources analysis", before)
    if start is None:
        fail(f"{path} holds no routing resources table ahead of the final congestion report")
    resources = {}
    for line in lines[start + 1:before]:
        match = RESOURCE_ROW.match(line.strip())
        if match:
            resources[match.group(1)] = int(match.group(4))
        elif resources and not line.strip().startswith("-"):
            break
    if not resources:
        fail(f"the routing resources table in {path} has no layer rows")
    return resources


def read_adjustments(path, lines, before):
    index = last_index(lines, "Adjustments of layers", before)
    if index is None:
        fail(f"{path} names no layer adjustments ahead of the final congestion report")
    match = ADJUSTMENTS.search(lines[index])
    if not match:
        fail(f"line {index + 1} of {path} does not parse: {lines[index]}")
    return {name: float(value) / 100 for name, value in ADJUSTMENT.findall(match.group(1))}


def read_geometry(path):
    geometry = {"layers": {}, "blockages": [], "pins": [], "wide": [], "macros": [], "west_ends": []}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        try:
            if fields[0] == "units":
                geometry["units"] = int(fields[1])
            elif fields[0] == "die":
                geometry["die"] = [int(value) for value in fields[1:5]]
            elif fields[0] == "layer":
                name, direction, width, first, step, count = fields[1:7]
                geometry["layers"][name] = (direction, int(width), int(first), int(step), int(count))
            elif fields[0] in ("blockage", "pin"):
                geometry[fields[0] + "s"].append((fields[1], *[int(value) for value in fields[2:6]]))
            elif fields[0] == "wide":
                geometry["wide"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif fields[0] == "macro":
                geometry["macros"].append([int(value) for value in fields[2:6]])
            elif fields[0] == "west_end":
                geometry["west_ends"].append((int(fields[1]), *[int(value) for value in fields[2:6]]))
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            fail(f"line {number} of {path} does not parse: {line}")
    for key in ("units", "die", "layers", "west_ends"):
        if not geometry.get(key):
            fail(f"{path} has no {key.replace('_', ' ')}")
    return geometry


def read_islands(path, units):
    """Return [(index, left, bottom, right, top)] in database units from the list of spare cells."""
    islands = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or fields[0] != "island":
            continue
        try:
            islands.append((fields[1], *[round(float(value) * units) for value in fields[2:6]]))
        except (IndexError, ValueError):
            fail(f"line {number} of {path} does not parse: {line}")
    if not islands:
        fail(f"{path} lists no island")
    return islands


def read_segments(path):
    """Return {net: [(x0, y0, layer0, x1, y1, layer1)]} from the router's segment file."""
    nets = {}
    name = None
    segments = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields == ["("]:
            if name is None or segments is not None:
                fail(f"line {number} of {path} opens a net without a name")
            segments = []
        elif fields == [")"]:
            if segments is None:
                fail(f"line {number} of {path} closes no net")
            nets[name] = segments
            name = None
            segments = None
        elif len(fields) == 1 and segments is None:
            name = fields[0]
        elif len(fields) == 6 and segments is not None:
            try:
                segments.append((int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]))
            except ValueError:
                fail(f"line {number} of {path} does not parse: {line}")
        else:
            fail(f"line {number} of {path} does not parse: {line}")
    if name is not None or segments is not None or not nets:
        fail(f"{path} ends inside a net or holds none")
    return nets


def gcell_grid(nets, die):
    """Find the gcell size from the segment ends; the last gcell of each axis takes the remainder."""
    grids = []
    for axis, low, high in ((0, die[0], die[2]), (1, die[1], die[3])):
        centres = sorted({segment[axis + offset] for segments in nets.values() for segment in segments
                          for offset in (0, 3)})
        size = min(b - a for a, b in zip(centres, centres[1:]))
        count = (high - low) // size
        bounds = numpy.array([low + size * index for index in range(count)] + [high])
        expected = (bounds[:-1] + bounds[1:]) // 2
        lookup = {int(centre): index for index, centre in enumerate(expected)}
        if any(centre not in lookup for centre in centres):
            fail(f"the segment ends do not lie on a grid of {size} database units")
        grids.append((bounds, expected, lookup))
    return grids


# Count each edge's tracks as the router derates them. A track is taken on an
# edge where a blockage, widened by the spacing that the layer's table asks
# for, lies on its path between the two gcell centres. The adjusted capacity
# is the free tracks times one less the layer's adjustment, rounded down, and a
# memory pin frees the track under it. The layer sums come within about 1% of
# the router's resources, below them on Metal2 and Metal4, so a margin here is
# never larger than the router's.
def capacities(geometry, grids, adjustments):
    """Return {layer: (free tracks, adjusted capacity, pin edges)}, indexed [across gcell, along edge]."""
    result = {}
    for name, (direction, width, first, step, count) in geometry["layers"].items():
        tracks = first + step * numpy.arange(count)
        along, across = (0, 1) if direction == "HORIZONTAL" else (1, 0)
        centres = grids[along][1]
        edges = len(centres) - 1
        blocked = numpy.zeros((count, edges), bool)
        pins = numpy.zeros((count, edges), bool)

        def span(shape):
            low, high = shape[1 + across], shape[3 + across]
            start, end = shape[1 + along], shape[3 + along]
            first_track = numpy.searchsorted(tracks, low, "left")
            last_track = numpy.searchsorted(tracks, high, "right")
            first_edge = max(numpy.searchsorted(centres, start, "right") - 1, 0)
            last_edge = min(numpy.searchsorted(centres, end, "left"), edges)
            return first_track, last_track, first_edge, last_edge

        for shape in geometry["blockages"]:
            if shape[0] == name:
                first_track, last_track, first_edge, last_edge = span(shape)
                blocked[first_track:last_track, first_edge:last_edge] = True
        for shape in geometry["pins"]:
            if shape[0] != name:
                continue
            middle = (shape[1 + across] + shape[3 + across]) / 2
            track = int(numpy.argmin(numpy.abs(tracks - middle)))
            _, _, first_edge, last_edge = span(shape)
            blocked[track, first_edge:last_edge] = False
            pins[track, first_edge:last_edge] = True

        gcell = numpy.searchsorted(grids[across][0], tracks, "right") - 1
        gcells = len(grids[across][1])
        free = numpy.zeros((gcells, edges), int)
        numpy.add.at(free, gcell, (~blocked).astype(int))
        pin_edges = numpy.zeros((gcells, edges), bool)
        numpy.logical_or.at(pin_edges, gcell, pins)
        adjusted = numpy.floor(free * (1 - adjustments.get(name, 0.0)) + 1e-9).astype(int)
        result[name] = (free, adjusted, pin_edges)
    return result


# Count a net once on each edge it crosses, and a net with a wide rule by the
# tracks that its width and spacing take, which gives the router's usage
def usages(nets, geometry, grids):
    layers = geometry["layers"]
    cost = {}
    for net, name, width, spacing in geometry["wide"]:
        step = layers[name][3]
        cost[(net, name)] = math.ceil((width + 2 * spacing) / step)
    result = {}
    for name, (direction, *_rest) in layers.items():
        along, across = (0, 1) if direction == "HORIZONTAL" else (1, 0)
        result[name] = numpy.zeros((len(grids[across][1]), len(grids[along][1]) - 1), int)
    for net, segments in nets.items():
        edges = set()
        for segment in segments:
            if segment[2] != segment[5] or segment[2] not in layers:
                continue
            name = segment[2]
            along, across = (0, 1) if layers[name][0] == "HORIZONTAL" else (1, 0)
            row = grids[across][2][segment[across]]
            ends = sorted((grids[along][2][segment[along]], grids[along][2][segment[along + 3]]))
            if grids[across][2][segment[across + 3]] != row:
                fail(f"net {net} has a segment across its layer's direction on {name}")
            edges.update((name, row, edge) for edge in range(ends[0], ends[1]))
        for name, row, edge in edges:
            result[name][row, edge] += cost.get((net, name), 1)
    return result


# Leave out the edges up into a memory through its top or bottom edge. Their
# capacity is the memory's pin count or a sliver of its top gcell row, which
# the count above does not follow.
def memory_sides(macros, x_centres, y_centres):
    marked = numpy.zeros((len(x_centres), len(y_centres) - 1), bool)
    for x0, y0, x1, y1 in macros:
        columns = (x_centres >= x0) & (x_centres < x1)
        inside = (y_centres >= y0) & (y_centres < y1)
        marked[numpy.ix_(columns, inside[:-1] != inside[1:])] = True
    return marked


# Count every edge's tracks and routes, hold the sums to the router's tables,
# and print the smallest margin (capacity less usage over the layers of the
# edge's direction) on the die and at the west end of each gate memory: the
# blockage on the memory's inner side and the first gcell column under it,
# from the foot of the lane's band to the memory's top
def margins(path, lines, start, arguments, table):
    written = {}
    for line in lines[start:]:
        match = WROTE.match(line)
        if match:
            written[match.group(1)] = match.group(2)
    try:
        with open(arguments.segments, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
    except OSError as error:
        fail(f"can't read {arguments.segments}: {error}")
    # Match by name and content, since a copy of the build lies in another folder
    name = os.path.basename(arguments.segments)
    if not any(os.path.basename(written_path) == name and written_digest == digest
               for written_path, written_digest in written.items()):
        fail(f"{path} does not name {name} with the content of {arguments.segments} among the files of its last route")
    resources = read_resources(path, lines, start)
    adjustments = read_adjustments(path, lines, start)
    geometry = read_geometry(arguments.geometry)
    islands = read_islands(arguments.islands, geometry["units"]) if arguments.islands else []
    nets = read_segments(arguments.segments)
    print(f"Counting tracks and routes of {len(nets)} nets on {len(geometry['layers'])} layers")
    grids = gcell_grid(nets, geometry["die"])
    capacity = capacities(geometry, grids, adjustments)
    usage = usages(nets, geometry, grids)
    # Hold the counts to the router's figures
    for name in geometry["layers"]:
        routed = int(usage[name].sum())
        counted = int(capacity[name][1].sum())
        if name not in table or name not in resources:
            fail(f"the router's tables in {path} have no row for {name}")
        if routed != table[name][0]:
            fail(f"{name}: {routed} tracks of routes counted against {table[name][0]} in the router's table")
        if abs(counted - resources[name]) > CAPACITY_TOLERANCE * resources[name]:
            fail(f"{name}: {counted} tracks of capacity counted against {resources[name]} in the router's table")
        print(f"  {name:8} usage {routed} as the router's, capacity {counted} against its {resources[name]}")

    # Margin of each edge over the layers of its direction
    horizontal = [name for name, layer in geometry["layers"].items() if layer[0] == "HORIZONTAL"]
    vertical = [name for name, layer in geometry["layers"].items() if layer[0] == "VERTICAL"]
    x_bounds, x_centres, _ = grids[0]
    y_bounds, y_centres, _ = grids[1]
    findings = []
    for direction, names in (("across", horizontal), ("up", vertical)):
        total = sum(capacity[name][1] for name in names)
        used = sum(usage[name] for name in names)
        pin_edges = numpy.logical_or.reduce([capacity[name][2] for name in names])
        if direction == "up":
            pin_edges |= memory_sides(geometry["macros"], x_centres, y_centres)
        counted = ~pin_edges & ((total > 0) | (used > 0))
        margin = numpy.where(counted, total - used, numpy.iinfo(int).max)
        if direction == "across":
            edge_x = (x_centres[:-1] + x_centres[1:]) / 2
            x_of = numpy.broadcast_to(edge_x, margin.shape)
            y_of = numpy.broadcast_to(y_centres[:, None], margin.shape)
            low = numpy.broadcast_to(x_centres[:-1], margin.shape)
            high = numpy.broadcast_to(x_centres[1:], margin.shape)
            inside = lambda box: ((y_of >= box[1]) & (y_of < box[3]) & (((low >= box[0]) & (low < box[2]))
                                                                        | ((high >= box[0]) & (high < box[2]))))
        else:
            edge_y = (y_centres[:-1] + y_centres[1:]) / 2
            x_of = numpy.broadcast_to(x_centres[:, None], margin.shape)
            y_of = numpy.broadcast_to(edge_y, margin.shape)
            low = numpy.broadcast_to(y_centres[:-1], margin.shape)
            high = numpy.broadcast_to(y_centres[1:], margin.shape)
            inside = lambda box: ((x_of >= box[0]) & (x_of < box[2]) & (((low >= box[1]) & (low < box[3]))
                                                                        | ((high >= box[1]) & (high < box[3]))))
        findings.append(("die", direction, margin, counted, x_of, y_of, total, used))
        for lane, *box in geometry["west_ends"]:
            box[2] += int(x_bounds[1] - x_bounds[0])
            region = inside(box) & counted
            findings.append((f"west end of lane {lane} gate memory", direction, numpy.where(region, margin,
                             numpy.iinfo(int).max), region, x_of, y_of, total, used))
        # The edges round an island: those with a gcell on the island's box
        # grown by one gcell on every side
        gcell = int(x_bounds[1] - x_bounds[0])
        for index, *box in islands:
            grown = [box[0] - gcell, box[1] - gcell, box[2] + gcell, box[3] + gcell]
            region = inside(grown) & counted
            findings.append((f"island {index}", direction, numpy.where(region, margin, numpy.iinfo(int).max),
                             region, x_of, y_of, total, used))

    # Report the smallest margin of each area and fail under its bound, and
    # list the die's edges within one track
    worst = {}
    tight_edges = {}
    for area, direction, margin, counted, x_of, y_of, total, used in findings:
        if not counted.any():
            fail(f"no gcell edge {direction} counted at the {area}")
        index = numpy.unravel_index(numpy.argmin(margin), margin.shape)
        smallest = int(margin[index])
        tight = int(((margin < MARGIN + 1) & counted).sum())
        x, y = x_of[index] / geometry["units"], y_of[index] / geometry["units"]
        print(f"  {area}, edges {direction}: smallest margin {smallest} tracks ({int(used[index])} of"
              f" {int(total[index])}) at ({x:.1f}, {y:.1f}) um, {tight} edges within {MARGIN} track")
        if area == "die":
            tight_edges[direction] = tight
            within = arguments.list_within
            for row, column in zip(*numpy.nonzero((margin < within + 1) & counted)):
                print(f"    within {within} track, edge {direction} at ({x_of[row, column] / geometry['units']:.1f},"
                      f" {y_of[row, column] / geometry['units']:.1f}) um: margin {int(margin[row, column])}"
                      f" ({int(used[row, column])} of {int(total[row, column])})")
        if area not in worst or smallest < worst[area][0]:
            worst[area] = (smallest, direction, x, y)
    for area, (smallest, direction, x, y) in worst.items():
        if not area.startswith("island"):
            print(f"FIGURE global_route_margin {area}: {smallest}")
    if islands:
        island_worst = min(value[0] for area, value in worst.items() if area.startswith("island"))
        print(f"FIGURE global_route_margin islands: {island_worst}")
    print(f"FIGURE global_route_tight_edges die: {sum(tight_edges.values())}")

    def bound(area):
        return DIE_MARGIN if area == "die" else ISLAND_MARGIN if area.startswith("island") else MARGIN

    short = [f"smallest margin {value[0]} tracks at the {area} ({value[1]}, at ({value[2]:.1f}, {value[3]:.1f}) um)"
             for area, value in worst.items() if value[0] < bound(area)]
    return worst, short


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--segments", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--database", default="5_1_grt.odb")
    parser.add_argument("--islands", help="list of spare cells with the island boxes")
    parser.add_argument("--list-within", type=int, default=MARGIN,
                        help="list the die's edges with at most this many tracks to spare")
    arguments = parser.parse_args()
    path = arguments.log
    problems = []
    try:
        lines = read_lines(path)

        # Overflow in the router's table
        table, start, after = read_congestion_table(path, lines)
        if not any(line.startswith("write_db") and arguments.database in line for line in lines[after:]):
            fail(f"{path} ends before the step writes its database {arguments.database}")
        layer_names = [name for name in table if name != "Total"]
        for name in layer_names:
            _, horizontal, vertical, total = table[name]
            print(f"  {name:8} edges over capacity {total}, most tracks over on one edge {horizontal} across,"
                  f" {vertical} up")
        over = [name for name in layer_names if any(table[name][1:])]
        if over or any(table["Total"][1:]):
            problems.append(f"{table['Total'][3]} gcell edges over capacity after the last global route"
                            f" ({', '.join(over)})")

        # Margins, reported even where the table already fails
        worst, short = margins(path, lines, start, arguments, table)
        problems.extend(short)
    except CheckFailure as failure:
        problems.append(str(failure))
    if problems:
        print(f"GLOBAL-ROUTE FAIL {'; '.join(problems)}"
              + (f" (at least {DIE_MARGIN} needed on the die, {MARGIN} at the west ends and {ISLAND_MARGIN}"
                 f" round the islands)" if any(problem.startswith("smallest") for problem in problems) else ""))
        sys.exit(1)
    islands = [value[0] for area, value in worst.items() if area.startswith("island")]
    print(f"GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin"
          f" {worst['die'][0]} tracks on the die, "
          f"{min(value[0] for area, value in worst.items() if area.startswith('west end'))} at the gate memories'"
          f" west ends" + (f" and {min(islands)} round {len(islands)} spare islands" if islands else ""))




if __name__ == "__main__":
    main()
