import re
import sys

netlist = "build/flow/place.v"

with open(netlist) as file:
    text = file.read()

# SCAN ENABLE
# One scan flip-flop of the filter gets its scan enable tied low. The chain is still connected, so the chain trace passes, but in shift that flop takes its functional input instead of the bit before it.
pattern = re.compile(r"(\n SDFH\w+ \\u_filter\.\S+\s+\([^;]*?\.SE\()([^()]*)(\))")
match = pattern.search(text)
if not match:
    sys.exit("case: no scan flip-flop of the filter found")
text = text[:match.start(2)] + "1'b0" + text[match.end(2):]

with open(netlist, "w") as file:
    file.write(text)
print(f"case: scan enable of {match.group(1).split()[1]} tied low")
