"""Chooses the sites of the spare-cell groups on a routed database.

    python3 scripts/spare_plan.py ROUTED_DEF KEEP_NETS OUT_PLAN OUT_HELD

ROUTED_DEF is the final DEF of the release that takes the spares. OUT_PLAN
gets one line for each new cell: name, master, x, y and orientation in DEF
units, and the tie net that its inputs join ("-" for a tie cell). OUT_HELD
lists the held nets whose wires touch a new cell's pins or cross its
obstructions. KEEP_NETS lists nets that must keep their wires.

A group's cells stand within a window of WINDOW_ROWS rows and WINDOW_WIDTH.
A cell goes only on sites that held nothing but fill, outside every macro's
halo and the clock unit's box. Where a window lies within CLEAR_REACH of a
candidate point in which no held wire on M1 or M2, and no via down to them,
touches a cell's pins, that window is taken. A group is placed whole and
never moved afterwards.

The cells' own M1 and M2 wiring (the LEF obstructions; a flop has M2 across
most of its width) shorts any held wire on the same layer over it, and a
held wire within OBSTRUCTION_SPACING of it breaks the M2 spacing and
end-of-line rules, which the router does not check against held wiring. In
the first trial sign-off found 16 such markers at 7 flops. In the dense rows
nearly every flop site has such a wire, so a cell may cross up to
OBSTRUCTION_LIMIT held shapes, each at a cost of OBSTRUCTION_COST in the
choice of its site, and the nets of those shapes are routed again with the
tie nets.

In the densest rows no window is clear of held wires over the pins, so
there a window may have up to PIN_LIMIT held shapes over each cell's pins, at
PIN_COST each, and those nets are routed again too. A clock net is never
among them: a new cell goes nowhere that a clock wire touches, since a
re-routed leaf net moves its registers' clock arrivals. In the first trial,
28 re-routed clock nets left shift hold at FF 1.1 ps short. The nets of
KEEP_NETS are treated the same way.

Groups are chosen greedily, each time the one that brings the most design
registers within PLAN_RADIUS of all its members, until every register is
covered. The clock unit gets the first group, on the nearest window outside
its box.
"""

import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_hold  # noqa: E402
import eco_sites  # noqa: E402

# GROUP
MEMBERS = (
    ("dff0", "DFFHQNx1_ASAP7_75t_L"), ("dff1", "DFFHQNx1_ASAP7_75t_L"),
    ("xor2", "XOR2x2_ASAP7_75t_L"), ("aoi22", "AOI22x1_ASAP7_75t_L"), ("oai22", "OAI22x1_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_L"), ("oai21", "OAI21x1_ASAP7_75t_L"), ("buf", "BUFx4_ASAP7_75t_L"),
    ("nand0", "NAND2x1_ASAP7_75t_L"), ("nand1", "NAND2x1_ASAP7_75t_L"),
    ("nor0", "NOR2x1_ASAP7_75t_L"), ("nor1", "NOR2x1_ASAP7_75t_L"),
    ("and3", "AND3x1_ASAP7_75t_L"), ("or3", "OR3x1_ASAP7_75t_L"),
    ("inv0", "INVx2_ASAP7_75t_L"), ("inv1", "INVx2_ASAP7_75t_L"),
    ("tie0", "TIELOx1_ASAP7_75t_L"), ("tie1", "TIELOx1_ASAP7_75t_L"),
)
PREFIX = "spare_"

# SIZES, IN UM
# Registers are covered at PLAN_RADIUS, 2 um inside the 20 um rule. Windows
# are tried nearest first within SEARCH_X and SEARCH_ROWS of each candidate
# point, and candidate points stand every CANDIDATE_STEP.
PLAN_RADIUS = 19.0
WINDOW_ROWS = 6
WINDOW_WIDTH = 10.0
SEARCH_X = 10.0
SEARCH_STEP = 0.216
SEARCH_ROWS = 20
CANDIDATE_STEP = 4.0
MACRO_HALO = 2.0
OBSTRUCTION_LIMIT = 8
OBSTRUCTION_COST = 2.0
OBSTRUCTION_SPACING = 0.054
PIN_LIMIT = 24
PIN_COST = 0.5
CLEAR_REACH = 3.0
CLOCK_WINDOW = 20.0

