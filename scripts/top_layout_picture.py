# Routed layout picture

import argparse

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS map, lowest first; the power grid's M8
# and M9 are left out, since they would cover everything below them
LAYERS = [
    (19, "M1", "#404040"),
    (20, "M2", "#1f5fa8"),
    (30, "M3", "#2f9e44"),
    (40, "M4", "#d9a300"),
    (50, "M5", "#c2410c"),
    (60, "M6", "#9d4edd"),
    (70, "M7", "#e63946"),
]

parser = argparse.ArgumentParser(description="Draw a routed GDS to a PNG, M1 to M7.")
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=960)
arguments = parser.parse_args()

# Load the layout into an offscreen view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, 0)

# Draw the top's own wires only, and each cell below it as its outline,
# so that the slices stand as boxes under the top's routing
view.min_hier_levels = 0
view.max_hier_levels = 1
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Show each routing layer in its colour
view.clear_layers()
for number, name, colour in LAYERS:
    layer = layout.find_layer(db.LayerInfo(number, 0))
    if layer is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Write the picture at the outline's aspect
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(arguments.png, arguments.width, height)
print(f"top_layout_picture: wrote {arguments.png}, {arguments.width} x {height} pixels")
