"""Holds the spare cell groups of a final database to their conventions.

    openroad -python -no_splash -exit scripts/spare_check.py ODB SCAN_CHAINS [--plan PLAN]

With a plan, the spares that it names are held to its connections instead.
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
# Each of these inverts a signal wired to all of its inputs.
INVERTING = ("INVx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L",
             "OAI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L")
FLOP = "DFFHQNx1_ASAP7_75t_L"
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
REGISTERS = ("SDFH", "DFFHQN", "DFFASRHQN", "DLL")
NOT_COUNTED = ("FILLER", "TAPCELL")
SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z0-9]+)")
SPARE_PREFIX = re.compile(r"(^|/)spare_")
TIE_NET = re.compile(r"spare_g\d{3}_lo[01]")

RULES = [
    ("distance", "register distance"),
    ("tie", "spare inputs"),
    ("tie_load", "tie net loads"),
    ("load", "spare outputs"),
    ("used", "used spares"),
    ("unplanned", "spares outside the plan"),
    ("foreign", "scan chains and foreign nets"),
    ("group", "groups and names"),
    ("dont_touch", "dont_touch"),
    ("plan", "ECO plan"),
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


def read_plan(path):
    """Reads the plan's spare, register and held lines, failing each line that breaks the format."""
    spares = {}
    counts = {"register": 0, "held": 0}
    if not os.path.isfile(path):
        fail("input", f"no ECO plan {path}")
        return spares, counts
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path} line {number}"
            keyword = fields[0]
            if keyword not in ("spare", "register", "held"):
                fail("plan", f"{where}: unknown keyword {keyword}")
                continue
            # Held nets are routed again with the changed nets and concern
            # only the ECO's route.
            if keyword == "held":
                if len(fields) != 2 or "=" in fields[1]:
                    fail("plan", f"{where}: a held line needs a net name alone")
                else:
                    counts["held"] += 1
                continue
            pairs = fields[3:] if keyword == "spare" else fields[2:]
            if keyword == "spare" and len(fields) < 4:
                fail("plan", f"{where}: a spare line needs an instance, a master and at least one PIN=NET")
                continue
            if keyword == "register" and len(fields) != 3:
                fail("plan", f"{where}: a register line needs an instance and one PIN=NET")
                continue
            pins = {}
            good = True
            for pair in pairs:
                pin, equals, net = pair.partition("=")
                if not pin or not equals or not net or "=" in net:
                    fail("plan", f"{where}: {pair} is not PIN=NET")
                    good = False
                elif pin in pins:
                    fail("plan", f"{where}: pin {pin} is listed twice")
                    good = False
                else:
                    pins[pin] = net
            if not good:
                continue
            if keyword == "register":
                counts["register"] += 1
                continue
            name, master = fields[1], fields[2]
            if name in spares:
                fail("plan", f"{where}: {name} is already planned on line {spares[name]['line']}")
                continue
            spares[name] = {"line": number, "where": where, "master": master, "pins": pins}
    if not spares:
        fail("plan", f"{path} names no spare")
    return spares, counts


def check_plan(block, plan):
    """Holds each planned spare to an existing spare of the same master with the named pins.

    Returns the plan entries that pass.
    """
    valid = {}
    drivers = {}
    for name, entry in plan.items():
        where = entry["where"]
        inst = block.findInst(name)
        if inst is None:
            fail("plan", f"{where}: no instance {name} in the database")
            continue
        found = SPARE_NAME.fullmatch(name)
        if not found or found.group(2) not in SPARES:
            fail("plan", f"{where}: {name} is not a spare")
            continue
        master = inst.getMaster()
        if entry["master"] != master.getName():
            fail("plan", f"{where}: {name} is a {master.getName()}, the plan says {entry['master']}")
            continue
        good = True
        for pin, net in entry["pins"].items():
            mterm = master.findMTerm(pin)
            if mterm is None or mterm.getSigType() in ("POWER", "GROUND"):
                fail("plan", f"{where}: {master.getName()} has no signal pin {pin}")
                good = False
                continue
            if TIE_NET.fullmatch(net):
                fail("plan", f"{where}: {name}/{pin} is planned on the tie net {net}")
                good = False
                continue
            if mterm.getIoType() == "OUTPUT":
                if net in drivers:
                    fail("plan", f"{where}: {net} is planned to be driven by {drivers[net]} and {name}/{pin}")
                    good = False
                drivers[net] = f"{name}/{pin}"
        if good:
            valid[name] = entry
    return valid


def check_used_pin(iterm, pin, planned):
    """Holds a listed pin of a used spare to its planned net."""
    net = iterm.getNet()
    if net is None:
        fail("used", f"{pin} is not connected, planned on {planned}")
        return
    if net.getName() != planned:
        fail("used", f"{pin} is on {net.getName()}, planned on {planned}")
        return
    driving = [other for other in net.getITerms() if other != iterm and other.isOutputSignal()]
    driving_pins = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if iterm.isOutputSignal():
        if driving or driving_pins:
            first = (f"{driving[0].getInst().getName()}/{driving[0].getMTerm().getName()}" if driving
                     else driving_pins[0].getName())
            fail("used", f"{pin} on {planned} has a second driver {first}")
    elif not driving and not driving_pins:
        fail("used", f"{pin} is on {planned}, which has no driver")


