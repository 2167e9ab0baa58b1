#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import time
from collections import Counter, defaultdict

# masks that a metal-only change may alter; every other layer stays as released
CHANGE_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5")
JOINT_LAYERS = ("M2", "M3", "M4", "M5")
JOINT_LENGTH = 72
HELD_SHAPE = "COREWIRE"
BRANCH_SUFFIX = "_metal_branch"
BRANCH_PIN = "metal_branch_pin"


class StepError(Exception):
    pass


# library

class Library:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        units = 1000
        lines = []
        quoted = False
        for raw in open(path):
            if raw.count('"') % 2:
                quoted = not quoted
                continue
            if not quoted:
                lines.append(raw.split("#", 1)[0].split())
        lines.append(["END", "LIBRARY"])
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(float(words[2]))
            elif words[:1] == ["PROPERTYDEFINITIONS"]:
                index = skip_to(lines, index, ["END", "PROPERTYDEFINITIONS"])
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self.read_layer(lines, index, words[1], units)
            elif words[:1] == ["VIA"] and len(words) >= 2:
                index = self.read_via(lines, index, words[1], units)
            elif words[:1] == ["VIARULE"]:
                index = skip_to(lines, index, ["END", words[1]])
            elif words[:1] == ["MACRO"]:
                index = self.read_macro(lines, index, words[1], units)

    def read_layer(self, lines, index, name, units):
        layer = {"kind": None, "width": 0, "spacing": 0}
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["TYPE"]:
                layer["kind"] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3 and not layer["width"]:
                layer["width"] = round(float(words[1]) * units)
            elif words[:1] == ["SPACING"] and len(words) == 3 and not layer["spacing"]:
                layer["spacing"] = round(float(words[1]) * units)
            elif words[:1] == ["AREA"] and len(words) >= 3 and words[2] == ";":
                layer["area"] = round(float(words[1]) * units * units)
            index += 1
        self.layers[name] = layer
        return index + 1

    def read_via(self, lines, index, name, units):
        shapes = []
        layer = None
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, lef_rect(words[1:5], units)))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name, units):
        macro = {"size": (0, 0), "pins": {}, "outputs": set()}
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["SIZE"]:
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                shapes = []
                layer = None
                index += 1
                while lines[index][:2] != ["END", pin]:
                    words = lines[index]
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:2] == ["DIRECTION", "OUTPUT"]:
                        macro["outputs"].add(pin)
                    elif words[:1] == ["RECT"]:
                        values = words[3:7] if words[1] == "MASK" else words[1:5]
                        shapes.append((layer, lef_rect(values, units)))
                    elif words[:1] == ["POLYGON"]:
                        raise StepError(f"{name}/{pin}: polygon pins are not read")
                    index += 1
                macro["pins"][pin] = shapes
            elif words[:1] == ["OBS"]:
                index = skip_to(lines, index + 1, ["END"]) - 1
            index += 1
        self.macros[name] = macro
        return index + 1

    def routing(self, layer):
        return self.layers.get(layer, {}).get("kind") == "ROUTING"


def skip_to(lines, index, words):
    while lines[index] != words:
        index += 1
    return index + 1


