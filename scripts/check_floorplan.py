"""Holds a floorplanned or placed database to the plan's floorplan and scan rules.

Run under OpenROAD's Python: openroad -python scripts/check_floorplan.py build/bsr/3_place.odb
"""

import os
import re
import sys
import tomllib

import odb

CORE_ASPECT = 1.6
CORE_UTIL = 0.52
FREEZE_DIE_AREA = 29870.4
MAX_PLACED_UTIL = 0.70
MAX_FREE_ROW_DENSITY = 0.85
EDGE_CLEARANCE = 14.0
FLUSH = 0.05
BAND_TRACKS = 56
BAND_PERIOD = 168
M7_PITCH = 0.064
SCAN_CHAINS = 8
SCAN_SPREAD = 4

SIDES = [
    ("west", r"clk_fe|rst_fe_n|fe[01]_.*"),
    ("east", r"fft_.*|clk_core_out|ce_.*"),
    ("north", r"axi_.*|rst_cfg_n|clk_cfg_out|sym_strobe"),
    ("south", r"clk_a|clk_b|clk_sel|clk_sel_ack|rst_n|rst_core_n|scan_clk|scan_en|test_mode|scan_in.*|scan_out.*"),
]

# master, instance pattern, orientations in name order
MACROS = [
    ("fakeregfile_64x64", r"u_ing", ["MY", "MY", "MY", "MY"]),
    ("fakeram_256x64", r"u_ctx", ["R0"]),
    ("fakeram7_64x256", r"u_ctx", ["R0", "MY"]),
    ("fakeram_256x128", r"u_ctx", ["R0", "MY"]),
    ("fakeram_256x64", r"u_est", ["R0", "MY"]),
]

