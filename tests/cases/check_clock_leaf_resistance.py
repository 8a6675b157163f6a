import re
import sys

spef = "build/flow/final_ss.spef"
scale = 50.0

with open(spef) as file:
    lines = file.readlines()

# LEAF NET
# The first leaf net of the clock tree gets 50 times its extracted resistance, so that its flip-flops see the clock late.
names = {}
for line in lines:
    match = re.match(r"\*(\d+) (clknet_leaf_\d+_clk)$", line.strip())
    if match:
        names[match.group(1)] = match.group(2)
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
if not names:
    sys.exit("case: no clock leaf net in the SPEF")
index = min(names, key=int)

inside = False
section = ""
changed = 0
for number, line in enumerate(lines):
    if line.startswith("*D_NET "):
        inside = line.split()[1] == "*" + index
        section = ""
    elif inside and line.startswith("*"):
        section = line.split()[0]
        if section == "*END":
            inside = False
    elif inside and section == "*RES" and line.strip():
        fields = line.split()
        fields[3] = f"{float(fields[3]) * scale:g}"
        lines[number] = " ".join(fields) + "\n"
        changed += 1
if changed == 0:
    sys.exit(f"case: {names[index]} has no resistance in the SPEF")

with open(spef, "w") as file:
    file.writelines(lines)
print(f"case: {changed} resistances of {names[index]} scaled by {scale:g}")
