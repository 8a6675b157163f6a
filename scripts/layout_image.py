import pya

# LAYERS
# Cells and signal metal up to M7, with the power mesh on M8 and M9 left out so that the floorplan shows through.
shown = {
    (1, 0): 0x9a9a9a,
    (19, 0): 0x3a6fd8,
    (20, 0): 0xd83a3a,
    (30, 0): 0x3ab04a,
    (40, 0): 0xe0a020,
    (50, 0): 0x9a40c8,
    (60, 0): 0x20b0b0,
    (70, 0): 0xe060a0,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.max_hier()

layout = view.cellview(index).layout()
for (layer, datatype), colour in shown.items():
    if layout.find_layer(layer, datatype) is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 900, 563)
print(f"layout image: {png_file}")
