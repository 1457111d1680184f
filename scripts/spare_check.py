"""Holds the spare cell groups of a final database to their conventions.

    openroad -python -no_splash -exit scripts/spare_check.py ODB SCAN_CHAINS
"""

import os
import re
import sys
import traceback

import odb

REACH = 20.0
SHOWN = 20

SPARES = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "and3": "AND3x1_ASAP7_75t_L",
    "or3": "OR3x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "dff0": "DFFHQNx1_ASAP7_75t_L",
    "dff1": "DFFHQNx1_ASAP7_75t_L",
}
TIES = {"tie0": "lo0", "tie1": "lo1"}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
REGISTERS = ("SDFH", "DFFHQN", "DFFASRHQN", "DLL")
NOT_COUNTED = ("FILLER", "TAPCELL")
SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z0-9]+)")
SPARE_PREFIX = re.compile(r"(^|/)spare_")

RULES = [
    ("distance", "register distance"),
    ("tie", "spare inputs"),
    ("load", "spare outputs"),
    ("foreign", "scan chains and foreign nets"),
    ("group", "groups and names"),
    ("dont_touch", "dont_touch"),
    ("input", "check inputs"),
]

failures = {key: [] for key, _ in RULES}
totals = {}


def fail(rule, message):
    failures[rule].append(message)


