import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# With --clock first, only the clock distribution is drawn, each cell as a 4 um square: trunk and roots, chains,
# the tree builder's buffers and the clock gates.
clock_only = sys.argv[1] == "--clock"
if clock_only:
    del sys.argv[1]
def_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# cell sizes from the platform's lefs and any abstracts named after the picture's width
sizes = {}
for path in [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")] + sys.argv[4:]:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if found:
            sizes[name] = (float(found[1]), float(found[2]))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# one colour for each unit, named by the first part of the instance name
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x000080, 0x808000]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for name, master, x, y, orient in re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    size_x, size_y = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        size_x, size_y = size_y, size_x
    unit = "macro" if size_y > 1.0 else (name.split("/")[0].replace("\\", "") if "/" in name else "top")
    if clock_only and unit != "macro":
        if re.match(r"clk_\w+_(trunk|root|region|gates)", name):
            unit = "trunk and roots"
        elif name.startswith("clock_delay"):
            unit = "chains"
        elif name.startswith("clkbuf"):
            unit = "tree buffers"
        elif master.startswith("ICG"):
            unit = "clock gates"
        else:
            continue
        size_x, size_y = 4.0, 4.0
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    left, bottom = float(x) / units, float(y) / units
    top.shapes(layers[unit]).insert(db.DBox(left, bottom, left + size_x, bottom + size_y))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(db.DBox(*die))

colours = {}
for index, unit in enumerate(sorted(unit for unit in layers if unit != "macro")):
    colours[unit] = palette[index % len(palette)]
colours["macro"] = 0x505050

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
node_iter = view.begin_layers()
while not node_iter.at_end():
    node = node_iter.current()
    info = layout.get_info(node.layer_index())
    if info.layer == 100:
        node.frame_color = 0x000000
        node.dither_pattern = 1
    else:
        node.fill_color = colours[info.name]
        node.frame_color = colours[info.name]
        node.dither_pattern = 0
    node_iter.next()
view.max_hier()
view.zoom_fit()
aspect = (die[3] - die[1]) / (die[2] - die[0])
view.save_image(picture, width, max(200, int(width * aspect)))

# legend for the caption
for unit in sorted(colours):
    print(f"{unit} #{colours[unit]:06x}")
