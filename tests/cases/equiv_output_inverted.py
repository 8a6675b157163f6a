import re
import sys

netlist = "build/flow/place.v"
port = "symbol_x_i[0]"

with open(netlist) as file:
    text = file.read()

# OUTPUT DRIVER
# The buffer that drives the port becomes an inverter, so the port carries the complement.
pattern = re.compile(r"\bBUFx\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
text, count = pattern.subn(r"INVx2_ASAP7_75t_\1\2", text)
if count != 1:
    sys.exit(f"case: {count} buffers drive {port}, expected 1")

with open(netlist, "w") as file:
    file.write(text)
print(f"case: the driver of {port} is now an inverter")
