import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

# layer map and DEF options from the platform, LEFs by absolute path
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
pin_layers = re.findall(r"M\d+\.PIN : (\d+)/(\d+)", options.lefdef_config.layer_map.to_string())

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# cells take their layout from the kit's GDS, vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in args.gds:
    layout.read(name)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not (args.allow_empty and cell.name.startswith(args.allow_empty)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# The layer map puts block pins on a pin datatype alone, and the DRC deck reads only datatype 0, so every pin
# shape of the top cell is copied onto its drawn layer.
copied = 0
for layer, datatype in pin_layers:
    source = final.find_layer(int(layer), int(datatype))
    if source is None:
        continue
    target = final.layer(int(layer), 0)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"stream: {copied} pin shapes copied onto datatype 0")
if not pin_layers:
    print("stream: the layer map names no pin layers")
    errors += 1

final.write(args.out)
sys.exit(1 if errors else 0)
