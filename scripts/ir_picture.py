import csv
import sys

import klayout.db as db
import klayout.lay as lay

# usage: ir_picture.py NET.voltage.csv supply_volts out.png width [full_scale_mv]
# The drop at each cell supply pin, from a static solution, in ten steps from none (blue) to the worst pin (red),
# or to a given full scale, so that two maps can share one. On a ground net the drop is the pin's voltage itself.
voltage_file, supply, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
full_scale = float(sys.argv[5]) / 1000 if len(sys.argv) > 5 else None

points = []
with open(voltage_file) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        drop = supply - volts if supply > 0 else volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    sys.exit(f"ir_picture: no pins in {voltage_file}")

worst = max(drop for x, y, drop in points)
scale = full_scale or worst
steps = 10
palette = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir")
layers = [layout.layer(step + 1, 0, f"step{step}") for step in range(steps)]
for x, y, drop in points:
    step = min(steps - 1, int(steps * drop / scale)) if scale > 0 else 0
    top.shapes(layers[step]).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
node_iter = view.begin_layers()
while not node_iter.at_end():
    node = node_iter.current()
    step = layout.get_info(node.layer_index()).layer - 1
    node.fill_color = palette[step]
    node.frame_color = palette[step]
    node.dither_pattern = 0
    node_iter.next()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, width, max(200, int(width * box.height() / box.width())))

print(f"ir_picture: {len(points)} pins, worst drop {worst * 1000:.2f} mV ({100 * worst / abs(supply or 0.7):.2f}% of the supply)")
for step in range(steps):
    print(f"step {step}: {scale * 1000 * step / steps:.2f} to {scale * 1000 * (step + 1) / steps:.2f} mV #{palette[step]:06x}")
