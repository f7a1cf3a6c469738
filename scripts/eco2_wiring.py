#!/usr/bin/env python3
# ==============================================================================
# eco2_wiring.py     Metal-only change list on routed DEF wiring
# ==============================================================================
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class EcoError(Exception):
    pass


TIE_NET = re.compile(r"spare_\d+_(high|low)$")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Lef:
    """Layer widths, via shapes and cell pin shapes, in database units"""

    def __init__(self, paths, units):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def read(self, path):
        text = re.sub(r'"[^"]*"', '""', open(path).read())
        text = re.sub(r"#[^\n]*", "", text)
        words = text.replace(";", " ; ").split()
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
                name = words[position + 1]
                end = position + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                body = words[position + 2:end]
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.vias[name] = self.read_shapes(body)
                elif word == "MACRO":
                    self.read_macro(name, body)
                position = end + 2
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                while not (words[position] == "END" and words[position + 1] == word):
                    position += 1
                position += 2
            else:
                position += 1

    def read_layer(self, name, body):
        layer = {"type": None, "width": None, "area": 0}
        for index, word in enumerate(body):
            at_statement = index == 0 or body[index - 1] == ";"
            if word == "TYPE" and at_statement:
                layer["type"] = body[index + 1]
            elif word == "WIDTH" and at_statement and layer["width"] is None:
                layer["width"] = self.dbu(body[index + 1])
            elif word == "AREA" and at_statement:
                layer["area"] = int(round(float(body[index + 1]) * self.units * self.units))
        self.layers[name] = layer

    def read_shapes(self, body):
        """LAYER and RECT or POLYGON statements, polygons as their bounding box"""
        shapes = []
        layer = None
        index = 0
        while index < len(body):
            word = body[index]
            if word == "LAYER":
                layer = body[index + 1]
            elif word in ("RECT", "POLYGON"):
                values = []
                index += 1
                while body[index] != ";":
                    if body[index] not in ("MASK",):
                        values.append(self.dbu(body[index]))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index += 1
        return shapes

    def read_macro(self, name, body):
        macro = {"size": None, "pins": {}}
        index = 0
        while index < len(body):
            word = body[index]
            if word == "SIZE":
                macro["size"] = (self.dbu(body[index + 1]), self.dbu(body[index + 3]))
            elif word == "PIN":
                pin = body[index + 1]
                end = index + 2
                while not (body[end] == "END" and body[end + 1] == pin):
                    end += 1
                ports = []
                cursor = index + 2
                while cursor < end:
                    if body[cursor] == "PORT":
                        stop = cursor + 1
                        while body[stop] != "END":
                            stop += 1
                        ports.extend(self.read_shapes(body[cursor + 1:stop]))
                        cursor = stop
                    cursor += 1
                macro["pins"][pin] = ports
                index = end + 1
            elif word == "OBS":
                while body[index] != "END":
                    index += 1
            index += 1
        self.macros[name] = macro

    def routing_layers(self):
        return [name for name, layer in self.layers.items() if layer["type"] == "ROUTING"]


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(box, origin, orientation, size):
    """Box of a master in the design, DEF placement rules"""
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (width - x, height - y)
        elif orientation == "FN":
            point = (width - x, y)
        elif orientation == "FS":
            point = (x, height - y)
        elif orientation == "W":
            point = (height - y, x)
        elif orientation == "E":
            point = (y, width - x)
        elif orientation == "FW":
            point = (y, x)
        elif orientation == "FE":
            point = (height - y, width - x)
        else:
            raise EcoError(f"orientation {orientation} not known")
        moved.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


class Piece:
    """One wire segment, via or patch of a net's routing"""

    __slots__ = ("kind", "layer", "points", "via", "rect", "taper", "extensions", "shapes")

    def __init__(self, kind, layer, points, via=None, rect=None, taper=False, extensions=(None, None)):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.taper = taper
        self.extensions = extensions
        self.shapes = []

    def key(self):
        return (self.kind, self.layer, self.points, self.via, self.rect, self.taper, self.extensions)

    def text(self):
        (x1, y1) = self.points[0]
        layer = self.layer + (" TAPER" if self.taper else "")
        if self.kind == "seg":
            (x2, y2) = self.points[1]
            first_end, second_end = ("" if value is None else f" {value}" for value in self.extensions)
            second = f"( {x2} *{second_end} )" if y2 == y1 else f"( * {y2}{second_end} )" if x2 == x1 \
                else f"( {x2} {y2}{second_end} )"
            return f"{layer} ( {x1} {y1}{first_end} ) {second}"
        if self.kind == "via":
            return f"{layer} ( {x1} {y1} ) {self.via}"
        return f"{layer} ( {x1} {y1} ) RECT ( {' '.join(str(value) for value in self.rect)} )"

    def cut_layer(self, lef):
        """Layer that names the piece in the census: metal of a wire, cut of a via"""
        if self.kind != "via":
            return self.layer
        cuts = [layer for layer, _ in self.shapes if lef.layers.get(layer, {}).get("type") == "CUT"]
        return cuts[0] if cuts else self.via


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.properties = []
        self.pieces = []
        self.rule = None


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def parse_net(text, with_routing=True):
    """A NETS statement: pins, properties and routing pieces"""
    words = tokens_of(text)
    if words[0] != "-":
        raise EcoError(f"not a net statement: {text[:80]}")
    net = Net(words[1])
    index = 2
    while words[index] == "(":
        net.pins.append((words[index + 1], words[index + 2]))
        if words[index + 3] != ")":
            raise EcoError(f"net {net.name}: unparsed pin {' '.join(words[index:index + 6])}")
        index += 4
    while words[index] != ";":
        if words[index] != "+":
            raise EcoError(f"net {net.name}: unparsed word {words[index]}")
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_routing(net, words, index + 2) if with_routing else skip_routing(words, index + 2)
        else:
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            net.properties.append(words[index + 1:end])
            if keyword == "NONDEFAULTRULE":
                net.rule = words[index + 2]
            index = end
    return net


