import re
import sys

netlist = "build/flow/synth.v"
register = re.compile(r"^\\u_apb\.state\[\d+\]\$")
reset_leaf = "\\u_apb.reset_leaf$_DFF_P_"
outputs = {"Y", "QN", "Q", "CON", "SN"}

with open(netlist) as file:
    text = file.read()

# CELLS
cells = {}
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (cell, pins, match.start(), match.end())
drivers = {}
for name, (cell, pins, _, _) in cells.items():
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = name

# RESET CONE
# The gates between the APB reset leaf and the state register's D pins. The flop holds the reset as it is in the RTL, so its QN output is 1 outside reset.
reset_net = cells[reset_leaf][1]["QN"]
targets = [name for name in cells if register.match(name)]
if not targets or not reset_net:
    sys.exit("case: state register or reset leaf not found")

touched = {}
def depends(net):
    if net == reset_net:
        return True
    if net in touched:
        return touched[net]
    touched[net] = False
    name = drivers.get(net)
    if name is None or cells[name][0].startswith(("DFF", "SDF", "ICG")):
        return False
    inputs = [depends(input_net) for pin, input_net in cells[name][1].items() if pin not in outputs]
    touched[net] = any(inputs)
    return touched[net]

for name in targets:
    depends(cells[name][1]["D"])
cone = sorted({drivers[net] for net, result in touched.items() if result})

# COPIES WITHOUT RESET
# Each gate of the cone is copied with the reset input held inactive, and the state register takes its D from the copies. Every other load keeps the original gates.
def renamed(net):
    if net == reset_net:
        return "1'b1"
    if touched.get(net):
        return net + "_unreset"
    return net

wires = []
copies = []
for name in cone:
    cell, pins, _, _ = cells[name]
    connections = []
    for pin, net in pins.items():
        if pin in outputs:
            wires.append(f"  wire {net}_unreset;\n")
            connections.append(f"    .{pin}({net}_unreset)")
        else:
            connections.append(f"    .{pin}({renamed(net)})")
    copies.append(f"  {cell} {name}_unreset (\n" + ",\n".join(connections) + "\n  );\n")

for name in targets:
    _, pins, start, end = cells[name]
    statement = text[start:end]
    text = text[:start] + statement.replace(f".D({pins['D']})", f".D({renamed(pins['D'])})") + text[end:]

first_wire = text.index("\n  wire ") + 1
text = text[:first_wire] + "".join(wires) + text[first_wire:]
end_module = text.rindex("endmodule")
text = text[:end_module] + "".join(copies) + text[end_module:]

with open(netlist, "w") as file:
    file.write(text)
print(f"case: {len(targets)} state flip-flops of the APB front end lose their reset through {len(cone)} copied gates")
