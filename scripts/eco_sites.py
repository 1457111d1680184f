"""Moves an ECO's new cells to free sites where no held wire covers their pins.

    python3 scripts/eco_sites.py PLACED_DEF ROUTED_NETS PREFIX OUT_MOVES

PLACED_DEF is the patched database after the detailed placer, written with
no fill, so that every component but the new ones is an obstacle. ROUTED_NETS
lists the nets that lose their wires anyway (the nets whose pins changed).
PREFIX marks the new cells (eco1_).

The router cannot move a held wire away from a new pin, so every held net
whose M1 or M2 metal covers a new cell's pins is routed again
(scripts/eco_blockers.py, with the same layers and the same test). Each new
cell is therefore tried on the free sites of the rows within RADIUS_X and
RADIUS_ROWS of its place, nearest first. It takes the nearest site where its
pins add no such net, or else the site that adds the fewest; a net that
another new cell already adds costs nothing. Cells are taken widest first.

OUT_MOVES gets one line for each moved cell: name, x, y and orientation in
DEF units. The script prints how many held nets the new cells' pins covered
before and after.
"""

import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_hold  # noqa: E402

LAYERS = ("M1", "M2")
RADIUS_X = 6000
RADIUS_ROWS = 8


def read_rows(lines):
    rows = []
    for line in lines:
        if line.startswith("ROW "):
            words = line.split()
            x, y, orientation = int(words[3]), int(words[4]), words[5]
            count, step = int(words[7]), int(words[11])
            rows.append((y, x, x + count * step, step, orientation))
        elif line.startswith("COMPONENTS"):
            break
    if not rows:
        raise SystemExit("sites: the DEF has no rows")
    return rows


def box_of(technology, master, location, orientation):
    width, height = technology.macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


class Rows:
    """Occupied spans of each row line."""

    def __init__(self, rows, height):
        self.height = height
        self.segments = {}
        for y, left, right, step, orientation in rows:
            self.segments.setdefault(y, []).append((left, right, step, orientation))
        self.lines = sorted(self.segments)
        self.spans = {y: [] for y in self.lines}

    def lines_under(self, box):
        first = bisect.bisect_left(self.lines, box[1] - self.height + 1)
        for y in self.lines[first:]:
            if y >= box[3]:
                break
            if y + self.height > box[1]:
                yield y

    def occupy(self, box):
        for y in self.lines_under(box):
            bisect.insort(self.spans[y], (box[0], box[2]))

    def release(self, box):
        for y in self.lines_under(box):
            self.spans[y].remove((box[0], box[2]))

    def free(self, y, left, right):
        spans = self.spans[y]
        index = bisect.bisect_left(spans, (right,))
        for start, end in spans[max(0, index - 8):index]:
            if end > left and start < right:
                return False
        return True

    def segment(self, y, left, right):
        for seg_left, seg_right, step, orientation in self.segments.get(y, ()):
            if seg_left <= left and right <= seg_right and (left - seg_left) % step == 0:
                return orientation
        return None


def main():
    def_path, nets_path, prefix, out_path = sys.argv[1:5]
    lines = def_hold.read_lines(def_path)
    technology = def_hold.technology_of(lines)
    routed = set(def_hold.read_net_list(nets_path))
    placed = def_hold.components(lines)

    def is_new(name):
        local = name.split("/")[-1]
        return local.startswith(prefix) and "FILLER" not in local

    new_cells = [name for name in placed if is_new(name)]
    if not new_cells:
        raise SystemExit(f"sites: no cell named {prefix}* in {def_path}")
    rows = read_rows(lines)
    heights = {technology.macros[placed[name][0]]["size"][1] for name in new_cells}
    if len(heights) != 1:
        raise SystemExit(f"sites: new cells of several heights {sorted(heights)}")
    height = heights.pop()
    step = rows[0][3]
    occupancy = Rows(rows, height)
    for name, (master, location, orientation) in placed.items():
        occupancy.occupy(box_of(technology, master, location, orientation))

    # HELD METAL
    bucket = def_hold.BUCKET
    grid = {}
    held = 0
    for name, span in def_hold.statements(lines, def_hold.section(lines, "NETS")).items():
        text = def_hold.statement_text(lines, span)
        header, wiring = def_hold.split_wiring(text)
        if name in routed or not wiring:
            continue
        _, connections, _ = def_hold.header_parts(header)
        if any(is_new(instance) for instance, _ in connections):
            continue
        held += 1
        shapes = def_hold.wiring_metal(header, wiring, technology)
        for layer, rect in shapes:
            if layer not in LAYERS:
                continue
            for x in range(rect[0] // bucket, rect[2] // bucket + 1):
                for y in range(rect[1] // bucket, rect[3] // bucket + 1):
                    grid.setdefault((x, y), []).append((rect, name))

    def covering(master, location, orientation):
        nets = set()
        for shapes in def_hold.placed_shapes(technology, master, location, orientation).values():
            for layer, pin in shapes:
                if layer not in LAYERS:
                    continue
                for x in range(pin[0] // bucket, pin[2] // bucket + 1):
                    for y in range(pin[1] // bucket, pin[3] // bucket + 1):
                        for rect, name in grid.get((x, y), ()):
                            if def_hold.touches(rect, pin):
                                nets.add(name)
        return nets

    before = set()
    for name in new_cells:
        before |= covering(*placed[name])

    # OFFSETS, NEAREST FIRST
    offsets = sorted(((dx, dy) for dx in range(-RADIUS_X // step, RADIUS_X // step + 1)
                      for dy in range(-RADIUS_ROWS, RADIUS_ROWS + 1)),
                     key=lambda offset: (abs(offset[0] * step) + abs(offset[1] * height), offset))

    taken = set()
    moves = []
    order = sorted(new_cells, key=lambda name: (-technology.macros[placed[name][0]]["size"][0], name))
    for name in order:
        master, location, orientation = placed[name]
        box = box_of(technology, master, location, orientation)
        width = box[2] - box[0]
        occupancy.release(box)
        best = None
        for dx, dy in offsets:
            x = location[0] + dx * step
            y = location[1] + dy * height
            if y not in occupancy.spans:
                continue
            row_orientation = occupancy.segment(y, x, x + width)
            if row_orientation is None or not occupancy.free(y, x, x + width):
                continue
            added = covering(master, (x, y), row_orientation) - taken
            if best is None or len(added) < len(best[0]):
                best = (added, x, y, row_orientation)
                if not added:
                    break
        if best is None:
            raise SystemExit(f"sites: {name} has no free site, not even its own")
        added, x, y, row_orientation = best
        occupancy.occupy((x, y, x + width, y + height))
        taken |= added
        if (x, y) != tuple(location) or row_orientation != orientation:
            moves.append((name, x, y, row_orientation))

    with open(out_path, "w") as out:
        for name, x, y, row_orientation in moves:
            out.write(f"{name} {x} {y} {row_orientation}\n")
    print(f"sites: {len(new_cells)} new cells, {held} held nets with wires; held nets over new pins "
          f"{len(before)} before, {len(taken)} after; {len(moves)} cells moved")


if __name__ == "__main__":
    main()
