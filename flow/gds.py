import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="", help="cells that may have no layout")
args = parser.parse_args()

# layers as the platform's KLayout technology maps them
layers = {"BOUNDARY": "100/0", "OUTLINE": "235/0", "M1": "19/0", "M1.PIN": "19/251", "M1.LABEL": "19/2"}
for level in range(2, 10):
    layers.update({f"M{level}": f"{10 * level}/0", f"M{level}.PIN": f"{10 * level}/251", f"M{level}.LABEL": f"{10 * level}/2"})
for via, number in zip([f"V{level}" for level in range(10)], (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)):
    layers[via] = f"{number}/0"
layer_map = db.LayerMap()
for index, (name, target) in enumerate(layers.items()):
    layer_map.map(f"{name} : {target}", index)

config = db.LEFDEFReaderConfiguration()
config.layer_map = layer_map
config.create_other_layers = False
config.dbu = 0.00025
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.macro_layout_files = args.gds
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
config.produce_lef_pins = False
config.produce_lef_labels = False

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters |= {match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE)}
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

# masters without a layout of their own stay empty where allowed, else the merge fails
allowed = re.compile(args.empty) if args.empty else None
empty = sorted(name for name in placed & masters - drawn if allowed and allowed.fullmatch(name))
missing = sorted(placed & masters - drawn - set(empty))
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")
for name in empty:
    layout.cell(name).clear_shapes()

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(args.out, writer)

instances = sum(1 for _ in top.each_inst())
print(f"gds: {args.out}, top {top.name}, {instances} instances, {len(placed)} masters, "
      f"empty: {', '.join(empty)}")
