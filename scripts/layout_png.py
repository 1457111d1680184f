"""Draws a placed or routed database as a small PNG: macros, standard cells,
the top's M7 bands, the clock unit, the clock buffers, the spare-cell
groups and their rewired spares, the pins and the routed wires of the clock tree above the leaf nets, in three weights by the
number of register and macro clock pins below each net.

Run with a Python that has the klayout module:
    python3 scripts/layout_png.py build/bsr/3_place.odb build/bsr/reports/place.png
It reads the database through OpenROAD's Python, which runs this file again
with --boxes to write the outlines.
"""

import json
import os
import subprocess
import sys
import tempfile

WIDTH = 800

# fill and frame colours, dither pattern (0 solid, 1 hollow), in drawing order
STYLE = {
    "core": (0xFFFFFF, 0x000000, 1),
    "cell": (0xA8A8A8, 0xA8A8A8, 0),
    "macro": (0x3060C0, 0x183060, 0),
    "band": (0x40A040, 0x40A040, 5),
    "lower_branch": (0xE0A0A0, 0xE0A0A0, 0),
    "branch": (0xA02000, 0xA02000, 0),
    "trunk": (0x800000, 0x800000, 0),
    "clock": (0xE08020, 0xE08020, 0),
    "clock_unit": (0x8020A0, 0x8020A0, 0),
    "spare": (0x00B0B0, 0x006060, 0),
    "spare_used": (0xFFE000, 0x000000, 0),
    "pin": (0xD02020, 0xD02020, 0),
}

# wire class, least clock sinks below the net, width in nm
WIRE_CLASSES = [
    ("trunk", 1000, 700),
    ("branch", 200, 100),
    ("lower_branch", 0, 100),
]


def wire_segments(wire):
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            point = wire.getCoord(decoder.getJunctionValue())
            previous = (point.x(), point.y())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = tuple(point[:2])
            if previous is not None and point != previous:
                segments.append(previous + point)
            previous = point
    return segments


def clock_sinks(block):
    """Counts the register and macro clock pins below each clock net."""
    children = {}
    direct = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        children[net] = []
        direct[net] = 0
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            outputs = [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
            outputs = [output for output in outputs if output is not None and output.getSigType() == "CLOCK"]
            if outputs:
                children[net] += outputs
            elif not inst.getName().startswith("clkload"):  # dummy loads
                direct[net] += 1

    totals = {}

    def total(net):
        if net not in totals:
            totals[net] = 0
            totals[net] = direct[net] + sum(total(child) for child in children[net])
        return totals[net]

    for net in children:
        total(net)
    return totals, children


def write_boxes(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    boxes = {name: [] for name in STYLE}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        rect = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        if master.isBlock():
            boxes["macro"].append(rect)
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("TAP", "FILLER")):
            continue
        elif inst.getName().startswith("spare_"):
            # drawn larger, since a group covers a few um; a spare that a
            # metal-only ECO rewired has lost dont_touch
            grow = 500
            kind = "spare" if inst.isDoNotTouch() else "spare_used"
            boxes[kind].append([rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow])
        elif inst.getName().startswith("u_clk/"):
            # drawn larger, since the unit fills only a few rows
            grow = 300
            boxes["clock_unit"].append([rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow])
        elif inst.getName().startswith(("clkbuf", "delaybuf", "clkload")):
            boxes["clock"].append(rect)
        else:
            boxes["cell"].append(rect)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            # pins are drawn larger than they are, to be seen at this size
            grow = 600
            boxes["pin"].append([box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow])
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M7":
            boxes["band"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])

    # CLOCK TREE WIRES
    # Nets that drive only registers and macros are left out, because at
    # this scale their wires cover the placement. Their buffers still show.
    totals, children = clock_sinks(block)
    for net, sinks in totals.items():
        wire = net.getWire()
        if wire is None or not children[net]:
            continue
        name, width = next((name, width) for name, least, width in WIRE_CLASSES if sinks >= least)
        half = width // 2
        for x1, y1, x2, y2 in wire_segments(wire):
            boxes[name].append([min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half])

    core = block.getCoreArea()
    boxes["core"].append([core.xMin(), core.yMin(), core.xMax(), core.yMax()])
    die = block.getDieArea()
    with open(json_path, "w") as out:
        json.dump({"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "boxes": boxes}, out)


def draw(json_path, png_path):
    import klayout.db as db
    import klayout.lay as lay

    with open(json_path) as text:
        data = json.load(text)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("place")
    for number, name in enumerate(STYLE, start=1):
        layer = layout.layer(number, 0)
        for x1, y1, x2, y2 in data["boxes"][name]:
            top.shapes(layer).insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.active_cellview().cell = view.cellview(index).layout().top_cell()
    for number, (fill, frame, dither) in enumerate(STYLE.values(), start=1):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    x1, y1, x2, y2 = data["die"]
    view.zoom_box(db.DBox(x1 / 1000 - 1, y1 / 1000 - 1, x2 / 1000 + 1, y2 / 1000 + 1))
    height = round(WIDTH * (y2 - y1 + 2000) / (x2 - x1 + 2000))
    view.save_image(png_path, WIDTH, height)
    counts = {name: len(shapes) for name, shapes in data["boxes"].items()}
    print(f"{png_path}: {WIDTH} x {height} px, {counts['cell']} cells, {counts['clock']} clock cells, "
          f"{counts['clock_unit']} clock unit cells, {counts['spare'] + counts['spare_used']} spare cells "
          f"({counts['spare_used']} rewired), "
          f"{counts['trunk'] + counts['branch'] + counts['lower_branch']} clock wire segments, "
          f"{counts['band']} M7 bands, {counts['macro']} macros")


def main():
    if sys.argv[1] == "--boxes":
        write_boxes(sys.argv[2], sys.argv[3])
        sys.stdout.flush()
        os._exit(0)
    odb_path, png_path = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory() as work:
        json_path = os.path.join(work, "boxes.json")
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                        "--boxes", os.path.abspath(odb_path), json_path], check=True, stdout=subprocess.DEVNULL)
        draw(json_path, png_path)


main()
