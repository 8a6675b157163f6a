import pya

platform = "/opt/orfs/flow/platforms/asap7"

# TECHNOLOGY
# The .lyt names its LEF relative to the DEF's folder, so the LEF files are given here with full paths.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells take their layout from the kit's GDS. The SRAMs have none and stay as empty cells of their LEF size.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

# PINS
# The DEF reader draws port shapes on the pin datatype alone. They are copied to the drawing datatype, so that the metal of each port is whole for the rule deck and for a level above.
metal_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
for number in metal_layers.values():
    pin_layer = layout.find_layer(number, 251)
    if pin_layer is not None:
        top.shapes(layout.layer(number, 0)).insert(top.shapes(pin_layer))

# STREAM
# The top is copied into a layout of its own, which leaves out the cells that nothing places.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(empty[:10])}")
# The stream carries no write time, so that two builds of one database give the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_file, save)
print(f"GDS: {gds_file} with {result.cells()} cells")