def main(odb_path, chains_path, plan_path):
    plan = None
    plan_counts = {}
    if plan_path is not None:
        plan, plan_counts = read_plan(plan_path)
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

    # PLAN AGAINST THE DATABASE
    # A plan line that fails is not applied, so its spare is held to the
    # unused spares' rules as well.
    used = {}
    used_kinds = {}
    if plan is not None:
        used = check_plan(block, plan)
        for name in used:
            group, kind = SPARE_NAME.fullmatch(name).groups()
            used_kinds.setdefault(group, set()).add(kind)

    # TIE NETS
    # A tie net is driven by its own group's tie alone and reaches only that
    # group's spare inputs.
    tie_nets = set()
    tie_loads = {}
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
            loads = 0
            for iterm in net.getITerms():
                if iterm == pin:
                    continue
                loads += 1
                name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                if iterm.isOutputSignal():
                    fail("tie", f"{net_name} has a second driver {name}")
                    good = False
                elif not iterm.getInst().getName().startswith(f"spare_g{group}_"):
                    fail("foreign", f"{net_name} reaches {name}, outside spare_g{group}")
            for bterm in net.getBTerms():
                fail("foreign", f"{net_name} reaches the block pin {bterm.getName()}")
            # A tie net left with its driver alone stopped release 1.2's first
            # routing trial at the splice, so one input must stay on it.
            if plan is not None:
                tie_loads[net_name] = loads
                if loads == 0:
                    fail("tie_load", f"{net_name} has no load left, only its driver spare_g{group}_{tie}")
            if good:
                tie_nets.add(net_name)

    # SPARE PINS
    # A used spare's listed pins are held to the plan and its other pins to
    # the unused spares' rules.
    dont_touch = 0
    spare_count = 0
    used_held = 0
    for group, members in sorted(groups.items()):
        own_nets = {f"spare_g{group}_{suffix}" for suffix in TIES.values()}
        for kind, inst in sorted(members.items()):
            if kind in TIES:
                continue
            spare_count += 1
            name = inst.getName()
            planned = used.get(name)
            if planned is not None:
                if inst.isDoNotTouch():
                    used_held += 1
                    fail("used", f"{name} is used and still has dont_touch")
            elif inst.isDoNotTouch():
                dont_touch += 1
            else:
                fail("dont_touch", f"{name} has no dont_touch")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = f"{name}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if planned is not None and iterm.getMTerm().getName() in planned["pins"]:
                    check_used_pin(iterm, pin, planned["pins"][iterm.getMTerm().getName()])
                    continue
                if iterm.isOutputSignal():
                    if net is None:
                        continue
                    others = [other for other in net.getITerms() if other != iterm]
                    loads = len(others) + len(net.getBTerms())
                    if loads:
                        first = (f"{others[0].getInst().getName()}/{others[0].getMTerm().getName()}" if others
                                 else net.getBTerms()[0].getName())
                        reached = f"{pin} on {net.getName()} reaches {loads} other pins, first {first}"
                        if planned is not None:
                            fail("used", f"{reached}, but the plan lists no net for the pin")
                        elif plan is not None:
                            fail("unplanned", f"{reached}, but the plan does not use {name}")
                        else:
                            fail("load", reached)
                elif net is None:
                    fail("tie", f"{pin} is not connected")
                elif net.getName() in own_nets:
                    if net.getName() not in tie_nets:
                        fail("tie", f"{pin} is on {net.getName()}, which its group's tie does not drive alone")
                elif net.getName() in tie_nets:
                    fail("foreign", f"{pin} is on {net.getName()}, a tie net of another group")
                elif planned is not None:
                    fail("used", f"{pin} is on {net.getName()}, but the plan lists no net for the pin, "
                         f"so it must stay on a tie net of spare_g{group}")
                elif plan is not None:
                    fail("unplanned", f"{pin} is on {net.getName()}, but the plan does not use {name}")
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
    extents = {}
    for group in complete:
        points = [centre(inst) for inst in groups[group].values()]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extents[group] = max(max(sums) - min(sums), max(differences) - min(differences))

    def reach(chosen):
        extremes = {}
        for group in chosen:
            points = [centre(inst) for inst in groups[group].values()]
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            extremes[group] = (min(sums), max(sums), min(differences), max(differences))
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
        return bool(extremes), worst, sorted(far, reverse=True)

    if plan is None:
        reached, worst, far = reach(complete)
        for distance, name, x, y, group in far:
            fail("distance", f"register {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um "
                 f"from its nearest complete group spare_g{group}")
        if not registers:
            fail("input", "the database holds no register")
        elif far or not reached:
            count = len(far) if reached else len(registers)
            totals["distance"] = f"{count} of {len(registers)} registers lie more than {REACH:g} um from a complete spare group"
    else:
        # Once spares are used, a register may lose its complete group, and
        # since a group holds one cell of most masters, usually also its last
        # cell of some master. Both are reported. The register must still
        # reach a group with an unused inverting gate and an unused flop, so
        # that a later fix can invert or register a signal near it.
        def unused(group):
            return {SPARES[kind] for kind in SPARES if kind not in used_kinds.get(group, ())}

        untouched = [group for group in complete if group not in used_kinds]
        stocked = [group for group in complete if unused(group) == set(SPARES.values())]
        serving = [group for group in complete if unused(group) & set(INVERTING) and FLOP in unused(group)]
        reached, worst, lost = reach(untouched)
        if not reached:
            lost = [(None, inst.getName(), *centre(inst), None) for inst in registers]
        stocked_reached, stocked_worst, short = reach(stocked)
        short_count = len(short) if stocked_reached else len(registers)
        serving_reached, serving_worst, far = reach(serving)
        for distance, name, x, y, group in far:
            fail("distance", f"register {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um "
                 f"from its nearest group with an unused inverting gate and flop, spare_g{group}")
        if not registers:
            fail("input", "the database holds no register")
        elif far or not serving_reached:
            count = len(far) if serving_reached else len(registers)
            totals["distance"] = (f"{count} of {len(registers)} registers lie more than {REACH:g} um "
                                  f"from a group with an unused inverting gate and flop")
        print(f"registers without a complete group within {REACH:g} um, and their nearest complete group:")
        for distance, name, x, y, group in lost:
            nearest = f"{distance:.2f} um from spare_g{group}" if group else "no complete group"
            print(f"  {name} at ({x:.2f}, {y:.2f}), {nearest}")

    # FIGURES
    if plan is None:
        print(f"spare groups: {len(groups)}, {len(complete)} complete")
    else:
        print(f"spare groups: {len(groups)}, {len(complete)} with every cell, {len(untouched)} complete, "
              f"{len(stocked)} with an unused spare of each master, {len(serving)} with an unused inverting gate and flop")
    print(f"spares: {spare_count}, ties: {tie_count}")
    if standard_cells:
        print(f"standard cells without fill and tap cells: {standard_cells}, spares {100 * spare_count / standard_cells:.2f}%, "
              f"spares and ties {100 * (spare_count + tie_count) / standard_cells:.2f}%")
    if plan is not None:
        per_group = ", ".join(f"spare_g{group} {len(kinds)}" for group, kinds in sorted(used_kinds.items()))
        print(f"plan: {len(plan)} spares, {len(used)} valid, register lines {plan_counts['register']}, "
              f"held lines {plan_counts['held']}")
        print(f"used spares: {len(used)} ({per_group or 'none'})")
        if tie_loads:
            fewest = min(sorted(tie_loads), key=tie_loads.get)
            print(f"tie net loads: fewest {tie_loads[fewest]} pins ({fewest}), {sum(tie_loads.values())} in all")
    print(f"registers: {len(registers)}")
    if plan is not None:
        print(f"registers without a complete group within {REACH:g} um: {len(lost)} of {len(registers)}")
        if worst:
            print(f"worst register distance to a complete group: {worst[0]:.2f} um, {worst[1]} to spare_g{worst[2]}")
        else:
            print("worst register distance to a complete group: none, no complete group")
        print(f"registers without a group with an unused spare of each master within {REACH:g} um: "
              f"{short_count} of {len(registers)}")
        for label, farthest in (("an unused spare of each master", stocked_worst),
                                ("an unused inverting gate and flop", serving_worst)):
            if farthest:
                print(f"worst register distance to a group with {label}: {farthest[0]:.2f} um, "
                      f"{farthest[1]} to spare_g{farthest[2]}")
            else:
                print(f"worst register distance to a group with {label}: none, no such group")
    elif worst:
        print(f"worst register distance: {worst[0]:.2f} um, {worst[1]} to spare_g{worst[2]}")
    else:
        print("worst register distance: none, no complete group")
    if extents:
        largest = max(extents, key=extents.get)
        print(f"group extent: mean {sum(extents.values()) / len(extents):.2f} um, "
              f"largest {extents[largest]:.2f} um (spare_g{largest})")
    if plan is None:
        print(f"dont_touch: {dont_touch} of {spare_count} spares, {ties_held} of {tie_count} ties")
    else:
        print(f"dont_touch: {dont_touch} of {spare_count - len(used)} unused spares, {used_held} of {len(used)} used spares, "
              f"{ties_held} of {tie_count} ties")


code = 0
try:
    arguments = sys.argv[1:]
    plan_path = None
    if "--plan" in arguments:
        at = arguments.index("--plan")
        plan_path = arguments[at + 1] if at + 1 < len(arguments) else ""
        del arguments[at:at + 2]
    if len(arguments) != 2 or plan_path == "":
        fail("input", "usage: spare_check.py ODB SCAN_CHAINS [--plan PLAN]")
    else:
        main(arguments[0], arguments[1], plan_path)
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
