import argparse
import os
import re
import sys
from collections import defaultdict

WIRING_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
NET_OPTION = re.compile(r"\+\s*([A-Z]+)\b")

# Held wires are written with a shape type so that the detailed router reads
# each box as it is. A special box without one is extended by half its width
# at both ends when the router reads it.
HELD_SHAPE = "COREWIRE"

# Grid of the spacing check, in DEF units
BUCKET = 2000

# DEF orientations as maps of a point about the origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


# DEF TEXT

def read_lines(path):
    with open(path) as text:
        return text.read().splitlines(keepends=True)


def section(lines, keyword):
    begin = None
    for index, line in enumerate(lines):
        if begin is None and line.startswith(keyword + " "):
            begin = index
        elif begin is not None and line.startswith("END " + keyword):
            return begin, index
    raise DefError(f"no {keyword} section")


def statements(lines, bounds):
    begin, end = bounds
    found = {}
    first = None
    for index in range(begin + 1, end):
        if first is None:
            if not lines[index].lstrip().startswith("- "):
                continue
            first = index
        if lines[index].rstrip().endswith(";"):
            found[lines[first].split()[1]] = (first, index)
            first = None
    return found


def statement_text(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def split_wiring(text):
    """Splits a net statement into the part before its wiring and the wiring,
    which runs to the closing semicolon."""
    match = WIRING_START.search(text)
    body = text.rstrip()
    if not body.endswith(";"):
        raise DefError(f"statement does not end with a semicolon: {text[:80]}")
    if match is None:
        return body[:-1].rstrip(), ""
    wiring = text[match.start():]
    for option in NET_OPTION.finditer(wiring):
        if option.group(1) not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            raise DefError(f"net option + {option.group(1)} after the wiring of {text.split()[1]}")
    line_start = text.rfind("\n", 0, match.start()) + 1
    if text[line_start:match.start()].strip():
        return text[:match.start()].rstrip(), "      " + wiring
    return text[:line_start].rstrip(), text[line_start:]


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_net_list(path):
    with open(path) as text:
        names = [line.strip() for line in text if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names


# TECHNOLOGY

class Technology:
    def __init__(self, lef_paths, units):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.rules = {}
        for path in lef_paths:
            self.read_lef(path)

    def read_lef(self, path):
        with open(path) as text:
            words = [line.split("#")[0].split() for line in text]
        scale = self.units
        index = 0
        while index < len(words):
            line = words[index]
            index += 1
            if not line:
                continue
            if line[0] == "LAYER" and len(line) == 2:
                index = self.read_layer(words, index, line[1], scale)
            elif line[0] == "VIA" and len(line) >= 2:
                index = self.read_via(words, index, line[1], scale)
            elif line[0] == "MACRO":
                index = self.read_macro(words, index, line[1], scale)
            elif line[0] in ("VIARULE", "SITE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS"):
                index = skip_block(words, index, line)

    def read_layer(self, words, index, name, scale):
        layer = {"type": None, "width": 0, "spacing": None}
        while words[index][:2] != ["END", name]:
            line = words[index]
            if line and line[0] == "TYPE":
                layer["type"] = line[1]
            elif line[:1] == ["WIDTH"] and line[2:] == [";"]:
                layer["width"] = round(float(line[1]) * scale)
            elif line[:1] == ["SPACING"] and line[2:] == [";"] and layer["spacing"] is None:
                layer["spacing"] = round(float(line[1]) * scale)
            index += 1
        self.layers[name] = layer
        return index + 1

    def read_via(self, words, index, name, scale):
        shapes = []
        layer = None
        while words[index][:2] != ["END", name]:
            line = words[index]
            if line and line[0] == "LAYER":
                layer = line[1]
            elif line and line[0] == "RECT":
                shapes.append((layer, lef_rect(line, scale)))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, words, index, name, scale):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        pin = None
        layer = None
        while words[index][:2] != ["END", name]:
            line = words[index]
            index += 1
            if not line:
                continue
            if line[0] == "SIZE":
                macro["size"] = (round(float(line[1]) * scale), round(float(line[3]) * scale))
            elif line[0] == "ORIGIN":
                macro["origin"] = (round(float(line[1]) * scale), round(float(line[2]) * scale))
            elif line[0] == "PIN":
                pin = macro["pins"].setdefault(line[1], [])
            elif line[0] == "OBS":
                pin = None
            elif line[0] == "LAYER":
                layer = line[1]
            elif line[0] == "RECT" and pin is not None:
                pin.append((layer, lef_rect(line, scale)))
        self.macros[name] = macro
        return index + 1

    def read_def(self, lines):
        """Vias and non-default rules of a DEF."""
        for name, span in statements(lines, section(lines, "VIAS")).items():
            self.vias[name] = def_via_shapes(tokens_of(statement_text(lines, span)))
        try:
            bounds = section(lines, "NONDEFAULTRULES")
        except DefError:
            return
        for name, span in statements(lines, bounds).items():
            words = tokens_of(statement_text(lines, span))
            rule = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index - 1] == "+":
                    rule[words[index + 1]] = {"width": int(words[index + 3]), "extension": None, "spacing": 0}
                elif word in ("WIREEXT", "SPACING") and rule:
                    key = "extension" if word == "WIREEXT" else "spacing"
                    rule[list(rule)[-1]][key] = int(words[index + 1])
            self.rules[name] = rule

    def via_layers(self, name):
        if name not in self.vias:
            raise DefError(f"via {name} is defined neither in the LEF nor in the DEF")
        return [layer for layer, _ in self.vias[name] if self.layers.get(layer, {}).get("type") == "ROUTING"]

    def wire_width(self, layer, rule):
        if rule is not None and layer in self.rules[rule]:
            entry = self.rules[rule][layer]
            extension = entry["extension"]
            return entry["width"], entry["width"] // 2 if extension is None else extension
        width = self.layers[layer]["width"]
        return width, width // 2