def lef_rect(values, units):
    x1, y1, x2, y2 = (round(float(value) * units) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def orient_rect(rect, size, orient, origin, centred=False):
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in transforms:
        raise StepError(f"unknown orientation {orient}")
    move = transforms[orient]
    corners = [move(rect[0], rect[1]), move(rect[2], rect[3])]
    shift_x, shift_y = origin
    if not centred:
        outline = [move(0, 0), move(*size)]
        shift_x -= min(x for x, _ in outline)
        shift_y -= min(y for _, y in outline)
    xs = [x + shift_x for x, _ in corners]
    ys = [y + shift_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF

class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for number, line in enumerate(self.lines):
            if not line or line[0] == " ":
                continue
            words = line.split()
            if len(words) == 3 and words[2] == ";" and words[0] in (
                    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                self.sections[words[0]] = [number, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = number
            elif words[:2] == ["UNITS", "DISTANCE"] and words[3] != "1000":
                raise StepError(f"{path}: {words[3]} units per micron, the step reads 1000")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if self.sections.get(name, [None, None])[1] is None:
                raise StepError(f"{path}: no {name} section")
        self.vias = self.read_vias()
        self.rules = self.read_rules()
        self._components = None
        self._pins = None
        self.nets = {}
        for first, last in self.entries("NETS"):
            net = Net(self, first, last)
            if net.name in self.nets:
                raise StepError(f"{path}: net {net.name} appears twice")
            self.nets[net.name] = net

    def entries(self, section):
        start, end = self.sections.get(section, (None, None))
        if start is None:
            return
        first = None
        for number in range(start + 1, end):
            line = self.lines[number]
            if first is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise StepError(f"{self.path}:{number + 1}: unexpected line in {section}")
                first = number
            if line.rstrip().endswith(";"):
                yield first, number
                first = None
        if first is not None:
            raise StepError(f"{self.path}:{first + 1}: {section} entry without an end")

    def text(self, first, last):
        return "\n".join(self.lines[first:last + 1])

    def read_vias(self):
        vias = {}
        for first, last in self.entries("VIAS"):
            words = self.text(first, last).replace(";", " ").split()
            if "VIARULE" in words:
                vias[words[1]] = generated_via(words)
                continue
            shapes = []
            for position, word in enumerate(words):
                if word == "RECT" and words[position - 1] == "+":
                    x1, y1, x2, y2 = (int(words[position + offset]) for offset in (3, 4, 7, 8))
                    shapes.append((words[position + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif word == "POLYGON" and words[position - 1] == "+":
                    raise StepError(f"{self.path}: via {words[1]} has a polygon, which the step does not read")
            vias[words[1]] = shapes
        return vias

    def read_rules(self):
        rules = {}
        for first, last in self.entries("NONDEFAULTRULES"):
            words = self.text(first, last).split()
            widths = {}
            spacings = {}
            for position, word in enumerate(words):
                if word == "LAYER" and words[position - 1] == "+":
                    layer = words[position + 1]
                    if words[position + 2] == "WIDTH":
                        widths[layer] = int(words[position + 3])
                    if words[position + 4:position + 5] == ["SPACING"]:
                        spacings[layer] = int(words[position + 5])
            rules[words[1]] = {"width": widths, "spacing": spacings}
        return rules

    @property
    def components(self):
        if self._components is None:
            self._components = {}
            place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
            for first, last in self.entries("COMPONENTS"):
                text = self.text(first, last)
                words = text.split()
                match = place.search(text)
                if match:
                    self._components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
        return self._components

    @property
    def pins(self):
        if self._pins is None:
            self._pins = {}
            for first, last in self.entries("PINS"):
                words = self.text(first, last).replace(";", " ").split()
                shapes = []
                place = None
                position = 2
                while position < len(words):
                    if words[position] == "+" and words[position + 1] == "LAYER":
                        layer = words[position + 2]
                        position += 3
                        while words[position] != "(":
                            position += 2
                        x1, y1, x2, y2 = (int(words[position + offset]) for offset in (1, 2, 5, 6))
                        shapes.append((layer, (x1, y1, x2, y2)))
                        position += 8
                    elif words[position] == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER"):
                        place = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
                        position += 7
                    elif words[position] == "+" and words[position + 1] in ("POLYGON", "VIA"):
                        raise StepError(f"{self.path}: pin {words[1]} has a {words[position + 1]}, which the step "
                                        "does not read")
                    else:
                        position += 1
                self._pins[words[1]] = [
                    (layer, orient_rect(rect, (0, 0), place[2], place[:2], centred=True)) for layer, rect in shapes
                ] if place else []
        return self._pins

    def pin_shapes(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.pins.get(pin, [])
        if instance not in self.components:
            raise StepError(f"{self.path}: no placed component {instance}")
        master, x, y, orient = self.components[instance]
        macro = self.library.macros.get(master)
        if macro is None:
            raise StepError(f"no LEF view of {master}")
        if pin not in macro["pins"]:
            raise StepError(f"{master} has no pin {pin}")
        return [(layer, orient_rect(rect, macro["size"], orient, (x, y))) for layer, rect in macro["pins"][pin]]

    def drives(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return True
        master = self.components[instance][0]
        return pin in self.library.macros[master]["outputs"]

    def via_shapes(self, name):
        shapes = self.library.vias.get(name)
        if shapes is None:
            shapes = self.vias.get(name)
        if shapes is None:
            raise StepError(f"{self.path}: via {name} is defined neither in the LEFs nor in the DEF")
        return shapes

    def far_layer(self, via, layer):
        metals = [name for name, _ in self.via_shapes(via) if self.library.routing(name)]
        others = [name for name in dict.fromkeys(metals) if name != layer]
        if len(others) != 1:
            raise StepError(f"{self.path}: via {via} does not continue a path on {layer}")
        return others[0]


def generated_via(words):
    def values(key, count):
        position = words.index(key) + 1
        return [int(word) for word in words[position:position + count]]
    if "PATTERN" in words:
        raise StepError(f"via {words[1]} has a cut pattern, which the step does not read")
    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_width, cut_height = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    origin_x, origin_y = values("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
    offsets = values("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    left, bottom = origin_x - width // 2, origin_y - height // 2
    shapes = [
        (layers[0], (left - bottom_x + offsets[0], bottom - bottom_y + offsets[1],
                     left + width + bottom_x + offsets[0], bottom + height + bottom_y + offsets[1])),
        (layers[2], (left - top_x + offsets[2], bottom - top_y + offsets[3],
                     left + width + top_x + offsets[2], bottom + height + top_y + offsets[3])),
    ]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = bottom + row * (cut_height + space_y)
            shapes.append((layers[1], (x, y, x + cut_width, y + cut_height)))
    return shapes


# wiring

class Element:
    __slots__ = ("kind", "layer", "points", "via", "patch", "taper", "status")

    def __init__(self, kind, layer, points, via=None, patch=None, taper=None, status="ROUTED"):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.patch = patch
        self.taper = taper
        self.status = status

    def key(self):
        return (self.kind, self.layer, self.points, self.via, self.patch, self.taper, self.status)

    def text(self):
        taper = {None: "", "": " TAPER"}.get(self.taper, f" TAPERRULE {self.taper}")
        start = self.points[0]
        head = f"{self.layer}{taper} ( {start[0]} {start[1]}{extension_text(start)} )"
        if self.kind == "wire":
            end = self.points[1]
            x = "*" if end[0] == start[0] else str(end[0])
            y = "*" if end[1] == start[1] else str(end[1])
            return f"{head} ( {x} {y}{extension_text(end)} )"
        if self.kind == "via":
            return f"{head} {self.via}"
        return f"{head} RECT ( {' '.join(str(value) for value in self.patch)} )"

    def length(self):
        if self.kind != "wire":
            return 0
        (x1, y1, _), (x2, y2, _) = self.points
        return abs(x2 - x1) + abs(y2 - y1)


def extension_text(point):
    return "" if point[2] is None else f" {point[2]}"


class Net:
    def __init__(self, design, first, last):
        self.design = design
        self.first = first
        self.last = last
        self.raw = design.text(first, last)
        match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", self.raw)
        self.header = (self.raw[:match.start()] if match else self.raw).rstrip().rstrip(";").rstrip()
        self.wiring = self.raw[match.start():] if match else ""
        words = self.header.split()
        self.name = words[1]
        self.connections = []
        self.properties = []
        position = 2
        while position < len(words):
            if words[position] == "(":
                self.connections.append((words[position + 1], words[position + 2]))
                position = words.index(")", position) + 1
            elif words[position] == "+":
                self.properties.append(tuple(words[position + 1:position + 3]))
                position += 3
            else:
                raise StepError(f"{design.path}: net {self.name}: cannot read '{words[position]}'")
        self.rule = dict(self.properties).get("NONDEFAULTRULE")
        self.use = dict(self.properties).get("USE", "SIGNAL")
        self._elements = None
        self._trailer = ""

    @property
    def elements(self):
        if self._elements is None:
            self._elements, self._trailer = parse_wiring(self.wiring, self.design, self.name)
        return self._elements

    @property
    def trailer(self):
        self.elements
        return self._trailer

    def width(self, element):
        library = self.design.library
        rule = self.rule if element.taper is None else (element.taper or None)
        if rule:
            if rule not in self.design.rules:
                raise StepError(f"net {self.name}: no rule {rule}")
            width = self.design.rules[rule]["width"].get(element.layer)
            if width:
                return width
        return library.layers[element.layer]["width"]

    def shapes(self, element):
        if element.kind == "via":
            x, y = element.points[0][:2]
            return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                    for layer, rect in self.design.via_shapes(element.via)]
        if element.kind == "patch":
            x, y = element.points[0][:2]
            left, bottom, right, top = element.patch
            return [(element.layer, (x + left, y + bottom, x + right, y + top))]
        width = self.width(element)
        half = width // 2
        (x1, y1, ext1), (x2, y2, ext2) = element.points
        ext1 = half if ext1 is None else ext1
        ext2 = half if ext2 is None else ext2
        if y1 == y2:
            (x1, ext1), (x2, ext2) = sorted([(x1, ext1), (x2, ext2)])
            return [(element.layer, (x1 - ext1, y1 - half, x2 + ext2, y1 - half + width))]
        if x1 == x2:
            (y1, ext1), (y2, ext2) = sorted([(y1, ext1), (y2, ext2)])
            return [(element.layer, (x1 - half, y1 - ext1, x1 - half + width, y2 + ext2))]
        raise StepError(f"net {self.name}: diagonal wire {element.text()}")

    def layers(self, element):
        return [layer for layer, _ in self.shapes(element)]


def parse_wiring(text, design, name):
    words = text.replace(";", " ").split()
    elements = []
    position = 0
    status = "ROUTED"
    while position < len(words):
        if words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            status = words[position + 1]
            position = parse_path(words, position + 2, elements, status, design, name)
        elif words[position] == "NEW":
            position = parse_path(words, position + 1, elements, status, design, name)
        elif words[position] == "+":
            return elements, " ".join(words[position:])
        else:
            raise StepError(f"{design.path}: net {name}: cannot read wiring at '{words[position]}'")
    return elements, ""


def parse_path(words, position, elements, status, design, name):
    layer = words[position]
    position += 1
    taper = None
    last = None
    joined = False
    while position < len(words) and words[position] not in ("NEW", "+"):
        word = words[position]
        if word == "TAPER":
            taper = ""
            position += 1
        elif word == "TAPERRULE":
            taper = words[position + 1]
            position += 2
        elif word in ("STYLE", "MASK"):
            raise StepError(f"{design.path}: net {name}: {word} in wiring is not read")
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            point = (last[0] if values[0] == "*" else int(values[0]),
                     last[1] if values[1] == "*" else int(values[1]),
                     int(values[2]) if len(values) > 2 else None)
            if joined:
                elements.append(Element("wire", layer, (last, point), taper=taper, status=status))
            last = point
            joined = True
            position = end + 1
        elif word == "RECT":
            end = words.index(")", position)
            patch = tuple(int(value) for value in words[position + 2:end])
            elements.append(Element("patch", layer, ((last[0], last[1], None),), patch=patch, taper=taper,
                                    status=status))
            joined = False
            position = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", position)
            values = words[position + 2:end]
            last = (last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1]), None)
            joined = True
            position = end + 1
        else:
            if last is None:
                raise StepError(f"{design.path}: net {name}: via {word} without a point")
            if position + 1 < len(words) and words[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise StepError(f"{design.path}: net {name}: rotated via {word} is not read")
            elements.append(Element("via", layer, ((last[0], last[1], None),), via=word, taper=taper,
                                    status=status))
            layer = design.far_layer(word, layer)
            last = (last[0], last[1], None)
            joined = True
            position += 1
    return position


def entry_text(net, elements):
    lines = [net.header]
    status = None
    for element in elements:
        if element.status != status:
            lines.append(f"      + {element.status} {element.text()}")
            status = element.status
        else:
            lines.append(f"      NEW {element.text()}")
    if net.trailer:
        lines.append(f"      {net.trailer}")
    lines[-1] += " ;"
    return "\n".join(lines)


# connectivity

def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def neighbours(net, elements):
    library = net.design.library
    metal = [[(layer, rect) for layer, rect in net.shapes(element) if library.routing(layer)]
             for element in elements]
    links = [set() for _ in elements]
    by_layer = defaultdict(list)
    for index, shapes in enumerate(metal):
        for layer, rect in shapes:
            by_layer[layer].append((rect, index))
    for items in by_layer.values():
        items.sort()
        for position, (rect, index) in enumerate(items):
            for other_rect, other in items[position + 1:]:
                if other_rect[0] > rect[2]:
                    break
                if other != index and touching(rect, other_rect):
                    links[index].add(other)
                    links[other].add(index)
    return metal, links


def contacts(metal, pin_shapes):
    found = []
    for shapes in metal:
        pins = set()
        for layer, rect in shapes:
            for connection, pin_layer, pin_rect in pin_shapes:
                if layer == pin_layer and touching(rect, pin_rect):
                    pins.add(connection)
        found.append(pins)
    return found


def pin_shapes(design, connections):
    return [(connection, layer, rect) for connection in connections for layer, rect in design.pin_shapes(connection)]


def wire_graph(net, elements):
    # the wiring as a graph on its points: a wire joins its two ends, a via its two metals
    design = net.design
    metal = [[(layer, rect) for layer, rect in net.shapes(element) if design.library.routing(layer)]
             for element in elements]
    ends = {}
    points = defaultdict(set)
    for index, element in enumerate(elements):
        if element.kind == "wire":
            ends[index] = [(x, y, element.layer) for x, y, _ in element.points]
        elif element.kind == "via":
            x, y = element.points[0][:2]
            layers = list(dict.fromkeys(layer for layer, _ in metal[index]))
            ends[index] = [(x, y, layers[0]), (x, y, layers[-1])]
        for node in ends.get(index, []):
            points[node[2]].add(node[:2])
    edges = []
    for index, (first, second) in ends.items():
        chain = [first, second]
        if elements[index].kind == "wire":
            # a point of another element inside a wire splits it into pieces
            chain = sorted(chain + [(x, y, first[2]) for x, y in points[first[2]]
                                    if (x, y) not in (first[:2], second[:2]) and between(first, second, x, y)])
        edges.extend((index, a, b) for a, b in zip(chain, chain[1:]))
    incident = defaultdict(set)
    for number, (_, a, b) in enumerate(edges):
        incident[a].add(number)
        incident[b].add(number)
    return metal, edges, incident


def cut_branches(net, lost, removed=()):
    # walk back from each lost pin, and from wire already removed, while the wire there leads nowhere else
    elements = net.elements
    metal, edges, incident = wire_graph(net, elements)
    keep_pins = contacts(metal, pin_shapes(net.design, net.connections))
    lost_pins = contacts(metal, pin_shapes(net.design, lost))
    gone = {number for number, (index, _, _) in enumerate(edges) if index in removed}
    stack = [number for number, (index, _, _) in enumerate(edges) if lost_pins[index] and not keep_pins[index]]
    for number in gone:
        _, a, b = edges[number]
        stack.extend(incident[a] | incident[b])
    while stack:
        number = stack.pop()
        index, a, b = edges[number]
        if number in gone or keep_pins[index]:
            continue
        live_a = incident[a] - gone - {number}
        live_b = incident[b] - gone - {number}
        if not live_a or not live_b:
            gone.add(number)
            stack.extend(live_a | live_b)
    pieces = defaultdict(list)
    for number, (index, _, _) in enumerate(edges):
        pieces[index].append(number in gone)
    removed = set(removed) | {index for index, states in pieces.items() if all(states)}
    # a patch fills out the metal at a point and leaves with the last wire there
    for index, element in enumerate(elements):
        if element.kind == "patch":
            node = (element.points[0][0], element.points[0][1], element.layer)
            if incident[node] and incident[node] <= gone:
                removed.add(index)
    return sorted(removed)


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def small_pieces(net, cut):
    # metal left at the ends of the cut that, joined with what touches it on its layer, is below the layer's minimum
    # area; the wire that the cut removes there had given it that area
    elements = net.elements
    _, edges, incident = wire_graph(net, elements)
    library = net.design.library
    gone = {number for number, (index, _, _) in enumerate(edges) if index in cut}
    kept = [(layer, rect) for index, element in enumerate(elements) if index not in cut
            for layer, rect in net.shapes(element)]
    found = []
    for number in sorted(gone):
        for node in edges[number][1:]:
            if not incident[node] - gone:
                continue
            x, y, layer = node
            minimum = library.layers.get(layer, {}).get("area", 0)
            piece = [rect for shape_layer, rect in kept
                     if shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            grown = True
            while grown and piece and union_area(piece) < minimum:
                grown = False
                for shape_layer, rect in kept:
                    if shape_layer == layer and rect not in piece and any(
                            rect[0] <= other[2] and other[0] <= rect[2] and rect[1] <= other[3] and other[1] <= rect[3]
                            for other in piece):
                        piece.append(rect)
                        grown = True
            if piece and union_area(piece) < minimum:
                found.append((x, y, layer, union_area(piece), minimum))
    return found


def dead_ends(net, elements):
    _, _, incident = wire_graph(net, elements)
    pins = pin_shapes(net.design, net.connections)
    return sorted(node for node, numbers in incident.items() if len(numbers) == 1 and not any(
        layer == node[2] and rect[0] <= node[0] <= rect[2] and rect[1] <= node[1] <= rect[3]
        for _, layer, rect in pins))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def between(first, second, x, y):
    if first[0] == second[0] == x:
        return min(first[1], second[1]) < y < max(first[1], second[1])
    if first[1] == second[1] == y:
        return min(first[0], second[0]) < x < max(first[0], second[0])
    return False


def parts(net, elements):
    # groups of elements joined by metal or through a pin, each with the pins it reaches
    metal, links = neighbours(net, elements)
    found = contacts(metal, pin_shapes(net.design, net.connections))
    on_pin = defaultdict(list)
    for index, pins in enumerate(found):
        for pin in pins:
            on_pin[pin].append(index)
    seen = set()
    groups = []
    for start in range(len(elements)):
        if start in seen:
            continue
        seen.add(start)
        stack = [start]
        members = set()
        reached = set()
        while stack:
            index = stack.pop()
            members.add(index)
            reached |= found[index]
            following = set(links[index])
            for pin in found[index]:
                following.update(on_pin[pin])
            for other in following - seen:
                seen.add(other)
                stack.append(other)
        groups.append((members, reached))
    return groups


def open_faults(net, elements):
    groups = parts(net, elements)
    reached = [pins for _, pins in groups if pins]
    floating = sum(len(members) for members, pins in groups if not pins)
    pins = set(net.connections)
    faults = []
    if floating:
        faults.append(f"{floating} wire shapes touch no pin")
    lone = pins - set().union(*reached)
    if len(pins) > 1 and len(reached) + len(lone) > 1:
        faults.append(f"pins in {len(reached) + len(lone)} parts"
                      + (f", {len(lone)} without wire ({', '.join('/'.join(pin) for pin in sorted(lone)[:3])})"
                         if lone else ""))
    return faults


def passing(net, lost, cut):
    # Wire of the net that still touches a lost pin on the pin's own layer would short the pin's new net, and M2
    # over its M1 would shut the new net out. A pin with M2 of its own (the scan flop's D, SI and SE) is met by
    # wire on M2 with no via, so a wire that runs on through it is no dead end and the walk back keeps it.
    shapes = pin_shapes(net.design, lost)
    found = set()
    for index, element in enumerate(net.elements):
        if index in cut:
            continue
        for layer, rect in net.shapes(element):
            for _, pin_layer, area in shapes:
                if (layer == pin_layer and touching(rect, area)
                        or layer == "M2" and pin_layer == "M1" and overlapping(rect, area)):
                    found.add(index)
    return found


def overlapping(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# changes

def read_changes(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != ["instance", "pin", "old_net", "new_net"]:
        raise StepError(f"{path}: the header must be 'instance pin old_net new_net', tab-separated")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise StepError(f"{path}:{number}: four fields expected")
        rows.append(tuple(fields))
    if not rows:
        raise StepError(f"{path}: no change is listed")
    return rows


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_names(design, rows):
    # the table may give names without the DEF's escapes of bus brackets
    nets = {plain(name): name for name in design.nets}
    instances = {plain(name): name for name in design.components}
    converted = []
    for instance, pin, old, new in rows:
        if plain(instance) not in instances:
            raise StepError(f"{design.path}: no placed instance {instance}")
        for net in (old, new):
            if net != "-" and plain(net) not in nets:
                raise StepError(f"{design.path}: no net {net}")
        converted.append((instances[plain(instance)], pin, nets.get(plain(old), old), nets.get(plain(new), new)))
    return converted


def classify(design, rows):
    lost = defaultdict(list)
    gained = defaultdict(list)
    for instance, pin, old, new in rows:
        connection = (instance, pin)
        if new != "-":
            if new not in design.nets or connection not in design.nets[new].connections:
                raise StepError(f"{design.path}: {instance}/{pin} is not on {new}, as the changes say")
            gained[new].append(connection)
        if old != "-":
            if old not in design.nets:
                raise StepError(f"{design.path}: no net {old}, which {instance}/{pin} left")
            if connection in design.nets[old].connections:
                raise StepError(f"{design.path}: {instance}/{pin} is still on {old}")
            lost[old].append(connection)
    return lost, gained


# prepare: the cut, and the scratch design for the router

def distance(point, rect):
    x, y = point
    return max(rect[0] - x, 0, x - rect[2]) + max(rect[1] - y, 0, y - rect[3])


def centre(shapes):
    xs = [value for _, rect in shapes for value in (rect[0], rect[2])]
    ys = [value for _, rect in shapes for value in (rect[1], rect[3])]
    return ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)


def held_text(net, elements, library, design):
    bloat = {}
    if net.rule:
        rule = design.rules[net.rule]
        for layer, spacing in rule["spacing"].items():
            if layer in JOINT_LAYERS:
                bloat[layer] = max(spacing - library.layers[layer]["spacing"], 0)
    paths = []
    for element in elements:
        if element.kind == "via":
            bottom = next(layer for layer, _ in design.via_shapes(element.via) if library.routing(layer))
            x, y = element.points[0][:2]
            paths.append(f"{bottom} 0 + SHAPE {HELD_SHAPE} ( {x} {y} ) {element.via}")
            shapes = [(layer, rect) for layer, rect in net.shapes(element) if bloat.get(layer)]
        else:
            shapes = net.shapes(element)
        for layer, rect in shapes:
            # the router keeps the clock rule's wider spacing only from a wider shape
            grow = bloat.get(layer, 0)
            rect = (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)
            paths.append(rect_path(layer, rect))
    words = " ".join(f"( {instance} {pin} )" for instance, pin in net.connections)
    lines = [f"    - {net.name} {words} + USE {net.use}".replace("  +", " +")]
    for index, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}")
    lines[-1] += " ;"
    return "\n".join(lines)


def rect_path(layer, rect):
    # special wiring has no end extension; an odd width is drawn 1 nm wider, which only keeps the router further off
    x1, y1, x2, y2 = rect
    if x2 - x1 >= y2 - y1:
        width = (y2 - y1) + (y2 - y1) % 2
        y = y1 + width // 2
        return f"{layer} {width} + SHAPE {HELD_SHAPE} ( {x1} {y} ) ( {x2} {y} )"
    width = (x2 - x1) + (x2 - x1) % 2
    x = x1 + width // 2
    return f"{layer} {width} + SHAPE {HELD_SHAPE} ( {x} {y1} ) ( {x} {y2} )"


def prepare(args):
    started = time.time()
    library = Library(args.lef)
    design = Design(args.def_in, library)
    rows = def_names(design, read_changes(args.changes))
    lost, gained = classify(design, rows)

    removed = {}
    joiners = defaultdict(list, {name: list(connections) for name, connections in gained.items()})
    for name, connections in sorted(lost.items()):
        net = design.nets[name]
        own = [pin for pin in net.connections if pin not in gained.get(name, [])]
        cut = set(cut_branches(net, connections))
        over = passing(net, connections, cut)
        if over and len(own) > 1:
            # the pins that the wire over a lost pin served, apart from the driver's part, rejoin by branches
            cut |= over
            kept = [index for index in range(len(net.elements)) if index not in cut]
            groups = [({kept[member] for member in members}, pins)
                      for members, pins in parts(NetView(net, own), [net.elements[index] for index in kept])]
            main = max(groups, key=lambda group: (any(design.drives(pin) for pin in group[1]), len(group[1]),
                                                  len(group[0])), default=(set(), set()))
            joiners[name] += [pin for pin in own if pin not in main[1]]
            cut = set(cut_branches(NetView(net, sorted(main[1])), connections, cut | (set(kept) - main[0])))
        if len(own) - len(joiners[name]) + len(gained.get(name, [])) < 2:
            # a net left with one pin of its own has no use for the wire that remains at that pin
            cut = set(range(len(net.elements)))
        removed[name] = sorted(cut)

    # a net whose remaining wire offers no joint, a new net among them, is routed whole
    whole = {}
    candidates = {}
    for name, connections in sorted(joiners.items()):
        if not connections:
            continue
        net = design.nets[name]
        gone = set(removed.get(name, []))
        candidates[name] = [(index, net.shapes(element)[0][1]) for index, element in enumerate(net.elements)
                            if index not in gone and element.kind == "wire" and element.layer in JOINT_LAYERS
                            and element.length() >= JOINT_LENGTH]
        if not candidates[name]:
            removed[name] = list(range(len(net.elements)))
            whole[name] = "new" if not net.elements and set(net.connections) <= set(connections) else "whole"

    # a cut that leaves a piece of metal below its layer's minimum area reroutes its net whole
    for name, cut in sorted(removed.items()):
        if name in whole or not cut:
            continue
        small = small_pieces(design.nets[name], set(cut))
        if small:
            x, y, layer, area, minimum = small[0]
            print(f"metal small: {name} would keep {area} of {minimum} square units on {layer} at ( {x} {y} ), "
                  f"routed whole")
            removed[name] = list(range(len(design.nets[name].elements)))
            whole[name] = "whole"

    for name, cut in sorted(removed.items()):
        net = design.nets[name]
        high = sorted({layer for index in cut for layer in net.layers(net.elements[index])
                       if layer not in CHANGE_LAYERS})
        if high:
            raise StepError(f"the cut of net {name} would remove wire on {', '.join(high)}, above M5 and V4")
        if name not in whole:
            kept = [element for index, element in enumerate(net.elements) if index not in set(cut)]
            faults = open_faults(NetView(net, [pin for pin in net.connections if pin not in joiners[name]]), kept)
            if faults:
                raise StepError(f"the cut of net {name} leaves {'; '.join(faults)}")
        if name in lost:
            left = passing(net, lost[name], set(cut))
            if left:
                raise StepError(f"the cut of net {name} leaves {len(left)} wire shapes on pins that left it, "
                                f"the first {net.elements[min(left)].text()}")
    removed = {name: cut for name, cut in removed.items() if cut}

    branches = []
    joints = defaultdict(set)
    for name, connections in sorted(joiners.items()):
        if name in whole or not connections:
            continue
        net = design.nets[name]
        groups = defaultdict(list)
        for connection in connections:
            point = centre(design.pin_shapes(connection))
            joint = min(candidates[name], key=lambda item: (distance(point, item[1]), item[0]))[0]
            groups[joint].append(connection)
        for joint, members in sorted(groups.items()):
            number = len(branches)
            branches.append({"net": name, "branch": f"{name}{BRANCH_SUFFIX}{number}", "pin": f"{BRANCH_PIN}{number}",
                             "joint": net.elements[joint].text(), "shape": net.shapes(net.elements[joint])[0],
                             "line": [list(point[:2]) for point in net.elements[joint].points],
                             "connections": members})
            joints[name].add(joint)

    for branch in branches:
        if branch["branch"] in design.nets or branch["pin"] in design.pins:
            raise StepError(f"the name {branch['branch']} or {branch['pin']} is taken in {design.path}")

    routed = sorted(set(whole) | {branch["branch"] for branch in branches})
    scratch = write_scratch(args.scratch, design, library, joiners, whole, removed, branches, joints)
    plan = {
        "def": args.def_in,
        "sha256": sha256(args.def_in),
        "changes": rows,
        "lost": {name: [list(item) for item in items] for name, items in sorted(lost.items())},
        "gained": {name: [list(item) for item in items] for name, items in sorted(gained.items())},
        "rejoined": {name: [list(item) for item in items[len(gained.get(name, [])):]]
                     for name, items in sorted(joiners.items()) if len(items) > len(gained.get(name, []))},
        "whole": whole,
        "removed": {name: [design.nets[name].elements[index].text() for index in indices]
                    for name, indices in removed.items()},
        "branches": branches,
        "routed": routed,
        "held": scratch,
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(args.nets, "w") as handle:
        for name in sorted(set(lost) | set(gained)):
            handle.write(name + "\n")
    new = sum(1 for kind in whole.values() if kind == "new")
    print(f"metal change: {len(rows)} pin changes, {new} new nets, {len(gained) - new} nets gaining pins, "
          f"{len(lost)} losing pins")
    for name, indices in sorted(removed.items()):
        layers = Counter(design.nets[name].elements[index].layer for index in indices)
        rejoined = len(joiners[name]) - len(gained.get(name, []))
        print(f"metal cut: {name} loses {len(lost[name])} pins and {len(indices)} wire shapes "
              f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items())) or 'none'})"
              + (f", {rejoined} pins rejoin by branches" if rejoined else ""))
    for branch in branches:
        print(f"metal branch: {branch['branch']} joins {len(branch['connections'])} pins to {branch['joint']}")
    print(f"metal scratch: {len(routed)} nets to route, {scratch} nets held as special wiring, "
          f"{time.time() - started:.1f} s")


def write_scratch(path, design, library, joiners, whole, removed, branches, joints):
    lines = design.lines
    pins_start, pins_end = design.sections["PINS"]
    specials_start, specials_end = design.sections.get("SPECIALNETS", (None, None))
    nets_start, nets_end = design.sections["NETS"]
    held = 0
    with open(path, "w") as out:
        out.write("\n".join(lines[:pins_start]) + "\n")
        count = int(lines[pins_start].split()[1])
        out.write(f"PINS {count + len(branches)} ;\n")
        out.write("\n".join(lines[pins_start + 1:pins_end]) + "\n")
        for branch in branches:
            layer, rect = branch["shape"]
            x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
            out.write(f"    - {branch['pin']} + NET {branch['branch']} + DIRECTION INOUT + USE SIGNAL\n"
                      f"      + PORT\n"
                      f"        + LAYER {layer} ( {rect[0] - x} {rect[1] - y} ) ( {rect[2] - x} {rect[3] - y} )\n"
                      f"        + FIXED ( {x} {y} ) N ;\n")
        out.write(lines[pins_end] + "\n")
        if specials_start is not None:
            out.write("\n".join(lines[pins_end + 1:specials_start]) + "\n")
            specials = [design.text(specials_start + 1, specials_end - 1)]
            count = int(lines[specials_start].split()[1])
        else:
            out.write("\n".join(lines[pins_end + 1:nets_start]) + "\n")
            specials = []
            count = 0
        for name, net in design.nets.items():
            if name in whole:
                continue
            drop = set(removed.get(name, [])) | joints.get(name, set())
            elements = [element for index, element in enumerate(net.elements) if index not in drop]
            if joiners.get(name):
                net = NetView(net, [c for c in net.connections if c not in joiners[name]])
            specials.append(held_text(net, elements, library, design))
            held += 1
        out.write(f"SPECIALNETS {count + held} ;\n")
        out.write("\n".join(specials) + "\nEND SPECIALNETS\n")
        routed = []
        for name in sorted(whole):
            routed.append(design.nets[name].header + " ;")
        for branch in branches:
            words = " ".join(f"( {instance} {pin} )" for instance, pin in branch["connections"])
            routed.append(f"    - {branch['branch']} ( PIN {branch['pin']} ) {words} + USE SIGNAL ;")
        out.write(f"NETS {len(routed)} ;\n" + "\n".join(routed) + "\nEND NETS\n")
        out.write("\n".join(lines[nets_end + 1:]))
    return held


class NetView:
    # a net seen with another list of pins
    def __init__(self, net, connections):
        self.net = net
        self.connections = connections

    def __getattr__(self, name):
        return getattr(self.net, name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# splice: the routed wires back into the design

def splice(args):
    started = time.time()
    with open(args.plan) as handle:
        plan = json.load(handle)
    if sha256(args.def_in) != plan["sha256"]:
        raise StepError(f"{args.def_in} is not the DEF that the plan was made from")
    library = Library(args.lef)
    design = Design(args.def_in, library)
    routed = Design(args.routed, library)
    for name in plan["routed"]:
        if name not in routed.nets:
            raise StepError(f"{args.routed}: the router left out net {name}")
        unused = [element.via for element in routed.nets[name].elements
                  if element.kind == "via" and element.via not in library.vias and element.via not in design.vias]
        if unused:
            raise StepError(f"{args.routed}: net {name} uses via {unused[0]}, which {args.def_in} lacks")

    replaced = {}
    for name in sorted(set(plan["lost"]) | set(plan["gained"])):
        net = design.nets[name]
        removed = Counter(plan["removed"].get(name, []))
        elements = []
        for element in net.elements:
            text = element.text()
            if removed[text]:
                removed[text] -= 1
                continue
            elements.append(element)
        if +removed:
            raise StepError(f"net {name}: the plan removes wire that {args.def_in} lacks")
        if name in plan["whole"]:
            elements = list(routed.nets[name].elements)
        for branch in plan["branches"]:
            if branch["net"] != name:
                continue
            layer, rect = branch["shape"]
            for element in routed.nets[branch["branch"]].elements:
                # the router draws its way into the joint over the joint's own metal, which the net has already
                shapes = routed.nets[branch["branch"]].shapes(element)
                if all(shape_layer == layer and inside(shape, rect) for shape_layer, shape in shapes):
                    continue
                taper = "" if net.rule else element.taper
                if element.kind == "wire" and element.layer == layer:
                    for points in outside_line(element.points, branch["line"]):
                        elements.append(Element("wire", layer, points, taper=taper))
                    continue
                elements.append(Element(element.kind, element.layer, element.points, element.via, element.patch,
                                        taper, "ROUTED"))
        for element in elements:
            high = [layer for layer in net.layers(element) if layer not in CHANGE_LAYERS]
            if high and element.key() not in {item.key() for item in net.elements}:
                raise StepError(f"net {name}: the router drew {element.text()} on {high[0]}")
        replaced[net.first] = (net.last, entry_text(net, elements))

    with open(args.def_out, "w") as out:
        number = 0
        lines = design.lines
        chunks = []
        while number < len(lines):
            if number in replaced:
                last, text = replaced[number]
                chunks.append(text)
                number = last + 1
            else:
                chunks.append(lines[number])
                number += 1
        out.write("\n".join(chunks))
    print(f"metal splice: {len(replaced)} nets written into {args.def_out}, {time.time() - started:.1f} s")


def outside_line(points, line):
    # The parts of a wire beside the joint, where both lie on one line. The stretch that they would share puts the
    # net's metal on itself, which the router's check in a full session reports as an overlap.
    (x1, y1, extension1), (x2, y2, extension2) = points
    (joint_x1, joint_y1), (joint_x2, joint_y2) = line
    if y1 == y2 == joint_y1 == joint_y2:
        axis = 0
    elif x1 == x2 == joint_x1 == joint_x2:
        axis = 1
    else:
        return [points]
    (start, start_extension), (end, end_extension) = sorted([(points[0][axis], extension1),
                                                             (points[1][axis], extension2)])
    low, high = sorted([line[0][axis], line[1][axis]])
    if min(end, high) <= max(start, low):
        return [points]

    def point(value, extension):
        return (value, y1, extension) if axis == 0 else (x1, value, extension)

    pieces = []
    if start < low:
        pieces.append((point(start, start_extension), point(low, None)))
    if end > high:
        pieces.append((point(high, None), point(end, end_extension)))
    return pieces


# check: the spliced DEF against the start, net by net

def check(args):
    started = time.time()
    library = Library(args.lef)
    start = Design(args.def_in, library)
    result = Design(args.def_out, library)
    rows = def_names(start, read_changes(args.changes))
    faults = []

    for part, offset, before, after in (
            ("before the nets", 0, start.lines[:start.sections["NETS"][0] + 1],
             result.lines[:result.sections["NETS"][0] + 1]),
            ("after the nets", result.sections["NETS"][1], start.lines[start.sections["NETS"][1]:],
             result.lines[result.sections["NETS"][1]:])):
        if before != after:
            line = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b),
                        min(len(before), len(after)))
            faults.append(f"the DEF differs from the start {part}, first at line {offset + line + 1}")

    lost = defaultdict(list)
    gained = defaultdict(list)
    for instance, pin, old, new in rows:
        if old != "-":
            lost[old].append((instance, pin))
        if new != "-":
            gained[new].append((instance, pin))
    changed = set(lost) | set(gained)
    if set(start.nets) != set(result.nets):
        faults.append(f"net names differ: {len(set(result.nets) - set(start.nets))} added, "
                      f"{len(set(start.nets) - set(result.nets))} removed")
    for name in sorted(set(start.nets) & set(result.nets)):
        before = start.nets[name]
        after = result.nets[name]
        if name not in changed and before.raw == after.raw:
            continue
        if sorted(before.connections) != sorted(after.connections) or before.properties != after.properties:
            faults.append(f"net {name}: pins or properties differ from the start")
            continue
        if name not in changed:
            if Counter(e.key() for e in before.elements) != Counter(e.key() for e in after.elements):
                faults.append(f"net {name} is outside the change and its wiring differs from the start")
            elif before.trailer != after.trailer:
                faults.append(f"net {name} is outside the change and its properties differ from the start")

    pins_index = PinIndex(result)
    owners = {connection: name for name, net in result.nets.items() for connection in net.connections}
    added_length = Counter()
    removed_length = Counter()
    added_vias = Counter()
    removed_vias = Counter()
    kinds = {}
    for name in sorted(changed):
        if name not in start.nets or name not in result.nets:
            faults.append(f"net {name} of the changes is missing")
            continue
        before = start.nets[name]
        after = result.nets[name]
        old = Counter(e.key() for e in before.elements)
        new = Counter(e.key() for e in after.elements)
        removed = [e for e in before.elements if old[e.key()] > new[e.key()]]
        added = [e for e in after.elements if new[e.key()] > old[e.key()]]
        for net, elements, verb in ((before, removed, "removes"), (after, added, "adds")):
            high = sorted({layer for element in elements for layer in net.layers(element)
                           if layer not in CHANGE_LAYERS})
            if high:
                faults.append(f"net {name}: the change {verb} shapes on {', '.join(high)}")
        if removed and name not in lost:
            faults.append(f"net {name} lost no pin, yet {len(removed)} wire shapes were removed")
        if added and name not in gained and name not in lost:
            faults.append(f"net {name} gained and lost no pin, yet {len(added)} wire shapes were added")
        for net, elements, lengths, vias in ((before, removed, removed_length, removed_vias),
                                             (after, added, added_length, added_vias)):
            for element in elements:
                if element.kind == "via":
                    vias[cut_layer(net, element)] += 1
                elif element.kind == "wire":
                    lengths[element.layer] += element.length()
        kept = [after.shapes(e)[0] for e in after.elements if new[e.key()] <= old[e.key()] and e.kind != "via"]
        doubled = sum(1 for e in added if e.kind != "via" and any(
            layer == after.shapes(e)[0][0] and inside(after.shapes(e)[0][1], rect) for layer, rect in kept))
        if doubled:
            faults.append(f"net {name}: {doubled} added wire shapes lie on its old wire")
        along = [e for e in added if e.kind == "wire" and any(
            other is not e and other.kind == "wire" and run_along(e, other) for other in after.elements)]
        if along:
            faults.append(f"net {name}: {len(along)} added wires run along another wire of the net, the first "
                          f"{along[0].text()}")
        touched = foreign_pins(result, after, pins_index)
        if touched:
            (instance, pin), layer, (x, y) = touched[0]
            owner = owners.get((instance, pin), "no signal net")
            faults.append(f"net {name}: its wire touches {len(touched)} pins that are not on it, the first "
                          f"{instance}/{pin} ({owner}) on {layer} at ({x / 1000:.3f}, {y / 1000:.3f})")
        ends = dead_ends(after, after.elements)
        if ends:
            x, y, layer = ends[0]
            faults.append(f"net {name}: {len(ends)} dead ends, the first at ({x / 1000:.3f}, {y / 1000:.3f}) "
                          f"on {layer}")
        for fault in open_faults(after, after.elements):
            faults.append(f"net {name}: {fault}")
        kinds[name] = ("new" if not before.elements and name not in lost
                       and set(after.connections) <= set(gained[name]) else
                       "+".join(kind for kind, table in (("gained", gained), ("cut", lost)) if name in table))

    lines = [f"Metal-only change: {args.def_out}", f"start: {args.def_in}", f"changes: {args.changes}", ""]
    lines.append(f"nets rerouted: {len(kinds)} ({sum(1 for kind in kinds.values() if kind == 'new')} new, "
                 f"{sum(1 for kind in kinds.values() if 'gained' in kind)} gained pins, "
                 f"{sum(1 for kind in kinds.values() if 'cut' in kind)} cut)")
    for name, kind in sorted(kinds.items()):
        lines.append(f"  {kind:12} {name}")
    lines.append("")
    lines.append("wire per layer (um)   added   removed")
    for layer in sorted(set(added_length) | set(removed_length), key=layer_order):
        lines.append(f"  {layer:18} {added_length[layer] / 1000:7.2f} {removed_length[layer] / 1000:9.2f}")
    lines.append("vias per cut layer    added   removed")
    for layer in sorted(set(added_vias) | set(removed_vias), key=layer_order):
        lines.append(f"  {layer:18} {added_vias[layer]:7d} {removed_vias[layer]:9d}")
    lines.append("")
    lines.append(f"self-check against the start, {len(start.nets)} nets, {len(changed)} in the change: "
                 + ("FAIL" if faults else "PASS"))
    lines.extend(f"  {fault}" for fault in faults[:40])
    if len(faults) > 40:
        lines.append(f"  and {len(faults) - 40} more")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"metal check: {'FAIL' if faults else 'PASS'}, {time.time() - started:.1f} s")
    return 1 if faults else 0


def run_along(first, second):
    # two wires on one layer and one line that share a stretch of it
    if first.layer != second.layer:
        return False
    (ax1, ay1, _), (ax2, ay2, _) = first.points
    (bx1, by1, _), (bx2, by2, _) = second.points
    if ay1 == ay2 == by1 == by2:
        spans = sorted([ax1, ax2]), sorted([bx1, bx2])
    elif ax1 == ax2 == bx1 == bx2:
        spans = sorted([ay1, ay2]), sorted([by1, by2])
    else:
        return False
    return min(spans[0][1], spans[1][1]) > max(spans[0][0], spans[1][0])


class PinIndex:
    # instance pins by place, to find the pins that a wire meets
    STEP = 5000

    def __init__(self, design):
        self.design = design
        self.cells = defaultdict(list)
        self.shapes = {}
        for name, (master, x, y, orient) in design.components.items():
            macro = design.library.macros.get(master)
            if macro is None:
                raise StepError(f"no LEF view of {master}")
            box = orient_rect((0, 0) + macro["size"], macro["size"], orient, (x, y))
            for cell in self.cover(box):
                self.cells[cell].append(name)

    def cover(self, box):
        step = self.STEP
        return [(column, row) for column in range(box[0] // step, box[2] // step + 1)
                for row in range(box[1] // step, box[3] // step + 1)]

    def near(self, box):
        return {name for cell in self.cover(box) for name in self.cells.get(cell, [])}

    def pins(self, instance):
        if instance not in self.shapes:
            master = self.design.components[instance][0]
            self.shapes[instance] = [((instance, pin), layer, rect)
                                     for pin in self.design.library.macros[master]["pins"]
                                     for layer, rect in self.design.pin_shapes((instance, pin))]
        return self.shapes[instance]


def foreign_pins(design, net, index):
    # pins, supply pins among them, that the net's metal meets on their own layer or whose cuts its cuts overlap
    own = set(net.connections)
    library = design.library
    found = []
    for element in net.elements:
        for layer, rect in net.shapes(element):
            for instance in sorted(index.near(rect)):
                for connection, pin_layer, area in index.pins(instance):
                    if connection in own or pin_layer != layer:
                        continue
                    if touching(rect, area) if library.routing(layer) else overlapping(rect, area):
                        found.append((connection, layer, ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)))
    return sorted(set(found))


def cut_layer(net, element):
    library = net.design.library
    return next(layer for layer, _ in net.design.via_shapes(element.via)
                if library.layers.get(layer, {}).get("kind") == "CUT")


def layer_order(name):
    return (int(re.sub(r"\D", "", name) or 0), name[0] == "V")


# plant: copies with one fault each, for the checks to find

def plant(args):
    library = Library(args.lef)
    design = Design(args.def_file, library)
    changed = {name for row in def_names(design, read_changes(args.changes)) for name in row[2:] if name != "-"}
    lines = design.lines
    if args.kind == "cut-m6":
        message = plant_cut(design, changed, args.bad_changes)
    elif args.kind == "untouched-m6":
        message = plant_move(design, changed)
    elif args.kind == "through-pin":
        message = plant_through(design, args)
    elif args.kind == "along":
        message = plant_along(design, changed)
    else:
        net = next((design.nets[name] for name in sorted(changed) if name in design.nets
                    and design.nets[name].elements), None)
        if net is None:
            raise StepError("no changed net has wire")
        if args.kind == "changed-m6":
            x, y = net.elements[0].points[0][:2]
            added = f"NEW M6 ( {x} {y} ) ( {x + 1000} * )"
            message = f"net {net.name}, an M6 wire of 1 um added at ({x / 1000:.3f}, {y / 1000:.3f}) um"
        else:
            via = next((element for other in design.nets.values() if other.name not in changed
                        for element in other.elements if element.kind == "via" and element.via == "VIA12"), None)
            if via is None:
                raise StepError("no VIA12 outside the change")
            x, y = via.points[0][:2]
            added = f"NEW M1 ( {x} {y} ) VIA12"
            message = f"net {net.name}, a VIA12 added on another net's at ({x / 1000:.3f}, {y / 1000:.3f}) um"
        lines[net.last] = lines[net.last].rstrip().rstrip(";").rstrip() + f"\n      {added} ;"
    with open(args.bad, "w") as handle:
        handle.write("\n".join(lines))
    print(f"planted: {message}")


def append_wiring(design, net, elements):
    lines = design.lines
    lines[net.last] = (lines[net.last].rstrip().rstrip(";").rstrip()
                       + "".join(f"\n      NEW {element.text()}" for element in elements) + " ;")


def plant_through(design, args):
    # a net cut by the walk back alone, which keeps a wire that runs on through a pin that left the net
    if not args.start:
        raise StepError("through-pin needs --start")
    start = Design(args.start, design.library)
    lost = defaultdict(list)
    for instance, pin, old, _ in def_names(start, read_changes(args.changes)):
        if old != "-":
            lost[old].append((instance, pin))
    for name, connections in sorted(lost.items()):
        net = start.nets[name]
        cut = cut_branches(net, connections)
        left = passing(net, connections, set(cut))
        if not any(layer == pin_layer and touching(rect, area) for index in left
                   for layer, rect in net.shapes(net.elements[index])
                   for _, pin_layer, area in pin_shapes(start, connections)):
            continue
        kept = [element for index, element in enumerate(net.elements) if index not in set(cut)]
        target = design.nets[name]
        design.lines[target.first:target.last + 1] = entry_text(target, kept).split("\n")
        return f"net {name}, cut by the walk back alone, keeps {len(left)} wire shapes on pins that left it"
    raise StepError("no net keeps wire on a lost pin after the walk back")


def plant_along(design, changed):
    # a wire over two wires of a changed net that meet end to end on one line
    for name in sorted(changed):
        net = design.nets.get(name)
        if net is None:
            continue
        wires = [element for element in net.elements if element.kind == "wire"]
        for first in wires:
            for second in wires:
                ends = {point[:2] for point in first.points} & {point[:2] for point in second.points}
                if first is second or len(ends) != 1 or first.layer != second.layer:
                    continue
                outer = [point[:2] for point in first.points + second.points if point[:2] not in ends]
                if outer[0][0] != outer[1][0] and outer[0][1] != outer[1][1]:
                    continue
                if not all(run_along(Element("wire", first.layer, ((*outer[0], None), (*outer[1], None))), wire)
                           for wire in (first, second)):
                    continue
                added = Element("wire", first.layer, ((*outer[0], None), (*outer[1], None)))
                append_wiring(design, net, [added])
                return f"net {name}, {added.text()} added over two of its wires"
    raise StepError("no changed net has two wires end to end on one line")


def plant_move(design, changed):
    move = re.compile(r"^(\s*(?:NEW|\+ ROUTED) M6 \( \d+ )(\d+)( \) \( \d+ \* \).*)$")
    for name, net in design.nets.items():
        if name in changed:
            continue
        for number in range(net.first, net.last + 1):
            match = move.match(design.lines[number])
            if match:
                y = int(match.group(2))
                design.lines[number] = f"{match.group(1)}{y + 64}{match.group(3)}"
                return f"net {name}, M6 wire at y {y / 1000:.3f} um moved up one track"
    raise StepError("no M6 wire outside the change")


def plant_cut(design, changed, bad_changes):
    # a pin whose branch rises to M6 leaves its net, as a change that the cut must refuse
    if not bad_changes:
        raise StepError("cut-m6 needs --bad-changes")
    for name, net in design.nets.items():
        if name in changed or net.use != "SIGNAL" or "VIA56" not in net.wiring or len(net.connections) < 3:
            continue
        for connection in net.connections:
            if connection[0] == "PIN":
                continue
            rest = NetView(net, [other for other in net.connections if other != connection])
            cut = cut_branches(rest, [connection])
            if not any(layer == "V5" for index in cut for layer in net.layers(net.elements[index])):
                continue
            pattern = re.compile(r"\(\s*" + re.escape(connection[0]) + r"\s+" + re.escape(connection[1]) + r"\s*\)\s?")
            text, count = pattern.subn("", design.text(net.first, net.last), count=1)
            if count != 1:
                continue
            design.lines[net.first:net.last + 1] = text.split("\n")
            with open(bad_changes, "w") as handle:
                handle.write(f"instance\tpin\told_net\tnew_net\n{connection[0]}\t{connection[1]}\t{name}\t-\n")
            return f"net {name} loses {connection[0]}/{connection[1]}, whose branch rises to M6"
    raise StepError("no pin whose branch rises to M6")


def main():
    parser = argparse.ArgumentParser(description="Metal-only change on a routed DEF: the cut of lost pins, the "
                                     "scratch design for the router, the splice of its wires, and the check.")
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    common.add_argument("--def-in", required=True, help="the connected DEF, with every wire as released")
    step = commands.add_parser("prepare", parents=[common], help="cut lost pins and write the scratch DEF")
    step.add_argument("--changes", required=True)
    step.add_argument("--scratch", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--nets", required=True, help="list of the changed nets")
    step = commands.add_parser("splice", parents=[common], help="write the routed wires into the DEF")
    step.add_argument("--plan", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--def-out", required=True)
    step = commands.add_parser("check", parents=[common], help="compare the result with the start, net by net")
    step.add_argument("--changes", required=True)
    step.add_argument("--def-out", required=True)
    step.add_argument("--report", required=True)
    step = commands.add_parser("plant", help="a copy of a DEF with one fault")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--def-file", required=True, help="the result, or for cut-m6 the connected DEF")
    step.add_argument("--bad", required=True)
    step.add_argument("--bad-changes", help="for cut-m6, the changes that go with the planted DEF")
    step.add_argument("--start", help="for through-pin, the connected DEF")
    step.add_argument("--kind", choices=("cut-m6", "untouched-m6", "changed-m6", "short", "through-pin", "along"),
                      required=True)
    args = parser.parse_args()
    try:
        return {"prepare": prepare, "splice": splice, "check": check, "plant": plant}[args.command](args) or 0
    except (StepError, OSError) as error:
        print(f"metal {args.command}: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
