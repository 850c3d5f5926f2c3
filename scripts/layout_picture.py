import os
import re
import sys

import pya

# ARGUMENTS
arguments = globals()
layout_file = arguments.get("input", "")
picture_file = arguments.get("output", "")
lef_files = arguments.get("lefs", "").split()
height = int(arguments.get("height", "600"))
if not layout_file or not picture_file:
    sys.exit("usage: klayout -zz -r layout_picture.py -rd input=LAYOUT -rd output=PNG [-rd lefs=...] [-rd height=N]")
for path in [layout_file] + lef_files:
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: {path} not found")

# LAYOUT
# A DEF needs the technology LEF first, then the cell and macro LEFs. A GDS needs none.
options = pya.LoadLayoutOptions()
if layout_file.lower().endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.produce_cell_outlines = True
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
layout = view.cellview(0).layout()
if layout.top_cell() is None:
    sys.exit(f"layout_picture: {layout_file} has no top cell")

# LAYERS
# Pins, labels, vias, implants and cell outlines crowd a picture of this size, the M1 rails cover the rows and the
# top's M8 and M9 supply straps cover the whole block. Wiring from M2 to M7 and the macros' obstructions stay, in a
# light stipple.
hidden = re.compile(r"^(M1|M8|M9|V\d|.*VT[NP]|OUTLINE|PLACEMENT)|\.(PIN|LABEL)$")
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = not hidden.search(properties.source.split("@")[0].split(" ")[0].upper())
    properties.dither_pattern = 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

# PICTURE
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = max(1, round(height * box.width() / box.height()))
view.save_image(picture_file, width, height)
print(f"layout_picture: {picture_file}, {width} x {height} px from {layout_file}")
