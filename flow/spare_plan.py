# Spare-cell island plan

import argparse
import math
import re
import sys

import numpy

# Island content: role, master, count
CONTENT = [
    ("flop", "sg13g2_sdfrbpq_1", 2),
    ("nand2", "sg13g2_nand2_1", 1),
    ("nor2", "sg13g2_nor2_1", 1),
    ("nand4", "sg13g2_nand4_1", 2),
    ("nor4", "sg13g2_nor4_1", 2),
    ("a21oi", "sg13g2_a21oi_1", 2),
    ("a22oi", "sg13g2_a22oi_1", 2),
    ("inv", "sg13g2_inv_1", 2),
    ("xor2", "sg13g2_xor2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("buf4", "sg13g2_buf_4", 2),
    ("diode", "sg13g2_antennanp", 1),
]

# Pins that the flow connects itself: clock, scan data and scan enable.
# The flops' reset is tied high, every other input low.
FLOW_PINS = {"CLK", "SCD", "SCE"}
HIGH_PINS = {"RESET_B"}

# Loads on one tie cell, the kit's fanout limit
TIE_LOADS = 8

# Share of the standard-cell area spent on spares, and the start
# utilization that the spares must stay under
AREA_SHARE = 0.015
UTILIZATION_LIMIT = 0.54

# Island shape: three rows of 75 sites (36 um), about 10% left free so
# that the router reaches every pin of the packed cells
ISLAND_ROWS = 3
ISLAND_SITES = 75

# Distance aim from any placement site to an island, in um
DISTANCE_AIM = 150.0

# Keep islands off the capture rows under each memory, and one gcell clear
# of every tile beside an edge that release 1.3's global route left within
# one track. The slice rows may hold islands, since the slice placement
# steps round them.
BAND_COUNT = 3
CAPTURE_ROWS = 6
GCELL_UM = 7.2
TIGHT_CLEARANCE_GCELLS = 1

# Candidate grid and sample grid, in sites and rows
CANDIDATE_STEP_SITES = 10
SAMPLE_STEP_SITES = 10
LLOYD_ROUNDS = 30
SEARCH_ROUNDS = 400
MINIMAX_ROUNDS = 30
SEARCH_REACH = 80
SEARCH_OPTIONS = 40


def fail(message):
    print(f"SPARE-PLAN FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    """Return {macro: (width, height, {pin: direction})} in um."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name][2][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    layout = {"rows": [], "blockages": [], "components": []}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    section = None
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    if not match:
                        fail(f"{path}: component does not parse: {statement.strip()}")
                    place = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
                    layout["components"].append((match.group(1), match.group(2), x, y))
                    statement = ""
                continue
            if section == "BLOCKAGES":
                if words[0] == "END":
                    section = None
                elif "PLACEMENT" in words and "RECT" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["blockages"].append(numbers[-4:])
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY lines STEP sx sy
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
    for key in ("units", "die"):
        if key not in layout:
            fail(f"{path} has no {key}")
    if not layout["rows"] or not layout["components"]:
        fail(f"{path} has no rows or no components")
    return layout


def read_tight_edges(path):
    edges = []
    pattern = re.compile(r"edge (across|up) at \(([\d.]+), ([\d.]+)\) um")
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            match = pattern.search(line)
            if not match:
                fail(f"{path}: line does not parse: {line.strip()}")
            edges.append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not edges:
        fail(f"{path} lists no edges")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tight-edges", required=True, help="edges to keep clear of, or 'none'")
    parser.add_argument("--band-clock-gate", help="clock gate of each lane band's spare flops")
    parser.add_argument("--source", required=True, help="layout named in the header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    layout = read_def(arguments.floorplan_def)
    units = layout["units"]
    tight = [] if arguments.tight_edges == "none" else read_tight_edges(arguments.tight_edges)
    band_clock = []
    if arguments.band_clock_gate:
        band_clock = [("gate", arguments.band_clock_gate), ("flop", "sg13g2_sdfrbpq_1"), ("tie", "sg13g2_tielo"),
                      ("tiehi", "sg13g2_tiehi")]
        for _, master in band_clock:
            if master not in macros:
                fail(f"{master} is in no LEF file")

    # Island content and its ties
    cells = []
    low_loads = 0
    high_loads = 0
    for role, master, count in CONTENT:
        if master not in macros:
            fail(f"{master} is in no LEF file")
        pins = macros[master][2]
        for index in range(count):
            cells.append((f"{role}_{index}", master))
            for pin, direction in pins.items():
                if direction != "INPUT" or pin in FLOW_PINS:
                    continue
                if pin in HIGH_PINS:
                    high_loads += 1
                else:
                    low_loads += 1
    for index in range(math.ceil(low_loads / TIE_LOADS)):
        cells.append((f"tielo_{index}", "sg13g2_tielo"))
    for index in range(math.ceil(high_loads / TIE_LOADS)):
        cells.append((f"tiehi_{index}", "sg13g2_tiehi"))
    island_area = sum(macros[master][0] * macros[master][1] for _, master in cells)
    band_clock_area = BAND_COUNT * sum(macros[master][0] * macros[master][1] for _, master in band_clock)
    island_width_sum = sum(macros[master][0] for _, master in cells)

    # Rows, sites and the frozen core
    site_name = layout["rows"][0][0]
    site_width = round(macros.get(site_name, [0.48])[0] * units) if site_name in macros else 480
    row_height = round(3.78 * units)
    row_ys = sorted({row[2] for row in layout["rows"]})
    core_bottom = min(row_ys)
    core_top = max(row_ys) + row_height
    core_left = min(row[1] for row in layout["rows"])
    core_right = max(row[1] + row[3] * site_width for row in layout["rows"])
    core_area = (core_right - core_left) * (core_top - core_bottom) / units ** 2
    if island_width_sum * units > ISLAND_ROWS * ISLAND_SITES * site_width:
        fail(f"the island's cells ({island_width_sum:.2f} um of row) do not fit {ISLAND_ROWS} rows of"
             f" {ISLAND_SITES} sites")

    # Cell and memory area of the floorplan
    memories = []
    cell_area = 0.0
    memory_area = 0.0
    for name, master, x, y in layout["components"]:
        if name.startswith("spare_"):
            continue
        if master not in macros:
            fail(f"component {name} is a {master}, which is in no LEF file")
        width, height, _ = macros[master]
        if master.startswith("RM_"):
            if x is None:
                fail(f"memory {name} is not placed")
            memories.append((name, x, y, x + round(width * units), y + round(height * units)))
            memory_area += width * height
        else:
            cell_area += width * height
    budget = AREA_SHARE * cell_area
    headroom = UTILIZATION_LIMIT * core_area - cell_area - memory_area - band_clock_area
    first_count = int(budget // island_area)
    if first_count * island_area > headroom:
        fail(f"{first_count} islands of {island_area:.1f} um2 exceed the headroom of {headroom:.1f} um2 under"
             f" {100 * UTILIZATION_LIMIT}%")

    # Free sites: in a row and under no placement blockage or memory
    rows_by_y = {}
    for _, x, y, columns, _ in layout["rows"]:
        rows_by_y.setdefault(y, []).append((x, x + columns * site_width))
    row_index = {y: index for index, y in enumerate(row_ys)}
    site_count = (core_right - core_left) // site_width
    free = numpy.zeros((len(row_ys), site_count), bool)
    for y, pieces in rows_by_y.items():
        for left, right in pieces:
            free[row_index[y], (left - core_left) // site_width:(right - core_left) // site_width] = True

    def clear(box, grid):
        left, bottom, right, top = box
        first_column = max((left - core_left) // site_width, 0)
        last_column = min(-((core_left - right) // site_width), site_count)
        for y, index in row_index.items():
            if y + row_height > bottom and y < top:
                grid[index, first_column:last_column] = False

    for box in layout["blockages"]:
        clear(box, free)
    for _, *box in memories:
        clear(box, free)

    # Where islands may stand: free sites off the capture rows and the tight
    # tiles
    allowed = free.copy()
    band_rows = len(row_ys) // BAND_COUNT
    halo = round(10.0 * units)
    for _, left, bottom, right, top in memories:
        clear((left - halo, bottom - CAPTURE_ROWS * row_height, right + halo, bottom), allowed)
    gcell = round(GCELL_UM * units)
    keepouts = []
    for direction, x, y in tight:
        x, y = round(x * units), round(y * units)
        if direction == "up":
            column = x // gcell
            tiles = (column * gcell, (y // gcell - 1) * gcell, (column + 1) * gcell, (y // gcell + 1) * gcell)
        else:
            row = y // gcell
            tiles = ((x // gcell - 1) * gcell, row * gcell, (x // gcell + 1) * gcell, (row + 1) * gcell)
        margin = TIGHT_CLEARANCE_GCELLS * gcell
        keepout = (tiles[0] - margin, tiles[1] - margin, tiles[2] + margin, tiles[3] + margin)
        keepouts.append(keepout)
        clear(keepout, allowed)

    # Candidate island boxes: every site and row step where all its sites
    # are allowed
    candidates = []
    for index in range(len(row_ys) - ISLAND_ROWS + 1):
        if row_ys[index + ISLAND_ROWS - 1] - row_ys[index] != (ISLAND_ROWS - 1) * row_height:
            continue
        window = allowed[index:index + ISLAND_ROWS].all(axis=0)
        for column in range(0, site_count - ISLAND_SITES + 1, CANDIDATE_STEP_SITES):
            if window[column:column + ISLAND_SITES].all():
                candidates.append((column, index))
    if not candidates:
        fail("no place for an island")
    candidates = numpy.array(candidates)
    boxes = numpy.stack([core_left + candidates[:, 0] * site_width,
                         numpy.array(row_ys)[candidates[:, 1]],
                         core_left + (candidates[:, 0] + ISLAND_SITES) * site_width,
                         numpy.array(row_ys)[candidates[:, 1]] + ISLAND_ROWS * row_height], axis=1) / units

    # Sample points: free sites on a coarse grid, at the site's centre
    rows, columns = numpy.nonzero(free[:, ::SAMPLE_STEP_SITES])

    columns = columns * SAMPLE_STEP_SITES
    # and both ends of every run of free sites, where the corners lie
    edges = numpy.diff(numpy.pad(free.astype(int), ((0, 0), (1, 1))), axis=1)
    starts = numpy.nonzero(edges == 1)
    ends = numpy.nonzero(edges == -1)
    rows = numpy.concatenate([rows, starts[0], ends[0]])
    columns = numpy.concatenate([columns, starts[1], ends[1] - 1])
    samples = numpy.stack([(core_left + (columns + 0.5) * site_width) / units,
                           (numpy.array(row_ys)[rows] + row_height / 2) / units], axis=1)

    def distances(points, box_list):
        dx = numpy.maximum(numpy.maximum(box_list[None, :, 0] - points[:, None, 0], 0),
                           points[:, None, 0] - box_list[None, :, 2])
        dy = numpy.maximum(numpy.maximum(box_list[None, :, 1] - points[:, None, 1], 0),
                           points[:, None, 1] - box_list[None, :, 3])
        return numpy.hypot(dx, dy)

    def place(count):
        # Start from the sample farthest out and add islands at the candidate
        # nearest to the sample farthest from any island so far
        centres = (boxes[:, :2] + boxes[:, 2:]) / 2
        chosen = [int(numpy.argmin(numpy.hypot(*(centres - centres.mean(axis=0)).T)))]
        nearest = distances(samples, boxes[chosen]).min(axis=1)
        while len(chosen) < count:
            far = samples[numpy.argmax(nearest)]
            pick = int(numpy.argmin(numpy.hypot(*(centres - far).T)))
            chosen.append(pick)
            nearest = numpy.minimum(nearest, distances(samples, boxes[[pick]])[:, 0])

        # Spread them as k-means does: each island moves to the candidate
        # nearest the centroid of the samples that it serves
        for _ in range(LLOYD_ROUNDS):
            owner = numpy.argmin(distances(samples, boxes[chosen]), axis=1)
            moved = False
            for island in range(count):
                own = samples[owner == island]
                if len(own) == 0:
                    continue
                pick = int(numpy.argmin(numpy.hypot(*(centres - own.mean(axis=0)).T)))
                if pick != chosen[island] and pick not in chosen:
                    chosen[island] = pick
                    moved = True
            if not moved:
                break

        # Move each island to the candidate that serves its own samples best,
        # the smallest of their largest distance
        for _ in range(MINIMAX_ROUNDS):
            owner = numpy.argmin(distances(samples, boxes[chosen]), axis=1)
            moved = False
            for island in range(count):
                own = samples[owner == island]
                if len(own) == 0:
                    continue
                here = centres[chosen[island]]
                near = numpy.nonzero(numpy.hypot(*(centres - here).T) < SEARCH_REACH)[0]
                near = near[numpy.linspace(0, len(near) - 1, min(len(near), 400)).astype(int)]
                worst = distances(own, boxes[near]).max(axis=0)
                best = near[int(numpy.argmin(worst))]
                if best not in chosen and worst.min() < distances(own, boxes[[chosen[island]]])[:, 0].max() - 0.5:
                    chosen[island] = best
                    moved = True
            if not moved:
                break

        # Then shorten the worst distance: move an island near the worst sample
        # toward it while the worst distance, or the excess over the aim, falls
        table = distances(samples, boxes[chosen])

        def score(matrix):
            nearest = matrix.min(axis=1)
            return (round(nearest.max(), 1), float(numpy.square(numpy.maximum(nearest - DISTANCE_AIM + 10, 0)).sum()))

        current = score(table)
        for _ in range(SEARCH_ROUNDS):
            nearest = table.min(axis=1)
            worst = samples[numpy.argmax(nearest)]
            improved = False
            for island in numpy.argsort(table[numpy.argmax(nearest)])[:3]:
                here = centres[chosen[island]]
                step = worst - here
                reach = numpy.hypot(*step)
                options = numpy.nonzero((numpy.hypot(*(centres - here).T) < SEARCH_REACH)
                                        & (numpy.hypot(*(centres - worst).T) < reach))[0]
                if len(options) == 0:
                    continue
                options = options[numpy.linspace(0, len(options) - 1, min(len(options), SEARCH_OPTIONS)).astype(int)]
                best = None
                for option in options:
                    if option in chosen:
                        continue
                    trial = table.copy()
                    trial[:, island] = distances(samples, boxes[[option]])[:, 0]
                    value = score(trial)
                    if value < current and (best is None or value < best[0]):
                        best = (value, option, trial)
                if best:
                    current, chosen[island], table = best
                    improved = True
                    break
            if not improved:
                # Take away the island that is missed least and put it at the
                # sample that is then farthest out
                order = numpy.argsort(table, axis=1)
                first = table[numpy.arange(len(table)), order[:, 0]]
                second = table[numpy.arange(len(table)), order[:, 1]]
                for island in numpy.argsort([second[order[:, 0] == j].max(initial=0) for j in range(count)]):
                    trial = table.copy()
                    trial[:, island] = numpy.inf
                    far = samples[numpy.argmax(trial.min(axis=1))]
                    pick = int(numpy.argmin(numpy.hypot(*(centres - far).T)))
                    if pick in chosen:
                        continue
                    trial[:, island] = distances(samples, boxes[[pick]])[:, 0]
                    value = score(trial)
                    if value < current:
                        current, table = value, trial
                        chosen[island] = pick
                        improved = True
                        break
            if not improved:
                break
        return chosen, score(table)[0]

    # Take the count that the area share gives, and add islands until the
    # worst sampled distance keeps the aim, which the samples between the
    # sites may miss by up to one sample step
    count = first_count
    while True:
        chosen, worst_distance = place(count)
        print(f"  {count} islands: worst distance {worst_distance:.1f} um")
        if worst_distance <= DISTANCE_AIM - SAMPLE_STEP_SITES * site_width / units / 2 or count * island_area > headroom:
            break
        count += 1

    # Number the islands from south-west to north-east, by band and x
    final = boxes[chosen]
    order = numpy.lexsort((final[:, 0], numpy.floor((final[:, 1] * units - core_bottom)
                                                    / (band_rows * row_height))))
    final = final[order]
    worst_distance = distances(samples, final).min(axis=1).max()
    pitch = math.sqrt(free.sum() * site_width * row_height / units ** 2 / count)
    start = 100 * (cell_area + memory_area + count * island_area + band_clock_area) / core_area

    with open(arguments.output, "w") as target:
        target.write(f"# Spare-cell islands, generated by flow/spare_plan.py from {arguments.source}\n")
        target.write("# content ROLE MASTER: the cells of every island, the ties last\n")
        target.write("# island INDEX LEFT BOTTOM RIGHT TOP: its box in um\n")
        if band_clock:
            target.write("# band_clock ROLE MASTER: the clock gate of each lane band's spare flops, the flop that\n"
                         "# holds its enable and that flop's ties\n")
        target.write(f"# Figures: island of {len(cells)} cells and {island_area:.1f} um2, {count} islands"
                     f" ({count * island_area:.0f} um2, {100 * count * island_area / cell_area:.2f}% of"
                     f" {cell_area:.0f} um2 of cells), mean pitch {pitch:.0f} um, worst distance from a sampled"
                     f" site {worst_distance:.1f} um, start utilization {start:.2f}%\n")
        for role, master in cells:
            target.write(f"content {role} {master}\n")
        for role, master in band_clock:
            target.write(f"band_clock {role} {master}\n")
        for index, box in enumerate(final):
            target.write(f"island {index:02d} {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}\n")
    print(f"Island: {len(cells)} cells, {island_area:.1f} um2, {island_width_sum:.2f} um of row in"
          f" {ISLAND_ROWS} rows of {ISLAND_SITES * site_width / units:.2f} um")
    print(f"Cells {cell_area:.0f} um2, memories {memory_area:.0f} um2, core {core_area:.0f} um2;"
          f" budget {budget:.0f} um2 ({100 * AREA_SHARE}%), headroom {headroom:.0f} um2 under"
          f" {100 * UTILIZATION_LIMIT}%")
    print(f"{count} islands ({first_count} from the area share), {len(candidates)} candidate places, {len(keepouts)} tight-tile keep-outs")
    print(f"Mean pitch {pitch:.0f} um, worst distance {worst_distance:.1f} um, start utilization {start:.2f}%")
    if count * island_area > headroom:
        fail(f"{count} islands of {island_area:.1f} um2 exceed the headroom of {headroom:.1f} um2")
    if worst_distance > DISTANCE_AIM:
        fail(f"worst distance {worst_distance:.1f} um is over {DISTANCE_AIM} um")
    print(f"SPARE-PLAN PASS wrote {arguments.output}")


if __name__ == "__main__":
    main()
