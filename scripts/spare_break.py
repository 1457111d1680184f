"""Writes a broken copy of a database for the spare check to fail on.

    openroad -python -no_splash -exit scripts/spare_break.py ODB OUT_ODB
    openroad -python -no_splash -exit scripts/spare_break.py ODB OUT_ODB --unplanned PLAN
    openroad -python -no_splash -exit scripts/spare_break.py ODB OUT_ODB --empty-tie
"""

import os
import re
import sys

import odb

SPARE_NAME = re.compile(r"spare_g(\d{3})_[a-z0-9]+")
TIE_NET = re.compile(r"spare_g\d{3}_lo[01]")
REGISTERS = ("SDFH", "DFFHQN", "DFFASRHQN")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def move(iterm, net):
    # The database refuses to reconnect a dont_touch cell's pins, so the flag
    # is cleared for the move and set again after it.
    inst = iterm.getInst()
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    inst.setDoNotTouch(held)


def remove_west(block):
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
    return (f"{len(removed)} of {len(groups)} groups west of {west_edge / block.getDbUnitsPerMicron():.2f} um removed, "
            f"{cells} cells and {emptied} nets")


def connect_unplanned(block, plan_path):
    if not os.path.isfile(plan_path):
        sys.exit(f"spare break: no ECO plan {plan_path}")
    planned = set()
    with open(plan_path) as text:
        for line in text:
            fields = line.split("#", 1)[0].split()
            if len(fields) > 1 and fields[0] == "spare":
                planned.add(fields[1])

    # SPARE AND REGISTER
    # The first unused NAND2 by name, and the nearest register, whose output
    # net feeds the spare's A while the spare's Y joins the register's D net.
    candidates = sorted(inst.getName() for inst in block.getInsts()
                        if SPARE_NAME.fullmatch(inst.getName()) and inst.getName().endswith("_nand0")
                        and inst.getName() not in planned)
    if not candidates:
        sys.exit("spare break: every NAND2 spare is in the plan")
    spare = block.findInst(candidates[0])
    x, y = centre(spare)
    nearest = None
    for inst in block.getInsts():
        if SPARE_NAME.fullmatch(inst.getName()) or not inst.getMaster().getName().startswith(REGISTERS):
            continue
        data = inst.findITerm("D")
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if data is None or data.getNet() is None or not outputs:
            continue
        register_x, register_y = centre(inst)
        distance = abs(register_x - x) + abs(register_y - y)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, inst, data.getNet(), outputs[0].getNet())
    if nearest is None:
        sys.exit("spare break: no register with a connected D and output")
    _, register, data_net, output_net = nearest

    move(spare.findITerm("A"), output_net)
    move(spare.findITerm("Y"), data_net)
    return (f"{spare.getName()}/A moved to {output_net.getName()} and {spare.getName()}/Y joined to "
            f"{data_net.getName()}, the D net of {register.getName()}")


def empty_tie(block):
    loads = {}
    for net in block.getNets():
        if TIE_NET.fullmatch(net.getName()):
            loads[net.getName()] = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    loads = {name: pins for name, pins in loads.items() if pins}
    if not loads:
        sys.exit("spare break: no tie net with a load")
    name = min(sorted(loads), key=lambda key: len(loads[key]))

    # Each load goes to a net of its own, as a used spare's input would.
    for iterm in loads[name]:
        pin = f"{iterm.getInst().getName()}_{iterm.getMTerm().getName()}"
        move(iterm, odb.dbNet_create(block, f"break_{pin}"))
    return f"{len(loads[name])} loads moved off {name}"


arguments = sys.argv[1:]
if len(arguments) == 2:
    mode = "west"
elif len(arguments) == 4 and arguments[2] == "--unplanned":
    mode = "unplanned"
elif len(arguments) == 3 and arguments[2] == "--empty-tie":
    mode = "tie"
else:
    sys.exit("usage: spare_break.py ODB OUT_ODB [--unplanned PLAN | --empty-tie]")
source, target = arguments[:2]
if not os.path.isfile(source):
    sys.exit(f"spare break: no database {source}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if mode == "west":
    done = remove_west(block)
elif mode == "unplanned":
    done = connect_unplanned(block, arguments[3])
else:
    done = empty_tie(block)

odb.write_db(db, target)
print(f"spare break: {done}, written to {target}")
