import re
import sys

liberty = "build/views/aeq_ff.lib"
pin = "sample_valid"

with open(liberty) as file:
    lines = file.readlines()

# LIBERTY ARC
# The hold arc of one input goes from the FF view, so the chip would not time hold into the block there.
kept = []
inside = False
group = None
dropped = 0
for line in lines:
    if re.match(rf'^    pin\("{re.escape(pin)}"\)', line):
        inside = True
    elif inside and re.match(r"^    \}", line):
        inside = False
    if inside and re.match(r"^      timing\(\) \{", line):
        group = [line]
        continue
    if group is not None:
        group.append(line)
        if re.match(r"^      \}", line):
            if any("hold_rising" in entry for entry in group):
                dropped += 1
            else:
                kept.extend(group)
            group = None
        continue
    kept.append(line)
if dropped != 1:
    sys.exit(f"case: {dropped} hold arcs on {pin} in the FF view, expected 1")

with open(liberty, "w") as file:
    file.writelines(kept)
print(f"case: the hold arc of {pin} dropped from the FF view")