OFF_CHAIN = [r"^u_clk/", r"sync_q1"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    values = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
            if found:
                values[found.group(1)] = found.group(2).strip()
    return values


def shape_layers(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return {box.getTechLayer().getName()}


def next_link(net):
    """The scan flop whose SI the net reaches, or else the output ports it
    reaches, through lockup latches and the buffers and inverters that repair
    put on the chain."""
    seen = set()
    ports = set()
    nets = [net]
    while nets:
        net = nets.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                return inst, None
            if re.match(r"(BUF|INV|HB|DLL)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        nets.append(output.getNet())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.add(bterm.getName())
    return None, ports


def chain_table(path):
    """Chain number to its rows, in position order, from the stitcher's table."""
    chains = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        for line in text:
            if line.strip():
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains


def overlaps(low, high, bands):
    return any(low < band_high and band_low < high for band_low, band_high in bands)


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = um(core.xMax() - core.xMin())
    core_height = um(core.yMax() - core.yMin())
    core_area = core_width * core_height

    # FLOW SETTINGS
    flow = settings("flow/config.mk")
    with open("signoff/bsr.limits.toml", "rb") as text:
        limits = tomllib.load(text)
    top_layer = limits["routing"]["top_layer"]
    if flow["SIGNAL_LAYERS"].split("-")[-1] != top_layer:
        fail(f"signal layers {flow['SIGNAL_LAYERS']} do not end at {top_layer}")
    if float(flow["CORE_UTIL"]) != CORE_UTIL or float(flow["CORE_ASPECT"]) != CORE_ASPECT:
        fail(f"core sized for {flow['CORE_UTIL']} at {flow['CORE_ASPECT']}:1")
    if int(flow["M7_BAND_TRACKS"]) != BAND_TRACKS or int(flow["M7_BAND_PERIOD"]) != BAND_PERIOD:
        fail(f"M7 bands of {flow['M7_BAND_TRACKS']} in {flow['M7_BAND_PERIOD']} tracks")

    # OUTLINE AND UTILIZATION
    die_width = um(die.xMax() - die.xMin())
    die_height = um(die.yMax() - die.yMin())
    aspect = die_width / die_height
    if abs(aspect - CORE_ASPECT) > 0.002:
        fail(f"die aspect {aspect:.4f}")
    if round(die_width * die_height, 1) > FREEZE_DIE_AREA:
        fail(f"die area {die_width * die_height:.1f} um2 above the freeze figure {FREEZE_DIE_AREA}")
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() != "CORE_WELLTAP":
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    blocked = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            blocked += um(box.xMax() - box.xMin() + 2 * 2 * dbu) * um(box.yMax() - box.yMin() + 2 * 2 * dbu)
    free_density = cell_area / (core_area - blocked)
    print(f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.3f}, free-row density {free_density:.3f}")
    if utilization > MAX_PLACED_UTIL:
        fail(f"utilization {utilization:.3f} above {MAX_PLACED_UTIL}")
    if free_density > MAX_FREE_ROW_DENSITY:
        fail(f"free-row density {free_density:.3f} above {MAX_FREE_ROW_DENSITY}")

    # MACROS
    for master_name, pattern, orientations in MACROS:
        found = sorted(
            (inst for inst in block.getInsts()
             if inst.getMaster().getName() == master_name and re.search(pattern, inst.getName())),
            key=lambda inst: inst.getName())
        if len(found) != len(orientations):
            fail(f"{len(found)} {master_name} macros under {pattern}, expected {len(orientations)}")
            continue
        for inst, orientation in zip(found, orientations):
            box = inst.getBBox()
            name = inst.getName()
            if inst.getOrient() != orientation:
                fail(f"{name} is {inst.getOrient()}, expected {orientation}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail(f"{name} is not fixed")
            gaps = [um(box.xMin() - core.xMin()), um(core.xMax() - box.xMax()),
                    um(box.yMin() - core.yMin()), um(core.yMax() - box.yMax())]
            if min(gaps) < 0:
                fail(f"{name} lies outside the core")
            elif any(FLUSH < gap < EDGE_CLEARANCE - 1e-3 for gap in gaps):
                fail(f"{name} is neither flush with an edge nor {EDGE_CLEARANCE} um from it: {gaps}")
    fifo = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    if any(abs(um(inst.getBBox().xMin() - core.xMin()) - EDGE_CLEARANCE) > 0.1 for inst in fifo):
        fail("the FIFO column is not 14 um inside the west edge")

    # M7 BANDS
    tech = db.getTech()
    m7 = tech.findLayer("M7")
    width = BAND_TRACKS * M7_PITCH
    period = BAND_PERIOD * M7_PITCH
    bands = []
    x = 0.0
    while x < um(die.xMax()):
        bands.append((round(x * dbu), round(min(x + width, um(die.xMax())) * dbu)))
        x += period
    blocked_bands = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            blocked_bands.add((box.xMin(), box.xMax()))
    missing = [band for band in bands if band not in blocked_bands]
    if missing:
        fail(f"{len(missing)} of {len(bands)} M7 bands have no full-height routing blockage")
    # Signal wires are kept out by the blockage; supply straps and their vias
    # are drawn by the grid generator, which does not see it.
    intrusions = 0
    checked = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if "M7" not in shape_layers(box):
                    continue
                checked += 1
                if overlaps(box.xMin(), box.xMax(), bands):
                    intrusions += 1
    print(f"M7 supply shapes and vias checked: {checked}")
    if intrusions:
        fail(f"{intrusions} supply shapes on M7 or its vias inside the bands")
    print(f"M7 bands: {len(bands)} of {width:.3f} um every {period:.3f} um, {len(bands) - len(missing)} blocked")

    # PINS
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for side, pattern in SIDES if re.fullmatch(pattern, name)), None)
        placed = [pin for pin in bterm.getBPins()]
        if not placed:
            fail(f"pin {name} is not placed")
            continue
        box = placed[0].getBBox()
        side = None
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        if side != expected:
            fail(f"pin {name} is on the {side} edge, expected {expected}")
        layer = placed[0].getBoxes()[0].getTechLayer().getName()
        if layer not in ("M4", "M5"):
            fail(f"pin {name} is on {layer}")

    # Scan pins stand in chain order from west to east.
    scan_pins = [f"scan_{kind}[{chain}]" for chain in range(SCAN_CHAINS) for kind in ("in", "out")]
    scan_x = []
    for name in scan_pins:
        bterm = block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            fail(f"scan pin {name} is missing or not placed")
            continue
        box = bterm.getBPins()[0].getBBox()
        scan_x.append((box.xMin() + box.xMax()) / 2)
    if len(scan_x) == len(scan_pins) and scan_x != sorted(scan_x):
        fail("scan pins are not in chain order from west to east")

    # SCAN CHAINS
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = any(inst.findITerm("SI").getNet() is not None for inst in scan)
    if scan and not stitched:
        print(f"scan chains: {len(scan)} scan flops, not stitched yet")
    if stitched:
        lengths = []
        traced = []
        on_chain = set()
        for chain in range(SCAN_CHAINS):
            net = block.findBTerm(f"scan_in[{chain}]").getNet()
            order = []
            ports = set()
            while True:
                flop, ports = next_link(net)
                if flop is None:
                    break
                if flop.getName() in on_chain:
                    fail(f"chain {chain} loops at {flop.getName()}")
                    break
                on_chain.add(flop.getName())
                order.append(flop.getName())
                net = flop.findITerm("QN").getNet()
            if f"scan_out[{chain}]" not in ports:
                fail(f"chain {chain} does not end on scan_out[{chain}]")
            lengths.append(len(order))
            traced.append(order)
        print(f"scan chains: {lengths}")

        # The stitcher's chain table feeds the shift simulation, so it must
        # describe the chains that the database holds.
        table_path = os.path.join(os.path.dirname(path), "scan_chains.txt")
        if not os.path.exists(table_path):
            fail(f"no chain table {table_path}")
        else:
            table = chain_table(table_path)
            if sorted(table) != list(range(SCAN_CHAINS)):
                fail(f"chain table holds chains {sorted(table)}, expected 0 to {SCAN_CHAINS - 1}")
            table_lengths = []
            lockups = 0
            for chain, rows in sorted(table.items()):
                if [int(row["position"]) for row in rows] != list(range(len(rows))):
                    fail(f"chain {chain} positions in the table are not 0 to {len(rows) - 1}")
                flops = [row["instance"] for row in rows if row["kind"] == "flop"]
                lockups += len(rows) - len(flops)
                table_lengths.append(len(flops))
                if rows[-1]["kind"] != "flop":
                    fail(f"chain {chain} ends on a {rows[-1]['kind']} in the table")
                last = rows[-1]["instance"]
                if any(re.search(pattern, last) for pattern in OFF_CHAIN):
                    fail(f"chain {chain} ends on {last}, a synchronizer first stage or clock unit flop")
                for name in flops:
                    if any(re.search(pattern, name) for pattern in OFF_CHAIN):
                        fail(f"chain table puts {name} on chain {chain}")
                if chain < len(traced) and flops != traced[chain]:
                    fail(f"chain {chain} in the table differs from the database")
            print(f"chain table: {table_lengths}, {lockups} lockup latches")
            if table_lengths and max(table_lengths) - min(table_lengths) > SCAN_SPREAD:
                fail(f"chain table lengths {min(table_lengths)} to {max(table_lengths)}")
        if len(on_chain) != len(scan):
            fail(f"{len(scan) - len(on_chain)} scan flops are on no chain")
        if max(lengths) - min(lengths) > SCAN_SPREAD:
            fail(f"chain lengths {min(lengths)} to {max(lengths)}")
        for name in on_chain:
            if any(re.search(pattern, name) for pattern in OFF_CHAIN):
                fail(f"{name} must stay off the chains")

    if failures:
        print(f"floorplan check: {len(failures)} failed")
        return 1
    print("floorplan check: passed")
    return 0


code = main(sys.argv[1])
sys.stdout.flush()
os._exit(code)
