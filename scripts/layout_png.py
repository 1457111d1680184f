"""Draws a placed or routed database as a small PNG: macros, standard cells,
the clock unit, the clock nets as lines from each driver to its loads, the
top's M7 bands and the pins.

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

# fill and frame colours, dither pattern (0 solid, 1 hollow)
STYLE = {
    "band": (0x40A040, 0x40A040, 5),
    "cell": (0xA8A8A8, 0xA8A8A8, 0),
    "clock": (0xE08020, 0xE08020, 0),
    "clock_unit": (0x8020A0, 0x8020A0, 0),
    "macro": (0x3060C0, 0x183060, 0),
    "pin": (0xD02020, 0xD02020, 0),
    "core": (0xFFFFFF, 0x000000, 1),
}


def write_boxes(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    boxes = {name: [] for name in STYLE}
    lines = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        rect = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        if master.isBlock():
            boxes["macro"].append(rect)
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("TAP", "FILLER")):
            continue
        elif inst.getName().startswith("u_clk/"):
            boxes["clock_unit"].append(rect)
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

    # clock nets as lines from the driver's centre to each load's centre
    def centre(inst):
        box = inst.getBBox()
        return [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2]

    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        terms = net.getITerms()
        drivers = [term for term in terms if term.isOutputSignal()]
        if not drivers:
            continue
        start = centre(drivers[0].getInst())
        for term in terms:
            if term.isInputSignal():
                lines.append(start + centre(term.getInst()))
    core = block.getCoreArea()
    boxes["core"].append([core.xMin(), core.yMin(), core.xMax(), core.yMax()])
    die = block.getDieArea()
    with open(json_path, "w") as out:
        json.dump({"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "boxes": boxes, "lines": lines}, out)


def draw(json_path, png_path):
    import klayout.db as db
    import klayout.lay as lay

    with open(json_path) as text:
        data = json.load(text)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("place")
    layers = {}
    for number, name in enumerate(STYLE, start=1):
        layers[name] = layout.layer(number, 0)
        for x1, y1, x2, y2 in data["boxes"][name]:
            top.shapes(layers[name]).insert(db.Box(x1, y1, x2, y2))
    tree = layout.layer(len(STYLE) + 1, 0)
    for x1, y1, x2, y2 in data["lines"]:
        top.shapes(tree).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 150))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.active_cellview().cell = view.cellview(index).layout().top_cell()
    for name in ("core", "cell", "macro", "band", "tree", "clock", "clock_unit", "pin"):
        if name == "tree":
            fill, frame, dither = 0xC00000, 0xC00000, 0
            number = len(STYLE) + 1
        else:
            fill, frame, dither = STYLE[name]
            number = list(STYLE).index(name) + 1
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
    print(f"{png_path}: {WIDTH} x {height} px, {len(data['boxes']['cell'])} cells, "
          f"{len(data['boxes']['clock'])} clock cells, {len(data['boxes']['clock_unit'])} clock unit cells, "
          f"{len(data['lines'])} clock connections, {len(data['boxes']['band'])} M7 bands, "
          f"{len(data['boxes']['macro'])} macros")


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
