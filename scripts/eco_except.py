"""Prints the except list of [frozen] in signoff/bsr_eco1.toml.

    python3 scripts/eco_except.py build/eco1/removed.txt

The list holds the changed registers and the start cells that the ECO
removes, as flow/eco1_patch.tcl lists them, in the sign-off's spelling
(unit.cell). Each group has a comment that gives its reason.
"""

import collections
import sys

REGISTERS = [
    ("u_ingress0.ovf_count*", "OVF0 clears on a write"),
    ("u_ingress1.ovf_count*", "OVF1 clears on a write"),
    ("u_ctx.refused_count*", "REFUSE_COUNT clears on a write"),
    ("u_cfg.axi_bresp[1]", "a counter write in core reset answers SLVERR"),
]

UNITS = {
    "u_ingress0": "the old next-state gates of OVF0",
    "u_ingress1": "the old next-state gates of OVF1",
    "u_ctx": "the old next-state gates of REFUSE_COUNT",
    "u_cfg": "the old next-state gates of the write response's SLVERR bit",
}

removed = collections.defaultdict(list)
with open(sys.argv[1]) as names:
    for line in names:
        name = line.strip().replace("\\", "")
        if not name:
            continue
        unit, _, cell = name.partition("/")
        if unit not in UNITS:
            sys.exit(f"removed cell {name} lies outside the changed units")
        removed[unit].append(f"{unit}.{cell}")

print("  # changed registers")
for pattern, reason in REGISTERS:
    print(f'  "{pattern}",  # {reason}')
for unit, reason in UNITS.items():
    if removed[unit]:
        print(f"  # removed: {reason}, no longer read")
        cells = sorted(removed[unit])
        for start in range(0, len(cells), 4):
            print("  " + " ".join(f'"{cell}",' for cell in cells[start:start + 4]))