def skip_routing(words, index):
    while words[index] not in (";",) and not (words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK")):
        index += 1
    return index


def parse_routing(net, words, index):
    while True:
        layer = words[index]
        index += 1
        taper = words[index] == "TAPER"
        if taper:
            index += 1
        points = []
        extensions = []
        while True:
            word = words[index]
            if word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                if len(values) not in (2, 3):
                    raise EcoError(f"net {net.name}: unparsed point {values}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                extensions.append(int(values[2]) if len(values) == 3 else None)
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                net.pieces.append(Piece("rect", layer, (points[-1],), rect=tuple(values), taper=taper))
                index += 7
            elif word in ("NEW", ";", "+"):
                break
            elif word in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
                raise EcoError(f"net {net.name}: routing keyword {word} not handled")
            else:
                net.pieces.append(Piece("via", layer, (points[-1],), via=word, taper=taper))
                index += 1
        for number in range(len(points) - 1):
            net.pieces.append(Piece("seg", layer, (points[number], points[number + 1]), taper=taper,
                                    extensions=(extensions[number], extensions[number + 1])))
        if len(points) == 1 and not any(piece.points == (points[0],) for piece in net.pieces):
            raise EcoError(f"net {net.name}: lone routing point on {layer}")
        if words[index] != "NEW":
            return index
        index += 1


def write_net(net):
    """NETS statement in the layout tool's own layout"""
    lines = []
    head = f"    - {net.name}"
    for instance, pin in net.pins:
        item = f" ( {instance} {pin} )"
        if len(head) + len(item) > 200:
            lines.append(head)
            head = "     "
        head += item
    for words in net.properties:
        head += " + " + " ".join(words)
    lines.append(head)
    for number, piece in enumerate(net.pieces):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + piece.text())
    lines[-1] += " ;"
    return lines


class Def:
    """A DEF kept as lines, with its sections and net statements found"""

    def __init__(self, path, lef_paths=()):
        self.path = path
        self.lines = open(path).read().split("\n")
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40]))
        if not match:
            raise EcoError(f"{path}: no UNITS line")
        self.units = int(match.group(1))
        self.lef = Lef(lef_paths, self.units) if lef_paths else None
        self.sections = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) >= 3 and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES") \
                    and words[2] == ";" and line[0] != " ":
                self.sections[words[0]] = [number, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = number
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise EcoError(f"{path}: no {name} section")
        self.net_spans = self.statements("NETS")
        self.net_index = {name: number for number, (name, _, _) in enumerate(self.net_spans)}
        if len(self.net_index) != len(self.net_spans):
            raise EcoError(f"{path}: a net is named twice")
        self.components = None
        self.io_pins = None
        self.block_vias = None

    def statements(self, section):
        """Name and first and last line of each statement of a section"""
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        spans = []
        current = None
        for number in range(start + 1, end):
            line = self.lines[number]
            if line.startswith("    - "):
                current = [line.split()[1], number, None]
            if current is not None and line.rstrip().endswith(";"):
                current[2] = number
                spans.append(tuple(current))
                current = None
        declared = int(self.lines[start].split()[1])
        if len(spans) != declared:
            raise EcoError(f"{self.path}: {len(spans)} statements in {section}, {declared} declared")
        return spans

    def net_text(self, name):
        _, first, last = self.net_spans[self.net_index[name]]
        return " ".join(self.lines[first:last + 1])

    def net(self, name, with_routing=True):
        return parse_net(self.net_text(name), with_routing)

    # ------------------------------------------------------------------------------
    # Placement and pins
    # ------------------------------------------------------------------------------
    def read_components(self):
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        text = " ".join(self.lines[start + 1:end])
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise EcoError(f"unparsed component: {statement[:80]}")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
            self.components[words[1]] = (words[2], place)

    def read_io_pins(self):
        self.io_pins = {}
        if "PINS" not in self.sections:
            return
        start, end = self.sections["PINS"]
        text = " ".join(self.lines[start + 1:end])
        for statement in text.split(";"):
            words = tokens_of(statement)
            if not words:
                continue
            name = words[1]
            shapes = []
            port = []
            place = None

            def close_port():
                if place is None:
                    raise EcoError(f"pin {name}: a port without placement")
                (x, y), orientation = place
                for layer, box in port:
                    if orientation not in ("N",):
                        raise EcoError(f"pin {name}: orientation {orientation} not handled")
                    shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))

            index = 2
            while index < len(words):
                if words[index] == "PORT" and port:
                    close_port()
                    port, place = [], None
                if words[index] == "LAYER":
                    values = [int(word) for word in words[index + 2:index + 11] if word.lstrip("-").isdigit()][:4]
                    port.append((words[index + 1], tuple(values)))
                elif words[index] in ("PLACED", "FIXED", "COVER"):
                    place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
                index += 1
            if port:
                close_port()
            self.io_pins[name] = shapes

    def pin_shapes(self, instance, pin):
        """Shapes of an instance pin, or of an IO pin for instance PIN"""
        if instance == "PIN":
            if self.io_pins is None:
                self.read_io_pins()
            if pin not in self.io_pins:
                raise EcoError(f"no IO pin {pin}")
            return self.io_pins[pin]
        if self.components is None:
            self.read_components()
        if instance not in self.components:
            raise EcoError(f"no instance {plain(instance)}")
        master_name, place = self.components[instance]
        master = self.lef.macros.get(master_name)
        if master is None:
            raise EcoError(f"no LEF macro {master_name}")
        if pin not in master["pins"]:
            raise EcoError(f"{master_name} has no pin {pin}")
        if place is None:
            raise EcoError(f"instance {plain(instance)} is not placed")
        origin, orientation = place
        return [(layer, transform(box, origin, orientation, master["size"])) for layer, box in master["pins"][pin]]

    # ------------------------------------------------------------------------------
    # Via and wire shapes
    # ------------------------------------------------------------------------------
    def via_shapes(self, name):
        if name in self.lef.vias:
            return self.lef.vias[name]
        if self.block_vias is None:
            self.read_block_vias()
        if name not in self.block_vias:
            raise EcoError(f"via {name} is neither in the LEF nor in the DEF")
        return self.block_vias[name]

    def read_block_vias(self):
        self.block_vias = {}
        self.block_via_text = {}
        if "VIAS" not in self.sections:
            return
        for name, first, last in self.statements("VIAS"):
            text = " ".join(self.lines[first:last + 1])
            self.block_via_text[name] = self.lines[first:last + 1]
            words = tokens_of(text)
            shapes = []
            if "VIARULE" in words:
                shapes = generated_via(words)
            else:
                for index, word in enumerate(words):
                    if word == "RECT":
                        values = [int(value) for value in words[index + 3:index + 9] if value not in ("(", ")")]
                        shapes.append((words[index + 1], tuple(values)))
            self.block_vias[name] = shapes

    def piece_shapes(self, piece, rule_widths=None):
        if piece.kind == "via":
            (x, y), = piece.points
            piece.shapes = [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                            for layer, box in self.via_shapes(piece.via)]
        elif piece.kind == "rect":
            (x, y), = piece.points
            box = piece.rect
            piece.shapes = [(piece.layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))]
        else:
            width = (rule_widths or {}).get(piece.layer) or self.lef.layers[piece.layer]["width"]
            half = width // 2
            (x1, y1), (x2, y2) = piece.points
            if x1 != x2 and y1 != y2:
                raise EcoError(f"diagonal wire on {piece.layer} at {x1} {y1}")
            first, second = (half if value is None else value for value in piece.extensions)
            if (x1, y1) > (x2, y2):
                (x1, y1), (x2, y2), first, second = (x2, y2), (x1, y1), second, first
            if y1 == y2:
                box = (x1 - first, y1 - half, x2 + second, y2 + half)
            else:
                box = (x1 - half, y1 - first, x2 + half, y2 + second)
            piece.shapes = [(piece.layer, box)]
        return piece.shapes

    def rule_widths(self, rule):
        if rule is None:
            return None
        if not hasattr(self, "rules"):
            self.rules = {}
            if "NONDEFAULTRULES" in self.sections:
                start, end = self.sections["NONDEFAULTRULES"]
                current = None
                for line in self.lines[start + 1:end]:
                    words = line.split()
                    if words[:1] == ["-"]:
                        current = self.rules.setdefault(words[1], {})
                    elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                        current[words[2]] = int(words[words.index("WIDTH") + 1])
        if rule not in self.rules:
            raise EcoError(f"non-default rule {rule} not in the DEF")
        return self.rules[rule]