REGISTER_MASTERS = ("SDFH", "DFFHQN", "DFFASRHQN", "DLL")
LAYERS = ("M1", "M2")


def read_obstructions(paths, masters, units):
    """M1 and M2 obstructions of the given masters, from the cell LEFs."""
    shapes = {master: [] for master in masters}
    for path in paths:
        macro = None
        in_obs = False
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in shapes else None
                    in_obs = False
                elif macro is None:
                    continue
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and len(words) == 1:
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    layer = words[1]
                elif in_obs and words[0] == "RECT" and layer in LAYERS:
                    shapes[macro].append((layer, def_hold.lef_rect(words, units)))
    return shapes


def cell_shapes(technology, obstructions, master, location, orientation):
    """(layers, rect) of a placed cell: its pins against held M1 and M2, its
    obstructions against held metal on their own layer."""
    macro = technology.macros[master]
    shim = type("Shim", (), {})()
    shim.macros = {master: {"size": macro["size"], "origin": macro["origin"],
                            "pins": dict(macro["pins"], OBS=obstructions[master])}}
    rects = []
    for pin, shapes in def_hold.placed_shapes(shim, master, location, orientation).items():
        for layer, rect in shapes:
            if layer not in LAYERS:
                continue
            if pin == "OBS":
                grow = round(OBSTRUCTION_SPACING * technology.units)
                rects.append(((layer,), (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)))
            else:
                rects.append((LAYERS, rect))
    return rects


