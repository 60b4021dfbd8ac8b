"""PNG of a routed level: partitions, SRAMs, standard cells and signal routing.

Usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG [SIZE]
SIZE is the long side in pixels. The short side follows the die.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 800

view = lay.LayoutView()
settings = {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "false",
    "ghost-cells-visible": "false",
    "inst-visible": "false",
    "drawing-workers": "2",
}
for name, value in settings.items():
    view.set_config(name, value)
layout = view.cellview(view.load_layout(gds, False)).layout()
top = layout.top_cell()

# Vias out. The rail vias run the length of a row and would paint every row in M2.
for cell in layout.each_cell():
    if "VIA_" in cell.name:
        cell.clear()

# SRAM outlines
# The fakeram cells are empty in the GDS, so each gets a box of its LEF size.
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
sram = layout.layer(1000, 0)
for cell in layout.each_cell():
    lef = os.path.join(lef_dir, cell.name + ".lef")
    if cell.is_empty() and os.path.exists(lef):
        with open(lef) as file:
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read()).groups()
        cell.shapes(sram).insert(db.DBox(0, 0, float(width), float(height)))

# Fillers, decaps and taps a shade lighter than logic
for cell in layout.each_cell():
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
        cell.move(layout.layer(100, 0), layout.layer(100, 1))


def show(source, fill, frame=None, width=1, levels=None):
    layer = lay.LayerPropertiesNode()
    layer.source = source
    layer.frame_color = int((frame or fill)[1:], 16)
    if fill:
        layer.fill_color = int(fill[1:], 16)
        layer.dither_pattern = 0
    else:
        layer.dither_pattern = 1
    layer.width = width
    if levels:
        layer.set_lower_hier_level(levels[0], False)
        layer.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), layer)


# Views in drawing order, the last on top. Hierarchy levels count from the
# level's own cell (0), so its cells sit at 1 and a partition's cells at 2.
view.clear_layers()

# Standard cells: grey for this level's own, blue-grey inside a partition
show("100/1", "#ececec", levels=(0, 2))
show("100/0", "#c4c4c4", levels=(0, 2))
show("100/1", "#e2e9f3", levels=(2, 99))
show("100/0", "#b3c3d9", levels=(2, 99))
show("1000/0", "#fbe8a6")

# Signal routing of this level only. Wires carry their net's name as GDS
# property 1. VDD and VSS are left out, and with them all of M8 and M9.
metals = {20: "#7ea6e0", 30: "#ee9a9a", 40: "#2e9e3e", 50: "#f07f09", 60: "#8a5cc2", 70: "#0e8fa3"}
for number, colour in metals.items():
    show(f"{number}/0 [#1!=VDD && #1!=VSS]", colour, levels=(0, 1))

# Outlines: SRAMs, partitions, die
show("1000/0", None, "#a35400", width=2)
show("235/0", None, "#1f2937", width=2, levels=(1, 99))
show("235/0", None, "#6b7280", levels=(0, 1))

view.max_hier()
die = top.dbbox()
margin = 0.005 * max(die.width(), die.height())
target = die.enlarged(margin, margin)
scale = size / max(target.width(), target.height())
view.save_image_with_options(png, round(target.width() * scale), round(target.height() * scale),
                             1, 1, 0, target, False)
srams = db.Region(top.begin_shapes_rec(sram)).count()
print(f"layout picture {png} with {srams} SRAMs")
