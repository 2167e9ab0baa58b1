import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the abstract under test")
parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
parser.add_argument("--gds", required=True, help="the routed layout's GDS")
parser.add_argument("--macro-lefs", nargs="+", required=True, help="views of the macros, which the GDS leaves empty")
args = parser.parse_args()

# metal layers and their GDS numbers, as the flow's GDS writes them
metals = {f"M{level}": 19 if level == 1 else 10 * level for level in range(1, 10)}
pin_datatype = 251

# DEF orientations as KLayout's fixed transformations
orientations = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL abstract: {message}")


def statements(path):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


# Macros of a LEF: {name: {"size": (w, h), "pins": {pin: {...}}, "obs": [(layer, box)]}}, in microns.
# Every statement inside a macro is either known here or fails the check as unparsed.
def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    section = None
    for words in statements(path):
        while words:
            keyword = words[0]
            if section == "properties":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    section = None
                    words = words[1:]
                words = words[1:]
                continue
            if macro is None:
                if keyword == "MACRO":
                    macro = {"size": None, "pins": {}, "obs": []}
                    macros[words[1]] = macro
                    words = words[2:]
                elif keyword == "PROPERTYDEFINITIONS":
                    section = "properties"
                    words = words[1:]
                else:
                    words = words[1:]
                continue
            if keyword == "END" and len(words) >= 2 and words[1] in macros and macros[words[1]] is macro and pin is None:
                macro = None
                words = words[2:]
            elif keyword == "END" and section in ("port", "obs"):
                section = "pin" if section == "port" else None
                words = words[1:]
            elif keyword == "END" and pin is not None and len(words) >= 2 and words[1] == pin["name"]:
                pin = None
                section = None
                words = words[2:]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
                break
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
                words = words[2:]
            elif keyword == "PORT":
                section = "port"
                words = words[1:]
            elif keyword == "OBS":
                section = "obs"
                words = words[1:]
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
                break
            elif keyword == "RECT" and section in ("port", "obs"):
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                (pin["shapes"] if section == "port" else macro["obs"]).append((layer, box))
                break
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
                break
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
                break
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN", "PROPERTY", "SHAPE"):
                break
            else:
                sys.exit(f"FAIL abstract: unparsed LEF statement in {path}: {' '.join(words)}")
    return macros


def read_def(path):
    units = None
    die = None
    pins = {}
    components = []
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            buffer += words
            if buffer[-1] != ";":
                continue
            record, buffer = buffer, []
            if section == "PINS":
                pins[record[1]] = read_def_pin(record)
            else:
                components.append(record)
    if units is None or die is None or not pins:
        sys.exit(f"FAIL abstract: {path} has no units, die area or pins")
    return units, die, pins, components


def read_def_pin(record):
    pin = {"direction": None, "use": None, "shapes": [], "place": None}
    position = 2
    while position < len(record):
        word = record[position]
        if word == "LAYER":
            start = record.index("(", position)
            numbers = [int(value) for value in record[start:start + 8] if value not in "()"]
            pin["shapes"].append((record[position + 1], tuple(numbers)))
        elif word in ("FIXED", "PLACED", "COVER"):
            pin["place"] = (int(record[position + 2]), int(record[position + 3]), record[position + 5])
        elif word == "DIRECTION":
            pin["direction"] = record[position + 1]
        elif word == "USE":
            pin["use"] = record[position + 1]
        elif word in ("POLYGON", "VIA"):
            sys.exit(f"FAIL abstract: pin {record[1]} has a {word} shape, which this check does not read")
        position += 1
    if pin["place"] is None:
        sys.exit(f"FAIL abstract: pin {record[1]} is not placed in the routed layout")
    return pin


def edges(box, width, height):
    found = [name for name, touches in (("west", box.left <= 0), ("east", box.right >= width),
                                        ("south", box.bottom <= 0), ("north", box.top >= height)) if touches]
    return "/".join(found) or "inside"


lef_macros = read_lef(args.lef)
if len(lef_macros) != 1:
    sys.exit(f"FAIL abstract: {args.lef} holds {len(lef_macros)} macros, not one")
block = next(iter(lef_macros.values()))
units, die, def_pins, components = read_def(args.def_file)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
scale = 1 / layout.dbu


def from_microns(box):
    return db.Box(*(round(value * scale) for value in box))


# the routed layout's pins, in the abstract's frame (the die's lower left corner at the origin)
def_scale = scale / units
origin = db.Trans(db.Vector(-round(die[0] * def_scale), -round(die[1] * def_scale)))
width = round((die[2] - die[0]) * def_scale)
height = round((die[3] - die[1]) * def_scale)
if block["size"] is None or from_microns((0, 0) + block["size"]) != db.Box(0, 0, width, height):
    fail(f"size {block['size']} of the abstract differs from the routed die {(die[2] - die[0]) / units} by {(die[3] - die[1]) / units}")