def lef_rect(line, scale):
    values = [value for value in line[1:] if value != ";"]
    if values[0] == "MASK":
        values = values[2:]
    return tuple(round(float(value) * scale) for value in values[:4])


def skip_block(words, index, line):
    name = line[1] if len(line) > 1 else line[0]
    while index < len(words) and words[index][:2] != ["END", name]:
        index += 1
    return index + 1


def def_via_shapes(words):
    """Metal and cut shapes of a DEF via, from its rectangles or its via rule
    parameters."""
    shapes = []
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            numbers = []
            index += 3
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] not in ("(", ")", "MASK"):
                    numbers.append(int(words[index]))
                index += 1
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            index += 2
            items = []
            while index < len(words) and words[index] not in ("+", ";"):
                items.append(words[index])
                index += 1
            values[key] = items
            continue
        index += 1
    if "LAYERS" not in values:
        return shapes
    bottom, cut, top = values["LAYERS"]
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    if "PATTERN" in values:
        raise DefError("via PATTERN is not supported")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    bottom_edge = origin_y - height // 2
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = bottom_edge + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
        (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
        (top, top_x, top_y, offsets[2], offsets[3]),
    ):
        shapes.append((layer, (left - enclosure_x + offset_x, bottom_edge - enclosure_y + offset_y,
                               left + width + enclosure_x + offset_x, bottom_edge + height + enclosure_y + offset_y)))
    return shapes


# REGULAR WIRING

def wiring_items(wiring, rule, technology):
    """Shapes of regular wiring: ("wire", layer, rect, mask, rule) for each
    segment and patch, ("via", layer, name, x, y, mask, rule) for each via.
    The rule is the net's non-default rule, or None where the path is
    tapered."""
    words = tokens_of(wiring)
    paths = []
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+":
            paths.append([])
        elif word == "NEW":
            paths.append([])
        elif word not in ("+", ";"):
            paths[-1].append(word)
    items = []
    for path in paths:
        items.extend(path_items(path, rule, technology))
    return items


