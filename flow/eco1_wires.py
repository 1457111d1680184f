"""Copies the routed nets' wires from the ECO's routed DEF into its placed database.

    openroad -python flow/eco1_wires.py PLACED_ODB ROUTED_DEF NETS OUT_ODB

The final database is the placed one with these wires added, and not the
DEF read back, because a database read from a DEF has no module hierarchy:
OpenSTA then finds no net of a unit by its path, and a parasitics file
written from it does not annotate. Each wire is decoded from a database read
from the DEF and encoded again, with layers, vias, rules and pins found by
name in the placed database. The patches come from the DEF text, since the
decoder's offsets are not readable from Python.
"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import def_hold  # noqa: E402

placed_path, routed_path, nets_path, out_path = sys.argv[1:5]

database = odb.dbDatabase.create()
odb.read_db(database, placed_path)
block = database.getChip().getBlock()
tech = database.getTech()

# ROUTED DEF
routed_database = odb.dbDatabase.create()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    odb.read_lef(routed_database, lef)
odb.read_def(routed_database.getTech(), routed_path)
routed_block = routed_database.getChip().getBlock()

with open(nets_path) as names:
    route = [line.strip() for line in names if line.strip()]

# The decoder's patch offsets are not readable from Python, so the patches
# are taken from the DEF text in the order in which the decoder meets them.
lines = def_hold.read_lines(routed_path)
statements = def_hold.statements(lines, def_hold.section(lines, "NETS"))
PATCH = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {name: [tuple(int(value) for value in found)
                  for found in PATCH.findall(def_hold.statement_text(lines, statements[name]))]
           for name in route}


def layer_of(layer):
    return tech.findLayer(layer.getName())


def rule_of(rule, layer):
    name = rule.getNonDefaultRule().getName()
    ndr = block.findNonDefaultRule(name)
    if ndr is None:
        ndr = tech.findNonDefaultRule(name)
    if ndr is None:
        raise SystemExit(f"wires: no non-default rule {name}")
    return ndr.getLayerRule(layer)


def copy_wire(name):
    source = routed_block.findNet(name)
    target = block.findNet(name)
    if source is None or target is None:
        raise SystemExit(f"wires: net {name} is missing")
    wire = source.getWire()
    if wire is None:
        raise SystemExit(f"wires: net {name} has no wire in {routed_path}")
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    net_patches = list(patches[name])
    pending = None
    layer = None

    def start_path():
        nonlocal pending
        if pending is None:
            return
        kind, junction, path_layer, wire_type, rule = pending
        pending = None
        if kind == "path":
            if rule is None:
                encoder.newPath(path_layer, wire_type)
            else:
                encoder.newPath(path_layer, wire_type, rule)
        elif kind == "junction":
            if rule is None:
                encoder.newPath(junctions[junction], wire_type)
            else:
                encoder.newPath(junctions[junction], wire_type, rule)
        elif kind == "short":
            encoder.newPathShort(junctions[junction], path_layer, wire_type)
        else:
            encoder.newPathVirtualWire(junctions[junction], path_layer, wire_type)

    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            start_path()
            layer = layer_of(decoder.getLayer())
            pending = ["path", None, layer, decoder.getWireType(), None]
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            start_path()
            layer = layer_of(decoder.getLayer())
            kind = {odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
                    odb.dbWireDecoder.VWIRE: "virtual"}[op]
            pending = [kind, decoder.getJunctionValue(), layer, decoder.getWireType(), None]
        elif op == odb.dbWireDecoder.RULE:
            rule = rule_of(decoder.getRule(), layer)
            if pending is not None:
                pending[4] = rule
        elif op == odb.dbWireDecoder.POINT:
            start_path()
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            start_path()
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == odb.dbWireDecoder.TECH_VIA:
            start_path()
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            layer = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
        elif op == odb.dbWireDecoder.VIA:
            start_path()
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise SystemExit(f"wires: via {decoder.getVia().getName()} of net {name} is not in the database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
            layer = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
        elif op == odb.dbWireDecoder.RECT:
            start_path()
            if not net_patches:
                raise SystemExit(f"wires: net {name} has more patches in the database than in the DEF")
            encoder.addRect(*net_patches.pop(0))
        elif op == odb.dbWireDecoder.ITERM:
            start_path()
            source_iterm = decoder.getITerm()
            inst = block.findInst(source_iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(source_iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            start_path()
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise SystemExit(f"wires: net {name}: unknown wire op {op}")
    start_path()
    encoder.end()
    if net_patches:
        raise SystemExit(f"wires: net {name} has {len(net_patches)} patches in the DEF that the database lacks")


for name in route:
    copy_wire(name)
odb.write_db(database, out_path)
print(f"wires: {len(route)} nets copied into {out_path}")
