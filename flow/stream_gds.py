import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the platform's klayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
arguments = parser.parse_args()

# The technology file's own lef paths are relative to the def's folder, so every lef is given here in full,
# the technology lef first. Without it the vias of the def are lost with a warning only.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# the lef views of cells and macros give way to their drawn layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in stream.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout", file=sys.stderr)
        errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {arguments.top}", file=sys.stderr)
        errors += 1
via_cells = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("stream: the layout has no via cells, so the lefs were not read", file=sys.stderr)
    errors += 1
if errors:
    sys.exit(1)

stream.write(arguments.out)
print(f"stream: {arguments.out} written, {stream.cells()} cells, {via_cells} via cells")
