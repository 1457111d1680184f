"""Writes a copy of a database without the spare groups of the west third of the core.

    openroad -python -no_splash -exit scripts/spare_break.py ODB OUT_ODB
"""

import os
import re
import sys

import odb

SPARE_NAME = re.compile(r"spare_g(\d{3})_[a-z0-9]+")

source, target = sys.argv[1:3]
if not os.path.isfile(source):
    sys.exit(f"spare break: no database {source}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()
west_edge = core.xMin() + (core.xMax() - core.xMin()) / 3

# GROUPS
groups = {}
for inst in block.getInsts():
    found = SPARE_NAME.fullmatch(inst.getName())
    if found:
        groups.setdefault(found.group(1), []).append(inst)

removed = []
for group, members in sorted(groups.items()):
    centres = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in members]
    if sum(centres) / len(centres) < west_edge:
        removed.append(group)
if not removed:
    sys.exit(f"spare break: no spare group of the {len(groups)} lies in the west third")

# REMOVAL
# The ECO leaves every spare dont_touch, and the database refuses to
# disconnect the pins of such a cell, so the flag is cleared first.
cells = 0
nets = {}
for group in removed:
    for inst in groups[group]:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                nets[net.getName()] = net
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
        cells += 1
emptied = 0
for net in nets.values():
    if not net.getITerms() and not net.getBTerms():
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)
        emptied += 1

odb.write_db(db, target)
print(f"spare break: {len(removed)} of {len(groups)} groups west of {west_edge / block.getDbUnitsPerMicron():.2f} um removed, "
      f"{cells} cells and {emptied} nets, written to {target}")