def chain_spares(path, spare_names):
    """Fails each row of the stitcher's chain table that names a spare cell."""
    if not os.path.isfile(path):
        fail("input", f"no scan chain table {path}")
        return
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if "chain" not in header or "instance" not in header:
            fail("input", f"{path} has no chain and instance columns")
            return
        rows = 0
        for number, line in enumerate(text, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("input", f"{path} line {number} has {len(fields)} fields, expected {len(header)}")
                return
            rows += 1
            row = dict(zip(header, fields))
            # The table holds Verilog-escaped names.
            name = re.sub(r"\\(.)", r"\1", row["instance"])
            if name in spare_names or SPARE_PREFIX.search(name):
                fail("foreign", f"{name} is on scan chain {row['chain']}")
    if rows == 0:
        fail("input", f"{path} lists no chain")


def main(odb_path, chains_path):
    if not os.path.isfile(odb_path):
        fail("input", f"no database {odb_path}")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail("input", f"{odb_path} holds no block")
        return
    dbu = block.getDbUnitsPerMicron()

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu

    # NAMES AND MASTERS
    groups = {}
    spare_names = set()
    registers = []
    standard_cells = 0
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock() and inst.isPlaced() and not master.startswith(NOT_COUNTED):
            standard_cells += 1
        if not SPARE_PREFIX.search(name):
            if master.startswith(REGISTERS):
                registers.append(inst)
            continue
        spare_names.add(name)
        found = SPARE_NAME.fullmatch(name)
        if not found or found.group(2) not in SPARES and found.group(2) not in TIES:
            fail("group", f"{name} does not follow the spare naming convention")
            continue
        group, kind = found.groups()
        expected = SPARES.get(kind, TIE_MASTER)
        if master != expected:
            fail("group", f"{name} is a {master}, expected {expected}")
            continue
        if not inst.isPlaced():
            fail("group", f"{name} is not placed")
            continue
        groups.setdefault(group, {})[kind] = inst

    if not groups:
        fail("group", "the database holds no spare cells")
    complete = []
    for group, members in sorted(groups.items()):
        missing = [kind for kind in list(SPARES) + list(TIES) if kind not in members]
        if missing:
            fail("group", f"spare_g{group} lacks {', '.join(missing)}")
        else:
            complete.append(group)

    # TIE NETS
    # A tie net is driven by its own group's tie alone and reaches only that
    # group's spare inputs.
    tie_nets = set()
    for group, members in sorted(groups.items()):
        for tie, suffix in TIES.items():
            net_name = f"spare_g{group}_{suffix}"
            if tie not in members:
                continue
            pin = members[tie].findITerm(TIE_PIN)
            net = pin.getNet() if pin else None
            if net is None or net.getName() != net_name:
                driven = net.getName() if net else "no net"
                fail("tie", f"spare_g{group}_{tie} drives {driven}, expected {net_name}")
                continue
            good = True
            for iterm in net.getITerms():
                if iterm == pin:
                    continue
                name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                if iterm.isOutputSignal():
                    fail("tie", f"{net_name} has a second driver {name}")
                    good = False
                elif not iterm.getInst().getName().startswith(f"spare_g{group}_"):
                    fail("foreign", f"{net_name} reaches {name}, outside spare_g{group}")
            for bterm in net.getBTerms():
                fail("foreign", f"{net_name} reaches the block pin {bterm.getName()}")
            if good:
                tie_nets.add(net_name)

    # SPARE PINS
    dont_touch = 0
    spare_count = 0
    for group, members in sorted(groups.items()):
        own_nets = {f"spare_g{group}_{suffix}" for suffix in TIES.values()}
        for kind, inst in sorted(members.items()):
            if kind in TIES:
                continue
            spare_count += 1
            if inst.isDoNotTouch():
                dont_touch += 1
            else:
                fail("dont_touch", f"{inst.getName()} has no dont_touch")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if net is None:
                        continue
                    others = [other for other in net.getITerms() if other != iterm]
                    loads = len(others) + len(net.getBTerms())
                    if loads:
                        first = (f"{others[0].getInst().getName()}/{others[0].getMTerm().getName()}" if others
                                 else net.getBTerms()[0].getName())
                        fail("load", f"{pin} on {net.getName()} reaches {loads} other pins, first {first}")
                elif net is None:
                    fail("tie", f"{pin} is not connected")
                elif net.getName() in own_nets:
                    if net.getName() not in tie_nets:
                        fail("tie", f"{pin} is on {net.getName()}, which its group's tie does not drive alone")
                elif net.getName() in tie_nets:
                    fail("foreign", f"{pin} is on {net.getName()}, a tie net of another group")
                else:
                    fail("foreign", f"{pin} is on {net.getName()}, not a tie net of spare_g{group}")
    tie_count = sum(1 for members in groups.values() for kind in members if kind in TIES)
    ties_held = sum(1 for members in groups.values() for kind, inst in members.items()
                    if kind in TIES and inst.isDoNotTouch())

    # SCAN CHAINS
    chain_spares(chains_path, spare_names)

    # REGISTER DISTANCE
    # The farthest member of a group in Manhattan distance is found from the
    # extremes of x + y and x - y over its members, so each group costs four
    # comparisons per register.
    extremes = {}
    extents = {}
    for group in complete:
        points = [centre(inst) for inst in groups[group].values()]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes[group] = (min(sums), max(sums), min(differences), max(differences))
        extents[group] = max(max(sums) - min(sums), max(differences) - min(differences))
    worst = None
    far = []
    for inst in registers:
        x, y = centre(inst)
        total = x + y
        difference = x - y
        nearest = None
        for group, (sum_low, sum_high, difference_low, difference_high) in extremes.items():
            distance = max(total - sum_low, sum_high - total, difference - difference_low, difference_high - difference)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, group)
        if nearest is None:
            continue
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], inst.getName(), nearest[1])
        if nearest[0] > REACH:
            far.append((nearest[0], inst.getName(), x, y, nearest[1]))
    for distance, name, x, y, group in sorted(far, reverse=True):
        fail("distance", f"register {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um "
             f"from its nearest complete group spare_g{group}")
    if not registers:
        fail("input", "the database holds no register")
    elif far or not extremes:
        count = len(far) if extremes else len(registers)
        totals["distance"] = f"{count} of {len(registers)} registers lie more than {REACH:g} um from a complete spare group"

    # FIGURES
    print(f"spare groups: {len(groups)}, {len(complete)} complete")
    print(f"spares: {spare_count}, ties: {tie_count}")
    if standard_cells:
        print(f"standard cells without fill and tap cells: {standard_cells}, spares {100 * spare_count / standard_cells:.2f}%, "
              f"spares and ties {100 * (spare_count + tie_count) / standard_cells:.2f}%")
    print(f"registers: {len(registers)}")
    if worst:
        print(f"worst register distance: {worst[0]:.2f} um, {worst[1]} to spare_g{worst[2]}")
    else:
        print("worst register distance: none, no complete group")
    if extents:
        largest = max(extents, key=extents.get)
        print(f"group extent: mean {sum(extents.values()) / len(extents):.2f} um, "
              f"largest {extents[largest]:.2f} um (spare_g{largest})")
    print(f"dont_touch: {dont_touch} of {spare_count} spares, {ties_held} of {tie_count} ties")


code = 0
try:
    if len(sys.argv) != 3:
        fail("input", "usage: spare_check.py ODB SCAN_CHAINS")
    else:
        main(sys.argv[1], sys.argv[2])
except Exception:
    traceback.print_exc()
    fail("input", "the check stopped on an error")

# REPORT
total = 0
counts = []
for key, label in RULES:
    messages = failures[key]
    for message in messages[:SHOWN]:
        print(f"FAIL {message}")
    if len(messages) > SHOWN:
        print(f"FAIL {len(messages) - SHOWN} more on {label}")
    if key in totals:
        print(f"FAIL {totals[key]}")
    found = max(len(messages), int(key in totals))
    if found:
        counts.append(f"{label} {found}")
    total += found
if total:
    print(f"spare check: {total} failed ({', '.join(counts)})")
    code = 1
else:
    print("spare check: passed")
sys.stdout.flush()
sys.stderr.flush()
os._exit(code)
