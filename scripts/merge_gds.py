"""GDS merge of the routed block"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the layout with the kit's layer map
# The LEF files are named in full, since a path taken from the DEF's folder would lose the vias without an error.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True
layout = db.Layout()
print(f"gds: reading {args.def_file}", flush=True)
layout.read(args.def_file, options)

# Check that every cell the layout places has a layout of its own
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top}")
used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
if args.allow_empty:
    empty = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# Write the merged layout
layout.write(args.out)
print(f"gds: wrote {args.out} with {len(used)} cells under {args.top}", flush=True)