def main():
    def_path, keep_path, out_path, held_path = sys.argv[1:5]
    keep = set(def_hold.read_net_list(keep_path))
    lines = def_hold.read_lines(def_path)
    technology = def_hold.technology_of(lines)
    units = technology.units
    placed = def_hold.components(lines)
    rows = eco_sites.read_rows(lines)
    masters = sorted({master for _, master in MEMBERS})
    for master in masters:
        if master not in technology.macros:
            raise SystemExit(f"plan: no LEF macro {master}")
    if any(name.split("/")[-1].startswith(PREFIX) for name in placed):
        raise SystemExit(f"plan: {def_path} already holds cells named {PREFIX}*")
    obstructions = read_obstructions(os.environ["CELL_LEFS"].split(), masters, units)
    height = technology.macros[masters[0]]["size"][1]
    step = rows[0][3]
    origin = min(row[1] for row in rows)
    if any((row[1] - origin) % step or row[3] != step for row in rows):
        raise SystemExit("plan: rows on different site grids")
    site_count = (max(row[2] for row in rows) - origin) // step
    lines_y = sorted({row[0] for row in rows})
    row_of = {y: index for index, y in enumerate(lines_y)}
    orientation_of = {}
    for y, _, _, _, orientation in rows:
        if orientation_of.setdefault(y, orientation) != orientation:
            raise SystemExit(f"plan: row at {y} has two orientations")
    width_of = {master: technology.macros[master]["size"][0] // step for master in masters}

    def rows_under(box):
        return [index for index, y in enumerate(lines_y) if y < box[3] and y + height > box[1]]

    def site_span(box):
        return max(0, (box[0] - origin) // step), min(site_count, -(-(box[2] - origin) // step))

    # OCCUPIED SITES
    # Sites outside the rows, under any cell but fill, under a macro's halo
    # and under the clock unit's box are taken.
    occupied = numpy.ones((len(lines_y), site_count + 1), dtype=bool)
    for y, left, right, _, _ in rows:
        occupied[row_of[y], (left - origin) // step:(right - origin) // step] = False
    clock_cells = []
    registers = []
    macro_boxes = []
    for name, (master, location, orientation) in placed.items():
        if master.startswith("FILLER"):
            continue
        if master not in technology.macros:
            raise SystemExit(f"plan: no LEF macro {master}")
        box = eco_sites.box_of(technology, master, location, orientation)
        first, last = site_span(box)
        for index in rows_under(box):
            occupied[index, first:last] = True
        if technology.macros[master]["size"][1] > height:
            macro_boxes.append(box)
        if name.startswith("u_clk/") and not master.startswith("TIE"):
            clock_cells.append(box)
        if master.startswith(REGISTER_MASTERS):
            registers.append(((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
    register_points = numpy.array(registers)
    halo = round(MACRO_HALO * units)
    for box in macro_boxes:
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        first, last = site_span(grown)
        for index in rows_under(grown):
            occupied[index, first:last] = True

    # CLOCK UNIT
    # The floorplan fills the clock unit's rows from the core's south edge
    # within a window centred on the die. Its box spans that window's cells
    # up to the first row without one; tie cells and tree buffers elsewhere
    # are not part of it.
    die_centre = int(next(line for line in lines if line.startswith("DIEAREA")).split()[6]) / 2
    reach = round(CLOCK_WINDOW * units) / 2
    cluster = [box for box in clock_cells if abs((box[0] + box[2]) / 2 - die_centre) <= reach]
    used = {index for box in cluster for index in rows_under(box)}
    top_row = 0
    while top_row in used:
        top_row += 1
    cluster = [box for box in cluster if box[1] < lines_y[top_row]]
    if not cluster:
        raise SystemExit("plan: no clock unit cells in the DEF")
    clock_box = (min(box[0] for box in cluster), min(box[1] for box in cluster),
                 max(box[2] for box in cluster), max(box[3] for box in cluster))
    first, last = site_span(clock_box)
    for index in rows_under(clock_box):
        occupied[index, first:last] = True

    # HELD METAL BY ROW
    # The rails' pins reach 9 nm past the row, so each row takes the held
    # shapes within a small margin of its band.
    margin = 20
    held = [[] for _ in lines_y]
    net_names = []
    for name, span in def_hold.statements(lines, def_hold.section(lines, "NETS")).items():
        header, wiring = def_hold.split_wiring(def_hold.statement_text(lines, span))
        if not wiring:
            continue
        net_names.append(name)
        options = def_hold.header_parts(header)[2]
        clock = name in keep or any(word == "USE" and options[index + 1:index + 2] == ["CLOCK"]
                                    for index, word in enumerate(options))
        for layer, rect in def_hold.wiring_metal(header, wiring, technology):
            if layer not in LAYERS:
                continue
            for index in rows_under((rect[0], rect[1] - margin, rect[2], rect[3] + margin)):
                held[index].append((LAYERS.index(layer),) + tuple(rect) + (len(net_names) - 1, int(clock)))
    held = [numpy.array(rects, dtype=numpy.int64).reshape(-1, 7) for rects in held]

    # SITES CLEAR FOR EACH MASTER
    # ok[master][row, s] is true when the master can stand at site s of the
    # row: its sites are free, no held shape touches its pins and at most
    # OBSTRUCTION_LIMIT touch its obstructions (hits[master][row, s]). A held
    # shape touches a cell shape at x for x in [held left - shape right, held
    # right - shape left], relative to the cell's origin.
    taken_prefix = numpy.concatenate([numpy.zeros((len(lines_y), 1), dtype=numpy.int64),
                                      numpy.cumsum(occupied, axis=1)], axis=1)
    ok = {}
    hits = {}
    pin_hits = {}
    for master in masters:
        width = width_of[master]
        free = taken_prefix[:, width:] - taken_prefix[:, :-width] == 0
        free = numpy.pad(free, ((0, 0), (0, site_count + 1 - free.shape[1])))
        crossed = numpy.zeros(free.shape, dtype=numpy.int16)
        covered_pins = numpy.zeros(free.shape, dtype=numpy.int16)
        for index, y in enumerate(lines_y):
            if not free[index].any() or not len(held[index]):
                continue
            counts = {kind: numpy.zeros(site_count + 2, dtype=numpy.int64) for kind in ("pin", "obs", "clock")}
            for layers, shape in cell_shapes(technology, obstructions, master, (0, y), orientation_of[y]):
                rects = held[index]
                on_layer = numpy.isin(rects[:, 0], [LAYERS.index(layer) for layer in layers])
                selected = rects[on_layer & (rects[:, 2] <= shape[3]) & (shape[1] <= rects[:, 4])]
                if not len(selected):
                    continue
                near = selected[:, 1:5]
                low = numpy.clip(-((origin - near[:, 0] + shape[2]) // step), 0, site_count + 1)
                high = numpy.clip((near[:, 2] - shape[0] - origin) // step + 1, 0, site_count + 1)
                keep = high > low
                kind = "pin" if len(layers) == len(LAYERS) else "obs"
                for counted, mask in ((kind, keep), ("clock", keep & (selected[:, 6] == 1))):
                    numpy.add.at(counts[counted], low[mask], 1)
                    numpy.add.at(counts[counted], high[mask], -1)
            crossed[index] = numpy.cumsum(counts["obs"])[:site_count + 1]
            covered_pins[index] = numpy.cumsum(counts["pin"])[:site_count + 1]
            free[index] &= numpy.cumsum(counts["clock"])[:site_count + 1] == 0
        ok[master] = [free & (covered_pins == 0) & (crossed <= OBSTRUCTION_LIMIT),
                      free & (covered_pins <= PIN_LIMIT) & (crossed <= OBSTRUCTION_LIMIT)]
        hits[master] = crossed
        pin_hits[master] = covered_pins
    print("plan: sites clear for " + ", ".join(f"{master.split('_')[0]} {int(ok[master][0].sum())}" for master in masters))

    # Counts of clear sites over rectangles, to pass over windows that
    # cannot hold the group. Sites taken later only lower the true count.
    need = {}
    for _, master in MEMBERS:
        need[master] = need.get(master, 0) + 1
    area_count = {master: [numpy.pad(clear.astype(numpy.int32).cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))
                           for clear in ok[master]] for master in masters}

    def may_hold(first_site, first_row, last_site, phase):
        for master, count in need.items():
            table = area_count[master][phase]
            top, right = first_row + WINDOW_ROWS, last_site - width_of[master] + 1
            if right <= first_site:
                return False
            total = table[top, right] - table[first_row, right] - table[top, first_site] + table[first_row, first_site]
            if total < count:
                return False
        return True

    # WINDOW PACKING
    # Cells are taken widest first, each on the clear site nearest to the
    # window's centre that the group has not used yet.
    order = sorted(MEMBERS, key=lambda member: -width_of[member[1]])
    obstruction_cost = round(OBSTRUCTION_COST * units)
    pin_cost = round(PIN_COST * units)
    window_sites = round(WINDOW_WIDTH * units) // step

    def pack(first_site, first_row, phase):
        if first_row < 0 or first_row + WINDOW_ROWS > len(lines_y) or first_site < 0:
            return None
        last_site = min(site_count + 1, first_site + window_sites)
        rows_in = range(first_row, first_row + WINDOW_ROWS)
        if lines_y[rows_in[-1]] - lines_y[first_row] != (WINDOW_ROWS - 1) * height:
            return None
        if not may_hold(first_site, first_row, last_site, phase):
            return None
        taken = numpy.zeros((WINDOW_ROWS, last_site - first_site + 1), dtype=bool)
        centre_site = (first_site + last_site) / 2
        centre_row = first_row + (WINDOW_ROWS - 1) / 2
        cells = []
        for kind, master in order:
            width = width_of[master]
            best = None
            for offset, index in enumerate(rows_in):
                clear = ok[master][phase][index, first_site:last_site - width + 1].copy()
                if not clear.any():
                    continue
                used_prefix = numpy.concatenate([[0], numpy.cumsum(taken[offset])])
                clear &= used_prefix[width:width + len(clear)] - used_prefix[:len(clear)] == 0
                sites = numpy.nonzero(clear)[0]
                if not len(sites):
                    continue
                cost = (numpy.abs(first_site + sites + width / 2 - centre_site) * step + abs(index - centre_row) * height
                        + hits[master][index, first_site + sites] * obstruction_cost
                        + pin_hits[master][index, first_site + sites] * pin_cost)
                pick = int(numpy.argmin(cost))
                if best is None or cost[pick] < best[0]:
                    best = (cost[pick], offset, index, int(sites[pick]))
            if best is None:
                return None
            _, offset, index, site = best
            taken[offset, site:site + width] = True
            cells.append((kind, master, origin + (first_site + site) * step, lines_y[index], orientation_of[lines_y[index]],
                          width * step))
        return cells

    stride = max(1, round(SEARCH_STEP * units) // step)
    reach_sites = round(SEARCH_X * units) // step // stride
    offsets = sorted(((dx * stride, dy) for dx in range(-reach_sites, reach_sites + 1)
                      for dy in range(-SEARCH_ROWS, SEARCH_ROWS + 1)),
                     key=lambda offset: (abs(offset[0] * step) + abs(offset[1] * height), offset))

    def search(point, phase, reach=None):
        """The nearest window to point (um), within reach (um) if given, that
        takes the whole group, or None."""
        site = round((point[0] * units - origin) / step) - window_sites // 2
        row = min(range(len(lines_y)), key=lambda index: abs(lines_y[index] - point[1] * units)) - WINDOW_ROWS // 2
        for dx, dy in offsets:
            if reach is not None and abs(dx * step) + abs(dy * height) > reach * units:
                break
            cells = pack(site + dx, row + dy, phase)
            if cells is not None:
                return cells
        return None

    def centres(cells):
        return numpy.array([((x + width / 2) / units, (y + height / 2) / units) for _, _, x, y, _, width in cells])

    def distances(cells):
        distance = numpy.zeros(len(register_points))
        for point in centres(cells):
            distance = numpy.maximum(distance, numpy.abs(register_points - point).sum(axis=1))
        return distance

    def still_free(cells):
        return all(not occupied[row_of[y], (x - origin) // step:(x - origin) // step + round(width / step)].any()
                   for _, _, x, y, _, width in cells)

    def commit(cells):
        for _, master, x, y, _, width in cells:
            first = (x - origin) // step
            occupied[row_of[y], first:first + width_of[master]] = True
            for other in masters:
                for clear in ok[other]:
                    clear[row_of[y], max(0, first - width_of[other] + 1):first + width_of[master]] = False

    # CLOCK UNIT GROUP
    # Searched from points just outside the clock unit's box; the window
    # nearest to the box is taken.
    left, bottom, right, top = (value / units for value in clock_box)
    best = None
    for point in ((left - WINDOW_WIDTH / 2, bottom + 1.0), (right + WINDOW_WIDTH / 2, bottom + 1.0),
                  ((left + right) / 2, top + 1.0)):
        cells = search(point, 0)
        if cells is None:
            continue
        gap = max(max(left - (x + width) / units, x / units - right, 0) + max(bottom - (y + height) / units, y / units - top, 0)
                  for _, _, x, y, _, width in cells)
        if best is None or gap < best[0]:
            best = (gap, cells)
    if best is None:
        raise SystemExit("plan: no window beside the clock unit")
    groups = [best[1]]
    commit(best[1])
    nearest = distances(best[1])

    core_left, core_right = origin / units, (origin + site_count * step) / units
    core_bottom, core_top = lines_y[0] / units, (lines_y[-1] + height) / units

    # GREEDY COVER
    # Each candidate point takes the nearest window clear of held wires over
    # pins within CLEAR_REACH, or else the nearest window at all.
    uncovered = nearest > PLAN_RADIUS
    windows = {}
    tried = 0
    for y in numpy.arange(core_bottom + CANDIDATE_STEP / 2, core_top, CANDIDATE_STEP):
        for x in numpy.arange(core_left + CANDIDATE_STEP / 2, core_right, CANDIDATE_STEP):
            if not (uncovered & (numpy.abs(register_points - (x, y)).sum(axis=1) <= PLAN_RADIUS)).any():
                continue
            tried += 1
            cells = search((x, y), 0, CLEAR_REACH) or search((x, y), 1)
            if cells is not None:
                windows[(float(x), float(y))] = cells
    reach_of = {point: distances(cells) <= PLAN_RADIUS for point, cells in windows.items()}
    gains = {point: int((reach_of[point] & uncovered).sum()) for point in windows}
    while uncovered.any() and gains:
        point = max(gains, key=lambda key: (gains[key], -key[1], -key[0]))
        if gains[point] == 0:
            break
        cells = windows[point]
        if not still_free(cells):
            cells = search(point, 0, CLEAR_REACH) or search(point, 1)
            if cells is None:
                del gains[point]
                continue
            windows[point] = cells
            reach_of[point] = distances(cells) <= PLAN_RADIUS
            gain = int((reach_of[point] & uncovered).sum())
            if gain != gains[point]:
                gains[point] = gain
                continue
        groups.append(cells)
        commit(cells)
        nearest = numpy.minimum(nearest, distances(cells))
        uncovered = nearest > PLAN_RADIUS
        del gains[point]
        for key in gains:
            gains[key] = int((reach_of[key] & uncovered).sum())
    print(f"plan: {tried} candidate points, {len(windows)} with a window, {len(register_points)} registers")
    if uncovered.any():
        worst = int(numpy.argmax(nearest))
        raise SystemExit(f"plan: {int(uncovered.sum())} registers beyond {PLAN_RADIUS} um of any group, "
                         f"worst {nearest[worst]:.1f} um at {register_points[worst].round(2).tolist()}")

    # PLAN
    # Groups are numbered from south-west to north-east, the clock unit's
    # first. The half of a group's spares nearer to tie0 than to tie1 joins
    # tie0, the rest tie1, so that neither tie is left without a load.
    order_of = [0] + sorted(range(1, len(groups)), key=lambda index: (min(cell[3] for cell in groups[index]),
                                                                      min(cell[2] for cell in groups[index])))
    with open(out_path, "w") as out:
        for number, index in enumerate(order_of):
            group = f"{PREFIX}g{number:03d}"
            ties = {kind: (x, y) for kind, _, x, y, _, _ in groups[index] if kind.startswith("tie")}
            spares = [cell for cell in groups[index] if not cell[0].startswith("tie")]

            def pull(cell):
                return sum((1 if name == "tie0" else -1) * (abs(ties[name][0] - cell[2]) + abs(ties[name][1] - cell[3]))
                           for name in ties)
            split = sorted(spares, key=lambda cell: (pull(cell), cell[0]))
            tie_of = {cell[0]: "0" if rank < len(split) // 2 else "1" for rank, cell in enumerate(split)}
            for kind, master, x, y, orientation, _ in sorted(groups[index], key=lambda cell: (cell[3], cell[2])):
                net = "-" if kind.startswith("tie") else f"{group}_lo{tie_of[kind]}"
                out.write(f"{group}_{kind} {master} {x} {y} {orientation} {net}\n")
    # HELD NETS OVER NEW CELLS
    crossed_nets = set()
    crossings = 0
    for group in groups:
        for kind, master, x, y, orientation, _ in group:
            rects = held[row_of[y]]
            for layers, shape in cell_shapes(technology, obstructions, master, (x, y), orientation):
                on_layer = numpy.isin(rects[:, 0], [LAYERS.index(layer) for layer in layers])
                touching = rects[on_layer & (rects[:, 1] <= shape[2]) & (shape[0] <= rects[:, 3])
                                 & (rects[:, 2] <= shape[3]) & (shape[1] <= rects[:, 4])]
                crossings += len(touching)
                crossed_nets.update(net_names[net] for net in touching[:, 5])
    with open(held_path, "w") as out:
        for name in sorted(crossed_nets):
            out.write(name + "\n")
    print(f"plan: {crossings} held shapes of {len(crossed_nets)} nets touch the new cells' pins or cross their obstructions")

    cells = sum(len(group) for group in groups)
    logic = sum(1 for master, _, _ in placed.values() if not master.startswith(("FILLER", "TAPCELL")))
    extents = [(max(x + width for _, _, x, _, _, width in group) - min(x for _, _, x, _, _, _ in group)) / units
               for group in groups]
    print(f"plan: {len(groups)} groups, {cells} cells, {100.0 * cells / logic:.2f}% of {logic} placed cells; "
          f"worst register {nearest.max():.2f} um from a whole group; group width {numpy.mean(extents):.2f} um mean, "
          f"{max(extents):.2f} um widest")
    print(f"plan: clock unit box {[round(value / units, 3) for value in clock_box]} um, its group {best[0]:.2f} um from it")


if __name__ == "__main__":
    main()
