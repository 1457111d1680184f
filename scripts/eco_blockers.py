"""Adds to an ECO's route list the held nets whose wires cover a new cell.

    python3 scripts/eco_blockers.py PATCHED_DEF NETS PREFIX OUT_NETS
    python3 scripts/eco_blockers.py --drc DRC_REPORT OUT_NETS

A new cell is placed on sites that held only fill, and a held wire on M1 or
M2, or a via down to them, may pass over its pins. The router cannot move
held wiring, so such a pin has no access and the route ends in shorts. Every
held net with metal over a new cell's pins is
routed again with the changed nets. PREFIX marks the new cells (eco1_);
their fill is not a new cell.

With --drc, the held nets that the router's violation report names are
added to OUT_NETS, for another route. It fails when the report names none,
since another route could then end the same way.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_hold  # noqa: E402

LAYERS = ("M1", "M2")
MARGIN = 0


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def add_from_report(report_path, out_path):
    names = def_hold.read_net_list(out_path)
    route = set(names)
    added = []
    with open(report_path) as report:
        for line in report:
            if not line.strip().startswith("srcs:"):
                continue
            for word in line.split()[1:]:
                if not word.startswith("net:"):
                    continue
                name = word[4:]
                if name not in route and name not in ("VDD", "VSS"):
                    route.add(name)
                    added.append(name)
    if not added:
        sys.exit(f"blockers: {report_path} names no held net")
    with open(out_path, "w") as out:
        for name in names + added:
            out.write(name + "\n")
    print(f"blockers: {len(added)} held nets from the violation report routed again, {len(names) + len(added)} nets to route")


def main():
    if sys.argv[1] == "--drc":
        add_from_report(sys.argv[2], sys.argv[3])
        return
    def_path, nets_path, prefix, out_path = sys.argv[1:5]
    lines = def_hold.read_lines(def_path)
    technology = def_hold.technology_of(lines)
    names = def_hold.read_net_list(nets_path)
    route = set(names)

    # PIN SHAPES OF THE NEW CELLS
    pins = []
    for name, (master, location, orientation) in def_hold.components(lines).items():
        local = name.split("/")[-1]
        if not local.startswith(prefix) or "FILLER" in local:
            continue
        for shapes in def_hold.placed_shapes(technology, master, location, orientation).values():
            pins.extend(grow(rect, MARGIN) for layer, rect in shapes if layer in LAYERS)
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
        shapes = []
        for item in def_hold.wiring_items(wiring, def_hold.net_rule(header), technology):
            if item[0] == "wire":
                shapes.append((item[1], item[2]))
            else:
                shapes.extend(def_hold.via_metal(technology, item[2], item[3], item[4]))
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