# pins: the same names, and every pin with the same direction and shapes on the same layers
lef_pin_names = set(block["pins"])
def_pin_names = set(def_pins)
for name in sorted(def_pin_names - lef_pin_names):
    fail(f"pin {name} of the routed layout is missing in the abstract")
for name in sorted(lef_pin_names - def_pin_names):
    fail(f"pin {name} of the abstract is not in the routed layout")


def describe(shapes):
    return ", ".join(f"{layer} {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} on the "
                     f"{edges(box, width, height)} edge" for layer, box in shapes[:2])


moved = 0
for name in sorted(lef_pin_names & def_pin_names):
    lef_pin = block["pins"][name]
    def_pin = def_pins[name]
    for key in ("direction", "use"):
        if lef_pin[key] != def_pin[key]:
            fail(f"pin {name} has {key} {lef_pin[key]} in the abstract and {def_pin[key]} in the routed layout")
    x, y, orientation = def_pin["place"]
    placement = origin * db.Trans(orientations[orientation], db.Vector(round(x * def_scale), round(y * def_scale)))
    routed = sorted((layer, placement * db.Box(*(round(value * def_scale) for value in box))) for layer, box in def_pin["shapes"])
    abstract = sorted((layer, from_microns(box)) for layer, box in lef_pin["shapes"])
    if routed != abstract:
        moved += 1
        fail(f"pin {name} is at {describe(abstract)} in the abstract, at {describe(routed)} in the routed layout")

# Every metal shape of the layout lies under an obstruction or a pin of the abstract on its layer. The GDS
# leaves the macros empty, so their own views' shapes are added where they are placed.
macro_views = {}
for path in args.macro_lefs:
    macro_views.update(read_lef(path))
drawn = {layer: db.Region() for layer in metals}
placed_macros = 0
for record in components:
    master = record[2]
    if master not in macro_views:
        continue
    where = record.index("FIXED") if "FIXED" in record else record.index("PLACED")
    x, y, orientation = int(record[where + 2]), int(record[where + 3]), record[where + 5]
    view = macro_views[master]
    rotation = db.Trans(orientations[orientation], db.Vector())
    outline = rotation * from_microns((0, 0) + view["size"])
    placement = origin * db.Trans(db.Vector(round(x * def_scale) - outline.left, round(y * def_scale) - outline.bottom)) * rotation
    shapes = view["obs"] + [shape for pin in view["pins"].values() for shape in pin["shapes"]]
    for layer, box in shapes:
        if layer in drawn:
            drawn[layer].insert(placement * from_microns(box))
    placed_macros += 1
if placed_macros == 0:
    fail(f"no macro of {', '.join(args.macro_lefs)} is placed in the routed layout")

uncovered_layers = []
for layer, number in metals.items():
    for datatype in (0, pin_datatype):
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn[layer].insert(db.Region(top.begin_shapes_rec(index)))
    cover = db.Region()
    for obstruction_layer, box in block["obs"]:
        if obstruction_layer == layer:
            cover.insert(from_microns(box))
    for pin in block["pins"].values():
        for pin_layer, box in pin["shapes"]:
            if pin_layer == layer:
                cover.insert(from_microns(box))
    outside = drawn[layer] - cover
    if drawn[layer].is_empty():
        fail(f"{layer} has no drawn shape in {args.gds}, so its layer numbers are not those of the flow's GDS")
        uncovered_layers.append(layer)
    elif not outside.is_empty():
        area = outside.area() * layout.dbu ** 2
        box = outside.bbox()
        fail(f"{layer}: {area:.3f} um2 of drawn shapes lie outside the abstract's obstructions and pins, within "
             f"{box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} to {box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f}")
        uncovered_layers.append(layer)

claimed = sorted({layer for layer, _ in block["obs"]} - set(metals))
summary = (f"{args.lef} against {args.def_file} and {args.gds}: {len(def_pin_names)} pins, {placed_macros} macros, "
           f"metal layers {', '.join(metals)}; obstructions on {', '.join(claimed) or 'no other layer'} are not checked, "
           f"having no GDS layer in the flow's map")
if failures:
    print(f"FAIL abstract: {moved} pins differ, {len(uncovered_layers)} layers not covered or not drawn ({summary})")
    sys.exit(1)
print(f"PASS abstract: every pin on its layer, edge and position, and every metal shape covered ({summary})")
