import collections
import re

import pya

# LAYERS
# The cells (M1) and the wiring on M2 and M3 in solid mid tones, so that the rows and the wiring show. The macros are
# framed in blue, the spare cells that the ECO used are filled in red with a letter for each group, which a legend
# resolves into gates, and the wires that it added are drawn wide in magenta.
shown = {
    (19, 0): 0x8c8c8c,
    (20, 0): 0x9cc3e6,
    (30, 0): 0xa8d5a2,
}
macro_layer = (1001, 0)
spare_layer = (1000, 0)
route_layer = (1002, 0)
legend_layer = (1003, 0)
route_width = 0.45


def def_units(path):
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    raise SystemExit(f"metal eco image: no units in {path}")


# Every wire segment of the regular nets, as text, so that the ECO's new segments are those the base lacks.
def net_segments(path):
    segments = collections.defaultdict(collections.Counter)
    net = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1)
                    continue
                found = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
                if found and net:
                    segments[net][found.group(1) + " " + found.group(2).rstrip(" ;")] += 1
    return segments


view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.0")
view.set_config("text-color", "#000000")
index = view.load_layout(gds_file, False)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
units = def_units(def_file)

# MACROS AND USED SPARES
lef_sizes = {}
for lef_file in lef_files.split():
    with open(lef_file) as lef_text:
        for found in re.finditer(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text.read(), re.S | re.M):
            lef_sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
gates = {}
with open(spares_file) as listing:
    for line in listing:
        fields = line.split()
        if fields and not fields[0].startswith("#") and len(fields) >= 3:
            gates[fields[2]] = fields[0]
macros = []
spares = []
in_components = False
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not found:
                continue
            name, master_name = found.group(1), found.group(2)
            if master_name.startswith("fakeram"):
                width, height = lef_sizes[master_name]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
            elif name in gates:
                width, height = 2.0, 2.0
            else:
                continue
            x = int(found.group(3)) / units
            y = int(found.group(4)) / units
            box = pya.DBox(x, y, x + width, y + height)
            if name in gates:
                spares.append((gates[name], box.moved(-0.6, -0.6), re.sub(r"_[a-z0-9]+_\d+$", "", name)))
            else:
                macros.append(box)
if len(macros) != 4 or len(spares) != len(gates):
    raise SystemExit(f"metal eco image: {len(macros)} macros and {len(spares)} of {len(gates)} used spares in {def_file}")

# NEW WIRES
# A segment is new where the ECO's DEF has it and the base DEF does not. Each is drawn as a path of its own width.
base = net_segments(base_def_file)
routes = []
for net, counted in net_segments(def_file).items():
    for segment, count in (counted - base.get(net, collections.Counter())).items():
        points = [tuple(p.split()) for p in re.findall(r"\(\s*([^)]*?)\s*\)", segment.split(" RECT")[0])]
        if len(points) < 2:
            continue
        x0, y0 = int(points[0][0]), int(points[0][1])
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        routes.append(pya.DPath([pya.DPoint(x0 / units, y0 / units), pya.DPoint(x1 / units, y1 / units)], route_width))
if not routes:
    raise SystemExit(f"metal eco image: no new wire in {def_file} against {base_def_file}")

for layer, shapes in ((macro_layer, macros), (route_layer, routes)):
    target = layout.layer(*layer)
    for shape in shapes:
        top.shapes(target).insert(shape)
spare_target = layout.layer(*spare_layer)
legend_target = layout.layer(*legend_layer)
groups = collections.defaultdict(list)
for gate, box, group in spares:
    top.shapes(spare_target).insert(box)
    groups[group].append((gate, box))

# Each group of used spares gets a letter beside it, and a legend on a white panel names its gates.
lines = []
for letter, key in zip("ABCDEFGHIJ", sorted(groups, key=lambda key: (-groups[key][0][1].top, groups[key][0][1].left))):
    members = groups[key]
    corner = members[0][1]
    for gate, box in members:
        corner = corner + box
    top.shapes(spare_target).insert(pya.DText(letter, corner.right + 0.6, corner.top + 0.6))
    gates = sorted((gate for gate, box in members), key=lambda gate: (gate[0], int(gate[1:])))
    lines.append(f"{letter}: {' '.join(gates)} ({key})")
die = top.dbbox()
panel = pya.DBox(die.left + 0.22 * die.width(), die.top - 4.0 - 3.2 * (len(lines) + 1), die.left + 0.52 * die.width(), die.top - 3.0)
top.shapes(legend_target).insert(panel)
title = "ECO 3: used spares (red) and new wires (magenta)"
for row, text in enumerate([title] + lines):
    top.shapes(spare_target).insert(pya.DText(text, panel.left + 1.5, panel.top - 1.5 - 3.2 * (row + 1)))

styles = [(layer, colour, 1, 1) for layer, colour in shown.items()]
styles += [(macro_layer, 0x1f4fd0, 1, 4), (route_layer, 0xd0109a, 0, 1), (legend_layer, 0xffffff, 0, 1),
    (spare_layer, 0xe01010, 0, 2)]
for (layer, datatype), colour, dither, width in styles:
    if layout.find_layer(layer, datatype) is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# VIEW
view.zoom_box(top.dbbox())
view.save_image(png_file, 960, 608)
print(f"metal eco image: {len(spares)} spares and {len(routes)} new wire segments in {png_file}")
