"""Lists the layers on which an ECO's routed nets differ from the start DEF.

    python3 scripts/eco_layers.py START_DEF FINAL_DEF NETS

NETS lists every net that the ECO routed; every other net's wires are held
and compared by scripts/def_hold.py. A shape is a wire segment, a patch or
one layer of a via, in DEF units, so the report counts what a mask of each
layer gains and loses.
"""

import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_hold  # noqa: E402


def net_shapes(lines, names, technology):
    nets = def_hold.statements(lines, def_hold.section(lines, "NETS"))
    shapes = set()
    for name in names:
        if name not in nets:
            continue
        header, wiring = def_hold.split_wiring(def_hold.statement_text(lines, nets[name]))
        for item in def_hold.wiring_items(wiring, def_hold.net_rule(header), technology):
            if item[0] == "wire":
                shapes.add((item[1], item[2]))
                continue
            via, x, y = item[2], item[3], item[4]
            for layer, (left, bottom, right, top) in technology.vias[via]:
                shapes.add((layer, (left + x, bottom + y, right + x, top + y)))
    return shapes


def main():
    start_path, final_path, nets_path = sys.argv[1:4]
    names = def_hold.read_net_list(nets_path)
    start_lines = def_hold.read_lines(start_path)
    final_lines = def_hold.read_lines(final_path)
    technology = def_hold.technology_of(final_lines)
    final_nets = def_hold.statements(final_lines, def_hold.section(final_lines, "NETS"))
    missing = [name for name in names if name not in final_nets]
    if missing:
        sys.exit(f"layers: {len(missing)} routed nets are not in {final_path}, first {missing[:5]}")

    before = net_shapes(start_lines, names, technology)
    after = net_shapes(final_lines, names, technology)
    added = Counter(layer for layer, _ in after - before)
    removed = Counter(layer for layer, _ in before - after)
    order = [name for name in technology.layers if name in added or name in removed]
    print(f"layers: {len(names)} routed nets, {len(before)} shapes before and {len(after)} after")
    for layer in order:
        print(f"layer {layer}: {added[layer]} shapes added, {removed[layer]} removed")
    print("changed layers: " + (" ".join(order) if order else "none"))


if __name__ == "__main__":
    main()