def path_items(path, net_rule, technology):
    layer = path[0]
    rule = net_rule
    index = 1
    while index < len(path) and path[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if path[index] == "TAPER":
            rule = None
            index += 1
        elif path[index] == "TAPERRULE":
            rule = path[index + 1]
            index += 2
        else:
            raise DefError("STYLE in regular wiring is not supported")
    items = []
    previous = None
    mask = None
    virtual = False
    while index < len(path):
        word = path[index]
        if word == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if previous is not None and not virtual:
                width, default = technology.wire_width(layer, rule)
                items.append(("wire", layer, segment_rect(previous, point, width, default), mask, rule))
            previous = point
            mask = None
            virtual = False
            index = close + 1
        elif word == "MASK":
            mask = path[index + 1]
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT":
            left, bottom, right, top = (int(value) for value in path[index + 2:index + 6])
            x, y = previous[0], previous[1]
            items.append(("wire", layer, (x + left, y + bottom, x + right, y + top), mask, rule))
            mask = None
            index += 7
        else:
            items.append(("via", layer, word, previous[0], previous[1], mask, rule))
            layers = technology.via_layers(word)
            others = [name for name in layers if name != layer]
            if len(others) != 1:
                raise DefError(f"via {word} does not continue the path on {layer}")
            layer = others[0]
            mask = None
            index += 1
    return items


def via_metal(technology, via, x, y):
    return [(layer, (left + x, bottom + y, right + x, top + y))
            for layer, (left, bottom, right, top) in technology.vias[via]
            if technology.layers.get(layer, {}).get("type") == "ROUTING"]


def wiring_metal(header, wiring, technology):
    """(layer, rect) of every wire and via shape of a net's wiring."""
    shapes = []
    for item in wiring_items(wiring, net_rule(header), technology):
        if item[0] == "wire":
            shapes.append((item[1], item[2]))
        else:
            shapes.extend(via_metal(technology, item[2], item[3], item[4]))
    return shapes


def ruled_metal(items, technology):
    """Metal shapes of regular wiring that carry a non-default spacing,
    with that spacing."""
    shapes = []
    for item in items:
        rule = item[-1]
        if rule is None:
            continue
        metal = [(item[1], item[2])] if item[0] == "wire" else via_metal(technology, item[2], item[3], item[4])
        for layer, rect in metal:
            spacing = technology.rules[rule].get(layer, {}).get("spacing", 0)
            if spacing:
                shapes.append((layer, rect, spacing))
    return shapes


def segment_rect(start, end, width, default):
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        raise DefError(f"diagonal segment {start[:2]} to {end[:2]} is not supported")
    low, high = sorted((start, end), key=lambda point: (point[0], point[1]))
    low_extension = default if low[2] is None else low[2]
    high_extension = default if high[2] is None else high[2]
    if start[1] == end[1]:
        return (low[0] - low_extension, low[1] - half, high[0] + high_extension, high[1] + half)
    return (low[0] - half, low[1] - low_extension, high[0] + half, high[1] + high_extension)


def net_rule(header):
    _, _, options = header_parts(header)
    for index, word in enumerate(options[1:], start=1):
        if word == "NONDEFAULTRULE" and options[index - 1] == "+":
            return options[index + 1]
    return None


# HOLD

def special_path(layer, rect, mask):
    left, bottom, right, top = rect
    width, height = right - left, top - bottom
    mask_word = f"MASK {mask} " if mask else ""
    if height % 2 == 0 and (height <= width or width % 2):
        middle = (bottom + top) // 2
        return f"{layer} {height} + SHAPE {HELD_SHAPE} ( {left} {middle} ) {mask_word}( {right} {middle} )"
    if width % 2 == 0:
        middle = (left + right) // 2
        return f"{layer} {width} + SHAPE {HELD_SHAPE} ( {middle} {bottom} ) {mask_word}( {middle} {top} )"
    raise DefError(f"{layer} shape {rect} is odd in both directions")


def header_parts(header):
    """Name, pin connections and net options of a net statement's head."""
    words = tokens_of(header)
    connections = []
    options = []
    depth = 0
    for word in words[2:]:
        if word == "(":
            depth += 1
            connections.append([])
        elif word == ")":
            depth -= 1
        elif depth:
            connections[-1].append(word)
        else:
            options.append(word)
    return words[1], connections, options


def special_statement(header, items):
    """A held net as a special net: its pins, its use and its wiring as
    special wires of the same shapes."""
    name, connections, options = header_parts(header)
    text = f"    - {name} " + " ".join("( " + " ".join(pin) + " )" for pin in connections)
    for index, word in enumerate(options[1:], start=1):
        if options[index - 1] != "+":
            continue
        if word in ("SUBNET", "VPIN", "SHIELDNET"):
            raise DefError(f"net {name} has + {word}, which is not supported")
        if word == "USE":
            text += f" + USE {options[index + 1]}"
    paths = []
    for item in items:
        if item[0] == "wire":
            paths.append(special_path(item[1], item[2], item[3]))
        else:
            _, layer, via, x, y, mask, _ = item
            mask_word = f"MASK {mask} " if mask else ""
            paths.append(f"{layer} 0 ( {x} {y} ) {mask_word}{via}")
    if not paths:
        return text + " ;\n"
    lines = [text, "      + ROUTED " + paths[0]]
    lines += ["      NEW " + path for path in paths[1:]]
    return "\n".join(lines) + " ;\n"


def keepout(layer, rect, spacing, technology):
    """Blockage strips around a held shape that keep routed wires at its
    non-default spacing. Each strip is as thick as that spacing less the
    layer's own, which the router keeps from the strip."""
    extra = spacing - technology.layers[layer]["spacing"]
    if extra <= 0:
        return []
    left, bottom, right, top = rect
    return [
        (layer, (left - extra, top, right + extra, top + extra)),
        (layer, (left - extra, bottom - extra, right + extra, bottom)),
        (layer, (left - extra, bottom, left, top)),
        (layer, (right, bottom, right + extra, top)),
    ]


def hold(arguments):
    lines = read_lines(arguments.def_file)
    names = read_net_list(arguments.nets)
    technology = technology_of(lines)
    nets_bounds = section(lines, "NETS")
    special_bounds = section(lines, "SPECIALNETS")
    nets = statements(lines, nets_bounds)
    missing = [name for name in names if name not in nets]
    if missing:
        raise DefError(f"{len(missing)} nets to route are not in {arguments.def_file}, first {missing[:5]}")
    route = set(names)

    held = []
    unwired = 0
    with_rule = 0
    strips = set()
    for name, span in nets.items():
        if name in route:
            continue
        header, wiring = split_wiring(statement_text(lines, span))
        items = wiring_items(wiring, net_rule(header), technology) if wiring else []
        if not wiring:
            unwired += 1
        if net_rule(header):
            with_rule += 1
        for layer, rect, spacing in ruled_metal(items, technology):
            strips.update(keepout(layer, rect, spacing, technology))
        held.append(special_statement(header, items))

    # Non-default spacing
    # The router checks a non-default spacing only on the wires that it
    # routes, so held wires with one get blockage strips around them.
    blockages = [f"    - LAYER {layer} RECT ( {left} {bottom} ) ( {right} {top} ) ;\n"
                 for layer, (left, bottom, right, top) in sorted(strips)]
    try:
        blockage_bounds = section(lines, "BLOCKAGES")
        blockage_count = int(lines[blockage_bounds[0]].split()[1])
    except DefError:
        blockage_bounds = (special_bounds[0], special_bounds[0])
        blockage_count = 0

    routed = []
    for name in names:
        header, _ = split_wiring(statement_text(lines, nets[name]))
        routed.append(header + " ;\n")

    special_count = int(lines[special_bounds[0]].split()[1])
    with open(arguments.scratch_def, "w") as out:
        out.writelines(lines[:blockage_bounds[0]])
        out.write(f"BLOCKAGES {blockage_count + len(blockages)} ;\n")
        out.writelines(lines[blockage_bounds[0] + 1:blockage_bounds[1]])
        out.writelines(blockages)
        out.write("END BLOCKAGES\n")
        out.writelines(lines[blockage_bounds[1] + 1:special_bounds[0]])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(lines[special_bounds[0] + 1:special_bounds[1]])
        out.writelines(held)
        out.writelines(lines[special_bounds[1]:nets_bounds[0]])
        out.write(f"NETS {len(routed)} ;\n")
        out.writelines(routed)
        out.writelines(lines[nets_bounds[1]:])
    print(f"hold: {len(held)} nets held as special wiring ({unwired} without wiring, "
          f"{with_rule} with a non-default rule, {len(blockages)} blockage strips), {len(routed)} nets to route")
    return 0


# SPLICE

def splice(arguments):
    patched = read_lines(arguments.patched_def)
    routed = read_lines(arguments.routed_def)
    names = read_net_list(arguments.nets)
    patched_nets = statements(patched, section(patched, "NETS"))
    routed_nets = statements(routed, section(routed, "NETS"))

    replacements = {}
    used_words = set()
    for name in names:
        if name not in patched_nets:
            raise DefError(f"net {name} is not in {arguments.patched_def}")
        if name not in routed_nets:
            raise DefError(f"net {name} is not in {arguments.routed_def}")
        header, _ = split_wiring(statement_text(patched, patched_nets[name]))
        _, wiring = split_wiring(statement_text(routed, routed_nets[name]))
        if not wiring:
            raise DefError(f"net {name} has no wiring in {arguments.routed_def}")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], header + "\n" + wiring)
        used_words.update(tokens_of(wiring))

    # New vias
    # The router may generate vias that the patched DEF does not define yet.
    patched_vias_bounds = section(patched, "VIAS")
    patched_vias = statements(patched, patched_vias_bounds)
    routed_vias = statements(routed, section(routed, "VIAS"))
    added = []
    for name, span in routed_vias.items():
        if name not in used_words:
            continue
        text = statement_text(routed, span)
        if name in patched_vias:
            if statement_text(patched, patched_vias[name]) != text:
                raise DefError(f"via {name} differs between the patched and the routed DEF")
            continue
        added.append(text)

    with open(arguments.out_def, "w") as out:
        index = 0
        while index < len(patched):
            if index == patched_vias_bounds[0] and added:
                out.write(f"VIAS {len(patched_vias) + len(added)} ;\n")
            elif index == patched_vias_bounds[1] and added:
                out.writelines(added)
                out.write(patched[index])
            elif index in replacements:
                last, text = replacements[index]
                out.write(text)
                index = last
            else:
                out.write(patched[index])
            index += 1
    print(f"splice: wiring of {len(names)} nets written, {len(added)} vias added")
    return 0


