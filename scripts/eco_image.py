import re

import pya

# LAYERS
# Cells and the lower metal in grey, with the cells that the ECO added drawn on a layer of their own in red.
shown = {
    (1, 0): 0xb0b0b0,
    (19, 0): 0xc8c8c8,
    (20, 0): 0xd8d8d8,
    (30, 0): 0xe0e0e0,
}
marked = (1000, 0)
added_cells = re.compile(added)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# ADDED CELLS
# Their places and masters come from the DEF, and each box takes the size of its master's layout.
units = None
boxes = []
in_components = False
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and added_cells.search(found.group(1)):
                master = layout.cell(found.group(2))
                x = int(found.group(3)) / units
                y = int(found.group(4)) / units
                width = master.dbbox().width() if master else 0.5
                height = master.dbbox().height() if master else 0.27
                boxes.append(pya.DBox(x, y, x + width, y + height))
if not boxes:
    raise SystemExit(f"eco image: no cell in {def_file} matches {added}")

mark_layer = layout.layer(*marked)
for box in boxes:
    top.shapes(mark_layer).insert(box)

for (layer, datatype), colour in list(shown.items()) + [(marked, 0xd82020)]:
    if layout.find_layer(layer, datatype) is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if (layer, datatype) == marked else 1
    view.insert_layer(view.end_layers(), properties)

# VIEW
# The window takes the added cells with a margin, widened to the image's shape.
window = pya.DBox()
for box in boxes:
    window += box
window = window.enlarged(8.0, 8.0)
view.zoom_box(window)
view.save_image(png_file, 600, 600)
print(f"eco image: {len(boxes)} added cells in {png_file}")
