import re

import pya

# LAYERS
# Cells and the lower metal in grey, the macros framed in blue and the spare cells filled in red, each on a layer of its own.
shown = {
    (1, 0): 0xb0b0b0,
    (19, 0): 0xc8c8c8,
    (20, 0): 0xd8d8d8,
    (30, 0): 0xe0e0e0,
}
macro_layer = (1001, 0)
spare_layer = (1000, 0)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# MACROS AND SPARES
# Places and masters come from the DEF. A spare cell takes the size of its master's layout, and a macro, which has no
# layout here, the size in its LEF; each box is turned as placed.
lef_sizes = {}
for lef_file in lef_files.split():
    with open(lef_file) as lef_text:
        for found in re.finditer(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text.read(), re.S | re.M):
            lef_sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
units = None
macros = []
spares = []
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
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not found:
                continue
            name, master_name = found.group(1), found.group(2)
            is_macro = master_name.startswith("fakeram")
            if not is_macro and not name.startswith("spare_"):
                continue
            if is_macro:
                width, height = lef_sizes[master_name]
            else:
                master = layout.cell(master_name)
                width = master.dbbox().width() if master else 0.5
                height = master.dbbox().height() if master else 0.27
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(found.group(3)) / units
            y = int(found.group(4)) / units
            (macros if is_macro else spares).append(pya.DBox(x, y, x + width, y + height))
if len(macros) != 4 or not spares:
    raise SystemExit(f"spares image: {len(macros)} macros and {len(spares)} spare cells in {def_file}")

for layer, boxes in ((macro_layer, macros), (spare_layer, spares)):
    target = layout.layer(*layer)
    for box in boxes:
        top.shapes(target).insert(box)

for (layer, datatype), colour in list(shown.items()) + [(macro_layer, 0x2050d0), (spare_layer, 0xd82020)]:
    if layout.find_layer(layer, datatype) is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if (layer, datatype) in shown or (layer, datatype) == macro_layer else 0
    properties.width = 3 if (layer, datatype) == macro_layer else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 900, 563)
print(f"spares image: {len(macros)} macros and {len(spares)} spare cells in {png_file}")