# COMPARE

def placed_shapes(technology, master, location, orientation):
    macro = technology.macros[master]
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    transform = ORIENTATIONS[orientation]
    corners = [transform(0, 0), transform(width, height)]
    shift_x = location[0] - min(x for x, _ in corners)
    shift_y = location[1] - min(y for _, y in corners)
    pins = {}
    for pin, shapes in macro["pins"].items():
        placed = []
        for layer, (left, bottom, right, top) in shapes:
            a = transform(left + origin_x, bottom + origin_y)
            b = transform(right + origin_x, top + origin_y)
            placed.append((layer, (min(a[0], b[0]) + shift_x, min(a[1], b[1]) + shift_y,
                                   max(a[0], b[0]) + shift_x, max(a[1], b[1]) + shift_y)))
        pins[pin] = placed
    return pins


def block_pin_shapes(lines):
    pins = {}
    for name, span in statements(lines, section(lines, "PINS")).items():
        words = tokens_of(statement_text(lines, span))
        ports = []
        shapes = []
        index = 0
        while index < len(words):
            if words[index] == "PORT" and words[index - 1] == "+":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif words[index] == "LAYER" and words[index - 1] == "+":
                first = words.index("(", index)
                numbers = [int(word) for word in words[first:first + 8] if word not in ("(", ")")]
                shapes.append((words[index + 1], tuple(numbers)))
            elif words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                ports.append((shapes, (x, y, orientation)))
                shapes = []
            index += 1
        placed = []
        for port_shapes, location in ports:
            if location is None:
                continue
            x, y, orientation = location
            rotate = ORIENTATIONS[orientation]
            for layer, (left, bottom, right, top) in port_shapes:
                a, b = rotate(left, bottom), rotate(right, top)
                placed.append((layer, (min(a[0], b[0]) + x, min(a[1], b[1]) + y,
                                       max(a[0], b[0]) + x, max(a[1], b[1]) + y)))
        pins[name] = placed
    return pins


