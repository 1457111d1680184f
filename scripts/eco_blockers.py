"""Adds to an ECO's route list the held nets whose wires cover a new cell.

    python3 scripts/eco_blockers.py PATCHED_DEF NETS PREFIX OUT_NETS
    python3 scripts/eco_blockers.py --drc DRC_REPORT OUT_NETS

A new cell is placed on sites that held only fill, and a held wire on M1 or
M2, or a via down to them, may pass over its pins. The router cannot move
held wiring, so such a pin has no access and the route ends in shorts. Every
held net with metal over a new cell's pins is
routed again with the changed nets. PREFIX marks the new cells (eco1_);
their fill is not a new cell.

    python3 scripts/eco_blockers.py --drc DRC_REPORT CURRENT_DEF ROUND_NETS ALL_NETS

With --drc, after a route that left violations, ROUND_NETS gets the nets to
route in the next round: every net that the router's violation report names,
and every net with metal on the violation's layer or the routing layers next
to it (a cut layer's two) within NEIGHBOUR_MARGIN of the violation's box in CURRENT_DEF (the DEF
with the last round spliced in). Routed and held nets alike are taken, so that
the router has room to mend the spot, and every other wire stays as it is.
The held nets among them are added to ALL_NETS, the list of every net that
the ECO routes. It fails when the report holds no violation box.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_hold  # noqa: E402

LAYERS = ("M1", "M2")
MARGIN = 0


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


NEIGHBOUR_MARGIN = 0.15
ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


def read_violations(report_path, units):
    """Named nets, and (layer, box) of each violation, in DEF units."""
    named = []
    boxes = []
    with open(report_path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["srcs:"]:
                named.extend(word[4:] for word in words[1:] if word.startswith("net:"))
            elif words[:2] == ["bbox", "="]:
                numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()[2:6]]
                layer = words[-1]
                boxes.append((layer, tuple(round(value * units) for value in numbers)))
    return named, boxes


def add_from_report(report_path, current_def, round_path, all_path):
    lines = def_hold.read_lines(current_def)
    technology = def_hold.technology_of(lines)
    named, boxes = read_violations(report_path, technology.units)
    if not boxes:
        sys.exit(f"blockers: {report_path} holds no violation box")
    margin = round(NEIGHBOUR_MARGIN * technology.units)
    areas = []
    for layer, box in boxes:
        if layer in ROUTING:
            index = ROUTING.index(layer)
            near = set(ROUTING[max(0, index - 1):index + 2])
        elif layer[:1] == "V" and f"M{layer[1:]}" in ROUTING[:-1]:
            index = ROUTING.index(f"M{layer[1:]}")
            near = set(ROUTING[index:index + 2])
        else:
            sys.exit(f"blockers: violation on {layer}, neither a routing nor a cut layer between two")
        areas.append((near, grow(box, margin)))

    chosen = {name for name in named if name not in ("VDD", "VSS")}
    for name, span in def_hold.statements(lines, def_hold.section(lines, "NETS")).items():
        if name in chosen:
            continue
        header, wiring = def_hold.split_wiring(def_hold.statement_text(lines, span))
        if not wiring:
            continue
        if any(layer in near and def_hold.touches(rect, area)
               for layer, rect in def_hold.wiring_metal(header, wiring, technology) for near, area in areas):
            chosen.add(name)

    everything = def_hold.read_net_list(all_path)
    known = set(everything)
    added = sorted(chosen - known)
    with open(round_path, "w") as out:
        for name in sorted(chosen):
            out.write(name + "\n")
    with open(all_path, "w") as out:
        for name in everything + added:
            out.write(name + "\n")
    print(f"blockers: {len(boxes)} violations; {len(chosen)} nets named or within {NEIGHBOUR_MARGIN} um "
          f"routed again, {len(added)} of them held until now; {len(everything) + len(added)} nets routed in all")


def main():
    if sys.argv[1] == "--drc":
        add_from_report(*sys.argv[2:6])
        return
    def_path, nets_path, prefix, out_path = sys.argv[1:5]
    lines = def_hold.read_lines(def_path)
    technology = def_hold.technology_of(lines)
    names = def_hold.read_net_list(nets_path)
    route = set(names)

    # PIN SHAPES OF THE NEW CELLS
    # A PREFIX of @FILE names the cells instead, one per line, each with all
    # its pins or with the one pin given after its name.
    listed = None
    if prefix.startswith("@"):
        listed = {}
        for line in def_hold.read_net_list(prefix[1:]):
            name, *pin = line.split()
            listed.setdefault(name, set()).update(pin or ["*"])
    pins = []
    for name, (master, location, orientation) in def_hold.components(lines).items():
        local = name.split("/")[-1]
        if listed is not None:
            if name not in listed:
                continue
        elif not local.startswith(prefix) or "FILLER" in local:
            continue
        for pin, shapes in def_hold.placed_shapes(technology, master, location, orientation).items():
            if listed is not None and "*" not in listed[name] and pin not in listed[name]:
                continue
            pins.extend(grow(rect, MARGIN) for layer, rect in shapes if layer in LAYERS)
    if listed is not None:
        missing = set(listed) - set(def_hold.components(lines))
        if missing:
            sys.exit(f"blockers: {len(missing)} listed cells are not in {def_path}, first {sorted(missing)[:5]}")
    bucket = def_hold.BUCKET
    grid = {}
    for rect in pins:
        for x in range(rect[0] // bucket, rect[2] // bucket + 1):
            for y in range(rect[1] // bucket, rect[3] // bucket + 1):
                grid.setdefault((x, y), []).append(rect)

    # HELD NETS OVER THEM
    blockers = []
    for name, span in def_hold.statements(lines, def_hold.section(lines, "NETS")).items():
        if name in route:
            continue
        header, wiring = def_hold.split_wiring(def_hold.statement_text(lines, span))
        if not wiring:
            continue
        shapes = def_hold.wiring_metal(header, wiring, technology)
        hit = False
        for layer, rect in shapes:
            if layer not in LAYERS:
                continue
            for x in range(rect[0] // bucket, rect[2] // bucket + 1):
                for y in range(rect[1] // bucket, rect[3] // bucket + 1):
                    if any(def_hold.touches(rect, pin) for pin in grid.get((x, y), ())):
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            blockers.append(name)

    with open(out_path, "w") as out:
        for name in names + blockers:
            out.write(name + "\n")
    print(f"blockers: {len(pins)} pin shapes of new cells, {len(blockers)} held nets over them "
          f"routed again, {len(names) + len(blockers)} nets to route")


if __name__ == "__main__":
    main()