def generated_via(words):
    """Shapes of a DEF via made from a via rule"""
    def values(keyword, count):
        if keyword not in words:
            return None
        index = words.index(keyword)
        return [int(value) if value.lstrip("-").isdigit() else value for value in words[index + 1:index + 1 + count]]

    cut_width, cut_height = values("CUTSIZE", 2)
    bottom, cut, top = values("LAYERS", 3)
    space_x, space_y = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) or (1, 1)
    origin = values("ORIGIN", 2) or (0, 0)
    offset = values("OFFSET", 4) or (0, 0, 0, 0)
    if "PATTERN" in words:
        raise EcoError("via pattern not handled")
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    cut_box = (-array_width // 2, -array_height // 2, array_width - array_width // 2, array_height - array_height // 2)
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = cut_box[0] + column * (cut_width + space_x) + origin[0]
            y = cut_box[1] + row * (cut_height + space_y) + origin[1]
            shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x, y = origin[0] + shift_x, origin[1] + shift_y
        shapes.append((layer, (cut_box[0] - enclose_x + x, cut_box[1] - enclose_y + y,
                               cut_box[2] + enclose_x + x, cut_box[3] + enclose_y + y)))
    return shapes


def write_special(net, widths):
    """A net's routing as special wiring with explicit widths and extensions"""
    lines = [f"    - {net.name}" + "".join(f" ( {instance} {pin} )" for instance, pin in net.pins)
             + "".join(" + " + " ".join(words) for words in net.properties if words[0] == "USE")]
    paths = []
    for piece in net.pieces:
        (x1, y1) = piece.points[0]
        if piece.kind == "seg":
            (x2, y2) = piece.points[1]
            width = widths[piece.layer]
            first, second = (width // 2 if value is None else value for value in piece.extensions)
            paths.append(f"{piece.layer} {width} ( {x1} {y1} {first} ) ( {x2} {y2} {second} )")
        elif piece.kind == "via":
            paths.append(f"{piece.layer} 0 ( {x1} {y1} ) {piece.via}")
        else:
            box = piece.rect
            lines.append(f"      + RECT {piece.layer} ( {x1 + box[0]} {y1 + box[1]} ) ( {x1 + box[2]} {y1 + box[3]} )")
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    lines[-1] += " ;"
    return lines


# ------------------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------------------
def layer_range(lef, bottom, top):
    """Routing and cut layers from one metal to another, in LEF order"""
    names = [name for name, layer in lef.layers.items() if layer["type"] in ("ROUTING", "CUT")]
    if bottom not in names or top not in names:
        raise EcoError(f"layers {bottom} or {top} not in the LEF")
    return set(names[names.index(bottom):names.index(top) + 1])


class Graph:
    """Pieces of one net, segments split where others meet them, and what touches what"""

    def __init__(self, design, net):
        self.design = design
        widths = design.rule_widths(net.rule)
        for piece in net.pieces:
            design.piece_shapes(piece, widths)
        self.parts, self.parent = [], []
        for number, piece in enumerate(net.pieces):
            for part in self.split(piece, net.pieces, widths):
                self.parts.append(part)
                self.parent.append(number)
        self.buckets = defaultdict(list)
        for number, part in enumerate(self.parts):
            for layer, box in part.shapes:
                for cell in self.cells(box):
                    self.buckets[(layer,) + cell].append(number)
        self.neighbours = [set() for _ in self.parts]
        for number, part in enumerate(self.parts):
            for other in self.touching(part.shapes):
                if other != number:
                    self.neighbours[number].add(other)

        # The router's own check joins wires only where a segment end or a
        # via lies on another piece's centre line, so touching metal is not
        # enough: links are the parts that share such a point on a metal
        self.points = [self.centre_points(part) for part in self.parts]
        by_point = defaultdict(set)
        for number, keys in enumerate(self.points):
            for key in keys:
                by_point[key].add(number)
        self.links = [set() for _ in self.parts]
        for number, keys in enumerate(self.points):
            for key in keys:
                self.links[number].update(by_point[key])
            self.links[number].discard(number)

    def centre_points(self, part):
        if part.kind == "seg":
            return {(part.layer,) + point for point in part.points}
        if part.kind == "via":
            metals = {layer for layer, _ in part.shapes
                      if self.design.lef.layers.get(layer, {}).get("type") == "ROUTING"}
            return {(layer,) + part.points[0] for layer in metals}
        return set()

    @staticmethod
    def cells(box, size=2000):
        for x in range(box[0] // size, box[2] // size + 1):
            for y in range(box[1] // size, box[3] // size + 1):
                yield (x, y)

    def touching(self, shapes):
        found = set()
        for layer, box in shapes:
            for cell in self.cells(box):
                for number in self.buckets.get((layer,) + cell, ()):
                    if any(own == layer and overlap(box, other) for own, other in self.parts[number].shapes):
                        found.add(number)
        return found

    def split(self, piece, pieces, widths):
        if piece.kind != "seg":
            return [piece]
        (x1, y1), (x2, y2) = piece.points
        horizontal = y1 == y2
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        stops = set()
        for other in pieces:
            if other is piece:
                continue
            if other.kind == "via" and not any(layer == piece.layer for layer, _ in other.shapes):
                continue
            if other.kind != "via" and other.layer != piece.layer:
                continue
            for x, y in other.points:
                along, across = (x, y) if horizontal else (y, x)
                if across == (y1 if horizontal else x1) and low < along < high:
                    stops.add(along)
        if not stops:
            return [piece]
        edges = [low] + sorted(stops) + [high]
        outer = {(x1 if horizontal else y1): piece.extensions[0], (x2 if horizontal else y2): piece.extensions[1]}
        parts = []
        for start, end in zip(edges, edges[1:]):
            points = ((start, y1), (end, y1)) if horizontal else ((x1, start), (x1, end))
            extensions = (outer[start] if start == low else None, outer[end] if end == high else None)
            part = Piece("seg", piece.layer, points, taper=piece.taper, extensions=extensions)
            self.design.piece_shapes(part, widths)
            parts.append(part)
        return parts

    def rebuild(self, net, removed):
        """The net's pieces without the removed parts, split segments joined again"""
        kept = defaultdict(list)
        for number, part in enumerate(self.parts):
            if number not in removed:
                kept[self.parent[number]].append(part)
        pieces = []
        for number, piece in enumerate(net.pieces):
            parts = kept.get(number, [])
            total = sum(1 for parent in self.parent if parent == number)
            if len(parts) == total:
                pieces.append(piece)
                continue
            runs = []
            for part in parts:
                if runs and runs[-1].points[1] == part.points[0]:
                    runs[-1] = Piece("seg", piece.layer, (runs[-1].points[0], part.points[1]), taper=piece.taper,
                                     extensions=(runs[-1].extensions[0], part.extensions[1]))
                else:
                    runs.append(part)
            pieces.extend(runs)
        return pieces


def cut_net(design, net, leaving, removable):
    """Remove the branches that served only the leaving pins; the census of removed parts"""
    graph = Graph(design, net)
    terminals = {pin: graph.touching(design.pin_shapes(*pin)) for pin in net.pins}
    leaving_touch = {pin: graph.touching(design.pin_shapes(*pin)) for pin in leaving}
    protected = set().union(*terminals.values()) if terminals else set()
    removed = set()
    stopped = set()
    queue = [number for parts in leaving_touch.values() for number in parts]
    while queue:
        number = queue.pop()
        if number in removed or number in protected:
            continue
        part = graph.parts[number]
        if part.kind == "rect":
            live = [other for other in graph.neighbours[number] if other not in removed]
            single = len(live) <= 1 or all(other in graph.neighbours[first]
                                            for first in live for other in live if other != first)
        else:
            # A part is a leaf when every live link meets it at one point
            met = {key for key in graph.points[number]
                   if any(key in graph.points[other] for other in graph.links[number] if other not in removed)}
            single = len(met) <= 1
            live = [other for other in graph.neighbours[number] if other not in removed]
        if not single:
            continue
        if not all(layer in removable for layer, _ in part.shapes):
            stopped.add(number)
            continue
        removed.add(number)
        queue.extend(live)

    # Metal left at the cut keeps its layer's minimum area, or it would be
    # left as a fault: removed wires beside it on that layer come back
    for number in range(len(graph.parts)):
        if number in removed:
            continue
        for layer in {layer for other in graph.neighbours[number] if other in removed
                      for layer, _ in graph.parts[other].shapes} & {layer for layer, _ in graph.parts[number].shapes}:
            minimum = design.lef.layers.get(layer, {}).get("area", 0)
            while group_area(graph, number, removed, layer, minimum) < minimum:
                group = layer_group(graph, number, removed, layer)
                regained = [other for member in group for other in graph.neighbours[member]
                            if other in removed and graph.parts[other].kind != "via"
                            and all(own == layer for own, _ in graph.parts[other].shapes)]
                if not regained:
                    raise EcoError(f"net {plain(net.name)}: {layer} left at {graph.parts[number].text()} "
                                   f"is below its minimum area")
                removed.difference_update(regained)

    for pin, parts in leaving_touch.items():
        still = [graph.parts[number] for number in parts if number not in removed]
        if still:
            raise EcoError(f"net {plain(net.name)}: pin {plain(pin[0])}/{pin[1]} stays joined by "
                           f"{still[0].text()}; a cut there would touch a layer outside {sorted(removable)}")
        if not parts:
            raise EcoError(f"net {plain(net.name)}: no wire touches the leaving pin {plain(pin[0])}/{pin[1]}")

    before = components(graph, set(), terminals)
    after = components(graph, removed, terminals)
    if before != after:
        raise EcoError(f"net {plain(net.name)}: the cut would split the remaining pins")

    census = defaultdict(int)
    for number in removed:
        census[graph.parts[number].cut_layer(design.lef)] += 1
    stubs = [graph.parts[number].text() for number in stopped if number not in removed]
    net.pieces = graph.rebuild(net, removed)
    return census, stubs


def layer_group(graph, start, removed, layer):
    """Live parts joined to a part through shapes on one layer"""
    group = {start}
    stack = [start]
    while stack:
        number = stack.pop()
        mine = [box for own, box in graph.parts[number].shapes if own == layer]
        for other in graph.neighbours[number]:
            if other in removed or other in group:
                continue
            if any(own == layer and overlap(box, shape) for own, box in graph.parts[other].shapes for shape in mine):
                group.add(other)
                stack.append(other)
    return group


def group_area(graph, start, removed, layer, enough):
    """Area of the union of a layer group's shapes, exact below the bound"""
    boxes = [box for number in layer_group(graph, start, removed, layer)
             for own, box in graph.parts[number].shapes if own == layer]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
        if area >= enough:
            break
    return area


def components(graph, removed, terminals, by_links=True):
    """Groups of the remaining pins joined by the live parts, through links or touching metal"""
    edges = graph.links if by_links else graph.neighbours
    label = {}
    for start in range(len(graph.parts)):
        if start in removed or start in label:
            continue
        label[start] = start
        stack = [start]
        while stack:
            number = stack.pop()
            for other in edges[number]:
                if other not in removed and other not in label:
                    label[other] = start
                    stack.append(other)
    groups = defaultdict(set)
    for pin, parts in terminals.items():
        live = {label[number] for number in parts if number not in removed}
        key = min(live) if live else ("alone", pin)
        groups[key].add(pin)
    return sorted(sorted(group) for group in groups.values())


# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------
def read_changes(path):
    changes = json.load(open(path))
    for key in ("new_nets", "connections"):
        if key not in changes:
            raise EcoError(f"{path}: no '{key}'")
    seen = set()
    for item in changes["connections"]:
        for key in ("inst", "pin", "from", "net"):
            if key not in item:
                raise EcoError(f"{path}: connection without '{key}': {item}")
        pin = (item["inst"], item["pin"])
        if pin in seen:
            raise EcoError(f"{path}: pin {pin[0]}/{pin[1]} listed twice")
        seen.add(pin)
    changes.setdefault("renamed_nets_after_wiring", [])
    for item in changes["renamed_nets_after_wiring"]:
        if set(item) != {"net", "to"}:
            raise EcoError(f"{path}: rename without 'net' and 'to': {item}")
    return changes


def escaped(name):
    """DEF name of a plain net name: bit selects escaped"""
    return re.sub(r"([\[\]])", r"\\\1", name)


def apply_changes(design, changes, removable):
    """Reconnect the pins and cut the nets that lose one; the nets to route"""
    net_by_plain = {}
    for name, _, _ in design.net_spans:
        key = plain(name)
        if key in net_by_plain:
            raise EcoError(f"nets {name} and {net_by_plain[key]} read alike without escapes")
        net_by_plain[key] = name
    special = set()
    if "SPECIALNETS" in design.sections:
        special = {plain(name) for name, _, _ in design.statements("SPECIALNETS")}

    design.read_components()
    instance_by_plain = {plain(name): name for name in design.components}
    nets = {}

    def net_named(name):
        if name not in nets:
            nets[name] = design.net(name)
        return nets[name]

    owner = {}

    def owners():
        if not owner:
            for name, _, _ in design.net_spans:
                for pin in design.net(name, False).pins:
                    owner[pin] = name
        return owner

    new_nets = {}
    for name in changes["new_nets"]:
        if name in net_by_plain or name in special:
            raise EcoError(f"new net {name} exists already")
        net = Net(escaped(name))
        net.properties = [["USE", "SIGNAL"]]
        new_nets[name] = net

    lost = defaultdict(list)
    gained = defaultdict(list)
    for item in changes["connections"]:
        instance = instance_by_plain.get(item["inst"])
        if instance is None:
            raise EcoError(f"no instance {item['inst']}")
        master = design.lef.macros[design.components[instance][0]]
        if item["pin"] not in master["pins"]:
            raise EcoError(f"{item['inst']} ({design.components[instance][0]}) has no pin {item['pin']}")
        pin = (instance, item["pin"])

        for name in (item["from"], item["net"]):
            if name is not None and name in special:
                raise EcoError(f"{item['inst']}/{item['pin']}: {name} is a supply net")
        old = None
        if item["from"] is not None:
            if item["from"] not in net_by_plain:
                raise EcoError(f"{item['inst']}/{item['pin']}: no net {item['from']}")
            old = net_by_plain[item["from"]]
            net = net_named(old)
            if pin not in net.pins:
                raise EcoError(f"{item['inst']}/{item['pin']} is not on {item['from']}")
        elif pin in owners():
            raise EcoError(f"{item['inst']}/{item['pin']} is on {plain(owners()[pin])}, not unconnected")

        if item["net"] is None:
            target = None
        elif item["net"] in new_nets:
            target = new_nets[item["net"]]
        elif item["net"] in net_by_plain:
            target = net_named(net_by_plain[item["net"]])
        else:
            raise EcoError(f"{item['inst']}/{item['pin']}: net {item['net']} neither exists nor is new")

        for net in (nets.get(old), target):
            if net is not None and ["USE", "CLOCK"] in net.properties:
                raise EcoError(f"{item['inst']}/{item['pin']}: {plain(net.name)} is a clock net")
        if old is not None:
            nets[old].pins.remove(pin)
            lost[old].append(pin)
        if target is not None:
            target.pins.append(pin)
            gained[target.name].append(pin)
    return nets, new_nets, lost, gained


def centre(shapes):
    xs = [(box[0] + box[2]) / 2 for _, box in shapes]
    ys = [(box[1] + box[3]) / 2 for _, box in shapes]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def nearest_segment(design, net, pins, layers):
    """The net's wire segment on the join layers nearest to the new pins"""
    widths = design.rule_widths(net.rule)
    targets = [centre(design.pin_shapes(*pin)) for pin in pins]

    def distance(piece):
        box = design.piece_shapes(piece, widths)[0][1]
        return sum(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in targets)

    segments = [piece for piece in net.pieces if piece.kind == "seg" and piece.layer in layers]
    if not segments:
        raise EcoError(f"net {plain(net.name)} has no wire on {', '.join(layers)} to join")
    return min(segments, key=lambda piece: (distance(piece), piece.key()))


def patch(arguments):
    """Change list onto the routed DEF: connectivity, cuts and the routing plan"""
    design = Def(arguments.start, arguments.lef)
    changes = read_changes(arguments.changes)
    bottom, top = arguments.cut_layers.split("-")
    removable = layer_range(design.lef, bottom, top)
    nets, new_nets, lost, gained = apply_changes(design, changes, removable)

    plan = {"start": arguments.start, "changes": arguments.changes, "route": [], "cuts": {}, "stubs": {},
            "changed": sorted(plain(name) for name in set(lost) | set(gained)), "renames": []}

    # Renames after the wiring: an existing or new net takes a name no net has
    net_by_plain = {plain(name): name for name, _, _ in design.net_spans}
    known = set(net_by_plain) | set(new_nets)
    for item in changes["renamed_nets_after_wiring"]:
        if item["net"] not in known:
            raise EcoError(f"rename: no net {item['net']}")
        if item["to"] in known:
            raise EcoError(f"rename: net {item['to']} exists already")
        if item["net"] not in new_nets and any(instance == "PIN" for instance, _ in
                                               design.net(net_by_plain[item["net"]], False).pins):
            raise EcoError(f"rename: {item['net']} is a port's net")
        plan["renames"].append([item["net"], item["to"]])
        known.add(item["to"])
        if item["net"] not in plan["changed"]:
            plan["changed"].append(item["net"])
    replaced = {}
    rerouted = []
    for name in sorted(lost):
        net = nets[name]
        if not net.pins:
            raise EcoError(f"net {plain(name)} would be left without pins")

        # A spare group's tie net runs its trunk over the very tracks that
        # reach the freed inputs, so it is routed again inside the group
        # rather than cut around them
        if TIE_NET.match(plain(name)) and name not in gained:
            if not all(layer in removable for piece in net.pieces
                       for layer, _ in design.piece_shapes(piece, design.rule_widths(net.rule))):
                raise EcoError(f"tie net {plain(name)} has wiring outside {sorted(removable)}")
            census = defaultdict(int)
            for piece in net.pieces:
                census[piece.cut_layer(design.lef)] += 1
            net.pieces = []
            plan["cuts"][plain(name)] = dict(sorted(census.items()))
            rerouted.append(name)
            replaced[name] = net
            continue
        census, stubs = cut_net(design, net, lost[name], removable)
        plan["cuts"][plain(name)] = dict(sorted(census.items()))
        if stubs:
            plan["stubs"][plain(name)] = stubs
        replaced[name] = net
    for name in sorted(gained):
        if name in nets:
            replaced[name] = nets[name]

    join_layers = [layer for layer in design.lef.layers if layer in removable
                   and design.lef.layers[layer]["type"] == "ROUTING" and layer != bottom]
    plan["join_layers"] = [layer for layer in design.lef.layers if layer in removable
                           and design.lef.layers[layer]["type"] == "ROUTING"]
    count = 0
    for name in sorted(gained):
        new = gained[name]
        net = new_nets.get(plain(name)) or nets[name]
        if name in nets and net.pieces:
            count += 1
            nearest = nearest_segment(design, net, new, join_layers)
            plan["route"].append({"net": name, "scratch": f"eco2_join_{count}", "mode": "extend",
                                  "tap": {"nearest": nearest.text()},
                                  "pins": [list(pin) for pin in new], "new": [list(pin) for pin in new]})
        else:
            mode = "new" if plain(name) in new_nets else "whole"
            plan["route"].append({"net": name, "scratch": name, "mode": mode, "tap": None,
                                  "pins": [list(pin) for pin in net.pins], "new": [list(pin) for pin in new]})

    for name in rerouted:
        plan["route"].append({"net": name, "scratch": name, "mode": "whole", "tap": None,
                              "pins": [list(pin) for pin in nets[name].pins], "new": []})

    lines = design.lines
    start, end = design.sections["NETS"]
    output = lines[:start]
    output.append(f"NETS {len(design.net_spans) + len(new_nets)} ;")
    cursor = start + 1
    for name, first, last in design.net_spans:
        if name in replaced:
            output.extend(lines[cursor:first])
            output.extend(write_net(replaced[name]))
            cursor = last + 1
    output.extend(lines[cursor:end])
    for name in sorted(new_nets):
        output.extend(write_net(new_nets[name]))
    output.extend(lines[end:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(arguments.changed, "w") as handle:
        handle.write("".join(f"net {name}\n" for name in sorted(plan["changed"])))
        handle.write("".join(f"rename {old} {new}\n" for old, new in plan["renames"]))

    for name, census in plan["cuts"].items():
        print(f"eco wiring: cut {name}: " + ", ".join(f"{layer} {count}" for layer, count in census.items()))
    for name, stubs in plan["stubs"].items():
        print(f"eco wiring: {name} keeps {len(stubs)} pieces above the cut layers as a stub")
    for item in plan["route"]:
        tap = f" from its wiring, nearest segment {item['tap']['nearest']}" if item["tap"] else ""
        if not item["new"]:
            print(f"eco wiring: route {plain(item['net'])} ({item['mode']}) again over its "
                  f"{len(item['pins'])} remaining pins")
            continue
        print(f"eco wiring: route {plain(item['net'])} ({item['mode']}){tap} to "
              + " ".join(f"{plain(instance)}/{pin}" for instance, pin in item["new"]))
    for old, new in plan["renames"]:
        print(f"eco wiring: {old} is renamed {new} after the wiring")
    print(f"eco wiring: {len(plan['changed'])} nets changed, {len(plan['cuts'])} cut, "
          f"{len(plan['route'])} to route, {len(new_nets)} new, {len(plan['renames'])} renamed")


def hold(arguments):
    """Scratch DEF: every net held as special wiring, the nets to route without wires"""
    design = Def(arguments.patched, arguments.lef)
    plan = json.load(open(arguments.plan))
    widths = {name: layer["width"] for name, layer in design.lef.layers.items() if layer["type"] == "ROUTING"}
    routed = {item["net"]: item for item in plan["route"]}

    special_lines = []
    regular_lines = []
    tap_lines = []
    tap_count = 0
    held = 0
    for name, first, last in design.net_spans:
        item = routed.get(name)
        if item is not None and item["mode"] != "extend":
            regular_lines.append(f"    - {name}" + "".join(f" ( {a} {b} )" for a, b in item["pins"]) + " + USE SIGNAL ;")
            continue
        net = design.net(name)
        if net.rule is not None:
            rule = design.rule_widths(net.rule)
            for piece in net.pieces:
                if piece.kind == "seg" and not piece.taper and rule.get(piece.layer, widths[piece.layer]) != widths[piece.layer]:
                    raise EcoError(f"net {plain(name)}: rule width on {piece.layer} not held")

        # The join's tap pin is the net's whole metal on the join layers, so
        # that the router may end the new branch anywhere on the old wiring
        # and sees none of it as another net's. The old pins stay unconnected
        # here; the old cuts and upper layers stay as obstacles.
        if item is not None:
            shapes = sorted({shape for piece in net.pieces
                             for shape in design.piece_shapes(piece, design.rule_widths(net.rule))})
            tap = [(layer, box) for layer, box in shapes if layer in plan["join_layers"]]
            rest = [(layer, box) for layer, box in shapes if layer not in plan["join_layers"]]
            x1, y1, x2, y2 = tap[0][1]
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            tap_lines.append(f"    - {item['scratch']}_tap + NET {item['scratch']} + DIRECTION INPUT + USE SIGNAL")
            tap_lines.append("      + PORT")
            for layer, (x1, y1, x2, y2) in tap:
                tap_lines.append(f"        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )")
            tap_lines.append(f"        + FIXED ( {x} {y} ) N ;")
            tap_count += 1
            regular_lines.append(f"    - {item['scratch']} ( PIN {item['scratch']}_tap )"
                                 + "".join(f" ( {a} {b} )" for a, b in item["pins"]) + " + USE SIGNAL ;")
            special_lines.append(f"    - {name} + USE SIGNAL")
            special_lines.extend(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, (x1, y1, x2, y2) in rest)
            special_lines[-1] += " ;"
            held += 1
            continue
        if net.pieces or net.pins:
            special_lines.extend(write_special(net, widths))
            held += 1

    # Keep-outs from the markers of an earlier round
    blockage_lines = []
    if arguments.blockages:
        for line in open(arguments.blockages):
            words = line.split()
            if len(words) != 5:
                raise EcoError(f"{arguments.blockages}: unparsed line {line.strip()}")
            layer, x1, y1, x2, y2 = words
            blockage_lines.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")

    # Sections in the order of the DEF: pins, blockages, special nets, nets
    lines = design.lines
    pins_start, pins_end = design.sections["PINS"]
    blockages_start, blockages_end = design.sections["BLOCKAGES"]
    special_start, special_end = design.sections["SPECIALNETS"]
    nets_start, nets_end = design.sections["NETS"]
    if not pins_end < blockages_start < special_start < nets_start:
        raise EcoError(f"{arguments.patched}: sections not in the order PINS, BLOCKAGES, SPECIALNETS, NETS")
    output = lines[:pins_start]
    output.append(f"PINS {int(lines[pins_start].split()[1]) + tap_count} ;")
    output.extend(lines[pins_start + 1:pins_end])
    output.extend(tap_lines)
    output.extend(lines[pins_end:blockages_start])
    output.append(f"BLOCKAGES {int(lines[blockages_start].split()[1]) + len(blockage_lines)} ;")
    output.extend(lines[blockages_start + 1:blockages_end])
    output.extend(blockage_lines)
    output.extend(lines[blockages_end:special_start])
    output.append(f"SPECIALNETS {int(lines[special_start].split()[1]) + held} ;")
    output.extend(lines[special_start + 1:special_end])
    output.extend(special_lines)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(regular_lines)} ;")
    output.extend(regular_lines)
    output.extend(lines[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco wiring: {held} nets held as special wiring, {len(regular_lines)} nets to route, "
          f"{len(blockage_lines)} keep-outs")


def splice(arguments):
    """New wiring of the scratch session onto the nets of the patched DEF"""
    design = Def(arguments.patched, arguments.lef)
    routed = Def(arguments.routed, arguments.lef)
    plan = json.load(open(arguments.plan))
    bottom, top = arguments.new_layers.split("-")
    allowed = layer_range(design.lef, bottom, top)
    names = [name for name, layer in design.lef.layers.items() if layer["type"] in ("ROUTING", "CUT")]
    allowed_cut = names[names.index(top) + 1]
    above = names[names.index(top) + 2]

    replaced = {}
    new_vias = {}
    joins = {}
    census = defaultdict(int)
    for item in plan["route"]:
        if item["scratch"] not in routed.net_index:
            raise EcoError(f"scratch net {item['scratch']} missing from {arguments.routed}")
        scratch = routed.net(item["scratch"])
        expected = [tuple(pin) for pin in item["pins"]] + ([("PIN", item["scratch"] + "_tap")] if item["tap"] else [])
        if sorted(scratch.pins) != sorted(expected):
            raise EcoError(f"scratch net {item['scratch']} has other pins than planned")
        if not scratch.pieces:
            raise EcoError(f"scratch net {item['scratch']} ({plain(item['net'])}) was not routed")
        net = design.net(item["net"])
        pin_shapes = [shape for pin in net.pins for shape in design.pin_shapes(*pin)]
        for piece in scratch.pieces:
            # A via the router made goes into the DEF's own via list
            if piece.kind == "via" and piece.via not in design.lef.vias:
                if design.block_vias is None:
                    design.read_block_vias()
                if piece.via not in design.block_vias:
                    routed.via_shapes(piece.via)
                    new_vias[piece.via] = routed.block_via_text[piece.via]
                    design.block_vias[piece.via] = routed.block_vias[piece.via]
            for layer, box in routed.piece_shapes(piece):
                if layer in allowed or layer == allowed_cut:
                    continue
                inside = layer == above and piece.kind == "via" and any(
                    own == layer and box[0] >= pin[0] and box[1] >= pin[1] and box[2] <= pin[2] and box[3] <= pin[3]
                    for own, pin in pin_shapes)
                if not inside:
                    raise EcoError(f"net {plain(item['net'])}: new {piece.text()} reaches {layer}")
            census[piece.cut_layer(design.lef)] += 1
        existing = {piece.key() for piece in net.pieces}
        added = [piece for piece in scratch.pieces if piece.key() not in existing]
        if item["tap"]:
            added, moved = join_on_centre_lines(design, net, added)
            joins[item["net"]] = moved
        net.pieces.extend(added)

        graph = Graph(design, net)
        terminals = {pin: graph.touching(design.pin_shapes(*pin)) for pin in net.pins}
        groups = components(graph, set(), terminals)
        if len(groups) != 1:
            raise EcoError(f"net {plain(item['net'])}: pins left apart after the splice: "
                           + " | ".join(" ".join(f"{plain(a)}/{b}" for a, b in group) for group in groups))
        replaced[item["net"]] = net

    # Dead ends on every changed net, routed or only cut
    by_plain = {plain(name): name for name in design.net_index}
    patched = {}
    for name in plan["changed"]:
        real = by_plain.get(name)
        if real is None:
            continue
        net = replaced.get(real) or design.net(real)
        count = patch_dead_ends(design, net)
        if count:
            patched[real] = count
            replaced[real] = net
            graph = Graph(design, net)
            groups = components(graph, set(), {pin: graph.touching(design.pin_shapes(*pin)) for pin in net.pins})
            if len(groups) != 1:
                raise EcoError(f"net {name}: pins left apart once its dead ends became patches")

    lines = design.lines
    output = []
    cursor = 0
    if new_vias:
        start, end = design.sections["VIAS"]
        output.extend(lines[:start])
        output.append(f"VIAS {int(lines[start].split()[1]) + len(new_vias)} ;")
        output.extend(lines[start + 1:end])
        for text in new_vias.values():
            output.extend(text)
        cursor = end
    by_plain = {plain(name): name for name in design.net_index}
    renames = {by_plain[old]: escaped(new) for old, new in plan["renames"]}
    for name in renames:
        if name not in replaced:
            replaced[name] = design.net(name)
    for name, net in replaced.items():
        net.name = renames.get(name, name)
    for name, first, last in design.net_spans:
        if name in replaced:
            output.extend(lines[cursor:first])
            output.extend(write_net(replaced[name]))
            cursor = last + 1
    output.extend(lines[cursor:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    for name, count in sorted(patched.items()):
        print(f"eco wiring: {plain(name)}: {count} wires that end on nothing kept as patches")
    for name, moved in sorted(joins.items()):
        if moved:
            print(f"eco wiring: {plain(name)}: {moved} ends of the new wiring moved onto the centre line of its old wiring")
    for old, new in plan["renames"]:
        print(f"eco wiring: {old} renamed {new}")
    print(f"eco wiring: {len(plan['route'])} nets routed, every pin of each joined; new pieces "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(census.items())))
    if new_vias:
        print(f"eco wiring: {len(new_vias)} via definitions taken from the scratch session")


def patch_dead_ends(design, net):
    """Wires of a changed net that end on nothing, turned into patches

    A cut may leave a wire that only keeps the minimum area of the metal it
    ends on, and a join may leave old wire beyond it. The router's check
    takes a wire end that meets no via, wire or pin as a dead end, so such a
    wire stays as a patch of the same shape, which the check does not
    follow. The metal is unchanged."""
    widths = design.rule_widths(net.rule)
    pins = [shape for pin in net.pins for shape in design.pin_shapes(*pin)]
    for piece in net.pieces:
        design.piece_shapes(piece, widths)

    def anchored(piece, layer, point):
        x, y = point
        if any(own == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for own, box in pins):
            return True
        for other in net.pieces:
            if other is piece or other.kind == "rect":
                continue
            if other.kind == "via":
                if other.points[0] == point and any(own == layer for own, _ in other.shapes):
                    return True
            elif other.layer == layer:
                (x1, y1), (x2, y2) = other.points
                if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    return True
        return False

    def inner_points(piece):
        """Points of other pieces on the inside of a wire, where they join it"""
        (x1, y1), (x2, y2) = piece.points
        found = []
        for other in net.pieces:
            if other is piece or other.kind == "rect":
                continue
            if other.kind == "seg" and other.layer != piece.layer:
                continue
            if other.kind == "via" and not any(own == piece.layer for own, _ in other.shapes):
                continue
            for x, y in other.points:
                if (x, y) not in piece.points and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    found.append((x, y))
        return found

    count = 0
    changed = True
    while changed:
        changed = False
        for number, piece in enumerate(net.pieces):
            if piece.kind != "seg" or all(anchored(piece, piece.layer, point) for point in piece.points):
                continue
            if inner_points(piece):
                continue
            (x, y) = piece.points[0]
            layer, box = piece.shapes[0]
            patch = Piece("rect", layer, ((x, y),), rect=(box[0] - x, box[1] - y, box[2] - x, box[3] - y))
            patch.shapes = [(layer, box)]
            net.pieces[number] = patch
            count += 1
            changed = True
    return count


def join_on_centre_lines(design, net, added):
    """New segments that end inside the old wiring, moved to end on its centre line

    The scratch session sees the old wiring as one pin, so a branch may stop
    anywhere inside its metal or run along it. Each end inside an old
    segment on the same track is moved to that segment's nearest end, an end
    inside a crossing segment onto its track, and a new segment that lies
    wholly on an old one is dropped."""
    widths = design.rule_widths(net.rule)
    for piece in net.pieces:
        design.piece_shapes(piece, widths)
    old = [piece for piece in net.pieces if piece.kind == "seg"]

    def covered(layer, horizontal, track, first, last):
        """Whether the old metal on a layer covers a stretch of a track"""
        spans = sorted((box[0], box[2]) if horizontal else (box[1], box[3])
                       for piece in net.pieces for own, box in piece.shapes
                       if own == layer and ((box[1] <= track <= box[3]) if horizontal else (box[0] <= track <= box[2])))
        reach = first
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        return reach >= last
    # Only an end that no other new piece meets may move
    used = Counter()
    for piece in added:
        if piece.kind == "seg":
            used.update((piece.layer,) + point for point in piece.points)
        elif piece.kind == "via":
            used.update((layer,) + piece.points[0] for layer, _ in design.piece_shapes(piece))
    kept, moved = [], 0
    for piece in added:
        if piece.kind != "seg":
            kept.append(piece)
            continue
        (x1, y1), (x2, y2) = piece.points
        horizontal = y1 == y2
        axis = 0 if horizontal else 1
        track = y1 if horizontal else x1
        low, high = sorted((piece.points[0][axis], piece.points[1][axis]))
        low_extension, high_extension = piece.extensions if piece.points[0][axis] <= piece.points[1][axis] \
            else piece.extensions[::-1]
        free_low, free_high = ((used[(piece.layer,) + point] == 1) for point in sorted(piece.points))
        # Old segments on the same track: a free end is trimmed back to, or
        # carried over old metal onto, the nearest old end
        collinear = []
        for other in old:
            (a1, b1), (a2, b2) = other.points
            if other.layer == piece.layer and (a1, b1) != (a2, b2) and (b1 == b2) == horizontal \
                    and (b1 if horizontal else a1) == track:
                collinear.append(tuple(sorted((a1, a2) if horizontal else (b1, b2))))
        if any(start <= low and high <= end for start, end in collinear):
            moved += 1
            continue
        if free_high:
            targets = [start for start, end in collinear
                       if start > low and (start <= high or covered(piece.layer, horizontal, track, high, start))]
            if targets and min(targets) != high:
                high, high_extension, moved = min(targets), None, moved + 1
        if free_low:
            targets = [end for start, end in collinear
                       if end < high and (end >= low or covered(piece.layer, horizontal, track, end, low))]
            if targets and max(targets) != low:
                low, low_extension, moved = max(targets), None, moved + 1

        # Old segments across the track: a free end inside one stops on its
        # centre line
        for other in old:
            (a1, b1), (a2, b2) = other.points
            if other.layer != piece.layer or (a1, b1) == (a2, b2) or (b1 == b2) == horizontal:
                continue
            box = other.shapes[0][1]
            across = b1 if b1 == b2 else a1
            span = sorted((a1, a2) if b1 == b2 else (b1, b2))
            if not span[0] <= track <= span[1]:
                continue
            low_edge, high_edge = (box[1], box[3]) if b1 == b2 else (box[0], box[2])
            if free_high and low_edge <= high <= high_edge and high != across and low < across:
                high, high_extension, moved = across, None, moved + 1
            elif free_low and low_edge <= low <= high_edge and low != across and high > across:
                low, low_extension, moved = across, None, moved + 1
        if low == high:
            moved += 1
            continue
        points = ((low, track), (high, track)) if horizontal else ((track, low), (track, high))
        kept.append(Piece("seg", piece.layer, points, taper=piece.taper, extensions=(low_extension, high_extension)))
    return kept, moved


def read_markers(path):
    """Type, sources and box of each marker of a router report"""
    markers = []
    current = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            current = [line.split(":", 1)[1].strip()]
        elif line.startswith("srcs:") and current is not None:
            current.append(" ".join(sorted(line.split(":", 1)[1].split())))
        elif line.startswith("bbox") and current is not None:
            current.append(line.split("=", 1)[1].strip())
            markers.append(tuple(current))
            current = None
        elif line and current is None and not line.startswith(("srcs:", "bbox")):
            raise EcoError(f"{path}: unparsed line {line[:80]}")
    return markers


def markers(arguments):
    """Router markers of the ECO layout that the start layout does not have"""
    start = Counter(read_markers(arguments.start))
    eco = Counter(read_markers(arguments.eco))
    new = sorted((eco - start).elements())
    gone = sorted((start - eco).elements())
    print(f"eco markers: {sum(start.values())} in the start layout, {sum(eco.values())} after the ECO, "
          f"{len(new)} new, {len(gone)} gone")
    for marker in new:
        print(f"  new: {' | '.join(marker)}")
    for marker in gone:
        print(f"  gone: {' | '.join(marker)}")
    if new:
        raise EcoError(f"{len(new)} router markers that the start layout does not have")
    print("eco markers: PASS, no marker beyond the start layout's")


def block(arguments):
    """Keep-outs around the new markers between new wiring and held metal

    The scratch session holds every other net as special wiring, against
    which the router does not apply the corner and end-of-line rules; a
    marker of the spliced layout becomes a routing keep-out on its layer for
    the next round. Connectivity markers cannot be kept out and stop."""
    plan = json.load(open(arguments.plan))
    routed = {plain(item["net"]) for item in plan["route"]}
    routed |= {new for old, new in plan["renames"]} | {old for old, new in plan["renames"]}
    start = Counter(read_markers(arguments.start))
    eco = Counter(read_markers(arguments.eco))
    new = sorted((eco - start).elements())
    keep_outs = []
    for kind, sources, bbox in new:
        nets = {plain(word[4:]) for word in sources.split() if word.startswith("net:")}
        if kind in CONNECTIVITY_MARKERS:
            raise EcoError(f"{kind} marker of {' '.join(sorted(nets))} at {bbox}: no keep-out can mend it")
        if not nets & routed:
            raise EcoError(f"{kind} marker at {bbox} between nets that the ECO did not route: {' '.join(sorted(nets))}")
        match = re.match(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s+on Layer (\S+)", bbox)
        if not match:
            raise EcoError(f"unparsed marker box {bbox}")
        x1, y1, x2, y2 = (int(round(float(value) * arguments.units)) for value in match.groups()[:4])
        margin = arguments.margin
        keep_outs.append(f"{match.group(5)} {x1 - margin} {y1 - margin} {x2 + margin} {y2 + margin}")
    earlier = [line.strip() for line in open(arguments.blockages)] if arguments.append else []
    with open(arguments.blockages, "w") as handle:
        handle.write("".join(f"{line}\n" for line in earlier + keep_outs))
    print(f"eco keep-outs: {len(new)} new markers, {len(keep_outs)} keep-outs added, "
          f"{len(earlier) + len(keep_outs)} in all")


CONNECTIVITY_MARKERS = {"Open", "Tie", "DeadEnd", "Overlap"}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("patch", help="change list onto the routed DEF")
    command.add_argument("--start", required=True, help="routed DEF of the start database")
    command.add_argument("--changes", required=True, help="change list (JSON)")
    command.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    command.add_argument("--cut-layers", default="M1-M4", help="metals whose wires a cut may remove")
    command.add_argument("--out", required=True, help="patched DEF")
    command.add_argument("--plan", required=True, help="routing plan (JSON)")
    command.add_argument("--changed", required=True, help="list of the changed nets for the wiring comparison")

    command = commands.add_parser("hold", help="scratch DEF with every other net held as special wiring")
    command.add_argument("--patched", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--blockages", help="routing keep-outs, one 'LAYER X1 Y1 X2 Y2' line each in database units")

    command = commands.add_parser("splice", help="routed wiring of the scratch session into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--routed", required=True, help="DEF written by the scratch session")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--new-layers", default="M1-M4", help="metals the new wiring may use")
    command.add_argument("--out", required=True)

    command = commands.add_parser("markers", help="router markers of the ECO layout beyond the start's")
    command.add_argument("--start", required=True, help="router report of the start layout")
    command.add_argument("--eco", required=True, help="router report of the ECO layout")

    command = commands.add_parser("block", help="routing keep-outs around the new markers")
    command.add_argument("--start", required=True, help="router report of the start layout")
    command.add_argument("--eco", required=True, help="router report of the spliced layout")
    command.add_argument("--plan", required=True)
    command.add_argument("--blockages", required=True, help="keep-out file to write")
    command.add_argument("--append", action="store_true", help="keep the keep-outs already in the file")
    command.add_argument("--margin", type=int, default=30, help="margin around a marker, database units")
    command.add_argument("--units", type=int, default=1000, help="database units per micron")

    arguments = parser.parse_args()
    try:
        {"patch": patch, "hold": hold, "splice": splice, "markers": markers, "block": block}[arguments.command](arguments)
    except (EcoError, OSError, KeyError, ValueError) as error:
        print(f"eco wiring: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