def components(lines):
    placed = {}
    for name, span in statements(lines, section(lines, "COMPONENTS")).items():
        words = tokens_of(statement_text(lines, span))
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                placed[name] = (words[2], (int(words[index + 2]), int(words[index + 3])), words[index + 5])
    return placed


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connection_problems(text, technology, instances, block_pins):
    header, wiring = split_wiring(text)
    _, connections, _ = header_parts(header)
    if not wiring:
        return ["no wiring"] if len(connections) > 1 else []
    nodes = []
    for instance, pin, *_ in connections:
        if instance == "PIN":
            shapes = block_pins.get(pin, [])
        else:
            master, location, orientation = instances[instance]
            shapes = placed_shapes(technology, master, location, orientation).get(pin.replace("\\", ""), [])
        if not shapes:
            return [f"pin {instance} {pin} has no shapes"]
        nodes.append((f"{instance}/{pin}", shapes))
    pin_count = len(nodes)
    for item in wiring_items(wiring, net_rule(header), technology):
        if item[0] == "wire":
            nodes.append(("wire", [(item[1], item[2])]))
        else:
            nodes.append(("via", via_metal(technology, item[2], item[3], item[4])))

    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, (_, shapes) in enumerate(nodes):
        for layer, rect in shapes:
            by_layer[layer].append((rect, index))
    for shapes in by_layer.values():
        shapes.sort()
        for position, (rect, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > rect[2]:
                    break
                if touches(rect, other):
                    parent[root(index)] = root(other_index)
    groups = {root(index) for index in range(len(nodes))}
    if len(groups) == 1:
        return []
    main = root(0)
    apart = [label for index, (label, _) in enumerate(nodes[:pin_count]) if root(index) != main]
    loose = sum(1 for index in range(pin_count, len(nodes)) if root(index) != main)
    problems = []
    if apart:
        problems.append(f"{len(apart)} pins apart from {nodes[0][0]}, first {apart[:3]}")
    if loose:
        problems.append(f"{loose} wire or via shapes not joined to the pins")
    return problems


def spacing_problems(routed_items, ruled, technology):
    """Routed metal closer to a held wire than that wire's non-default
    spacing."""
    problems = []
    for item in routed_items:
        metal = [(item[1], item[2])] if item[0] == "wire" else via_metal(technology, item[2], item[3], item[4])
        for layer, rect in metal:
            grid = ruled.get(layer, {})
            near = set()
            for x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    near.update(grid.get((x, y), []))
            for other, spacing, owner in near:
                dx = max(other[0] - rect[2], rect[0] - other[2], 0)
                dy = max(other[1] - rect[3], rect[1] - other[3], 0)
                if dx * dx + dy * dy < spacing * spacing:
                    problems.append(f"{layer} {rect} within {spacing} of {owner}")
    return problems


def compare(arguments):
    start = read_lines(arguments.start_def)
    final = read_lines(arguments.final_def)
    route = read_net_list(arguments.nets)
    removed = set(read_net_list(arguments.removed)) if arguments.removed else set()
    start_nets = statements(start, section(start, "NETS"))
    final_nets = statements(final, section(final, "NETS"))
    failures = []

    # Removed nets
    # Nets that the ECO deleted with their dead gates must be gone.
    for name in sorted(removed):
        if name not in start_nets:
            failures.append(f"removed net {name} is not in the start DEF")
        elif name in final_nets:
            failures.append(f"removed net {name} is still in the final DEF")

    # Held nets
    route_set = set(route)
    held = 0
    for name, span in start_nets.items():
        if name in route_set or name in removed:
            continue
        held += 1
        if name not in final_nets:
            failures.append(f"held net {name} is missing")
            continue
        before = statement_text(start, span)
        after = statement_text(final, final_nets[name])
        if before == after:
            continue
        _, before_wiring = split_wiring(before)
        _, after_wiring = split_wiring(after)
        if before_wiring != after_wiring:
            before_lines = before_wiring.splitlines() + [""]
            after_lines = after_wiring.splitlines() + [""]
            first = next(index for index, (a, b) in enumerate(zip(before_lines, after_lines)) if a != b)
            failures.append(f"held net {name}: wiring line {first + 1} was {before_lines[first].strip()!r}, "
                            f"is {after_lines[first].strip()!r}")
        else:
            failures.append(f"held net {name}: pins or options differ, so it must be routed")
    for name in final_nets:
        if name not in start_nets and name not in route_set:
            failures.append(f"net {name} is new and not in the route list")
    start_special = section(start, "SPECIALNETS")
    final_special = section(final, "SPECIALNETS")
    if start[start_special[0]:start_special[1]] != final[final_special[0]:final_special[1]]:
        failures.append("special nets differ")

    # Routed nets
    technology = technology_of(final)
    instances = components(final)
    block_pins = block_pin_shapes(final)
    ruled = defaultdict(lambda: defaultdict(list))
    for name, span in final_nets.items():
        header, wiring = split_wiring(statement_text(final, span))
        if name in route_set or not wiring or net_rule(header) is None:
            continue
        for layer, rect, spacing in ruled_metal(wiring_items(wiring, net_rule(header), technology), technology):
            for x in range((rect[0] - spacing) // BUCKET, (rect[2] + spacing) // BUCKET + 1):
                for y in range((rect[1] - spacing) // BUCKET, (rect[3] + spacing) // BUCKET + 1):
                    ruled[layer][(x, y)].append((rect, spacing, name))
    open_nets = 0
    close_nets = 0
    for name in route:
        if name not in final_nets:
            failures.append(f"routed net {name} is missing")
            continue
        text = statement_text(final, final_nets[name])
        problems = connection_problems(text, technology, instances, block_pins)
        if problems:
            open_nets += 1
            failures.append(f"routed net {name}: " + "; ".join(problems))
        header, wiring = split_wiring(text)
        close = spacing_problems(wiring_items(wiring, net_rule(header), technology) if wiring else [],
                                 ruled, technology)
        if close:
            close_nets += 1
            failures.append(f"routed net {name}: {len(close)} shapes inside a held net's non-default spacing, "
                            f"first {close[0]}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    print(f"compare: {held} held nets, {len(failures) - open_nets - close_nets} differences; "
          f"{len(route)} routed nets, {open_nets} not connected, {close_nets} too close to a held non-default wire")
    return 1 if failures else 0


def technology_of(lines):
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    technology = Technology(lefs, units)
    technology.read_def(lines)
    return technology


def main():
    parser = argparse.ArgumentParser(description="Route an ECO's nets with every other net's wires held.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write the scratch DEF with all other nets as special wiring")
    command.add_argument("def_file")
    command.add_argument("nets", help="file with the names of the nets to route, one a line")
    command.add_argument("scratch_def")
    command = commands.add_parser("splice", help="put the routed nets' wiring into the patched DEF")
    command.add_argument("patched_def")
    command.add_argument("routed_def")
    command.add_argument("nets")
    command.add_argument("out_def")
    command = commands.add_parser("compare", help="check held wiring and routed connections")
    command.add_argument("start_def")
    command.add_argument("final_def")
    command.add_argument("nets")
    command.add_argument("--removed", help="file with the names of the nets that the change deleted")
    arguments = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "compare": compare}[arguments.command](arguments)
    except DefError as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
