import sys

lef = "build/views/aeq.lef"
pin = "symbol_x_q[3]"

with open(lef) as file:
    lines = file.readlines()

# LEF PIN
# One symbol output goes from the abstract, so the chip would see no pin for it.
kept = []
inside = False
dropped = 0
for line in lines:
    fields = line.split()
    if fields[:2] == ["PIN", pin]:
        inside = True
        dropped += 1
    if not inside:
        kept.append(line)
    if inside and fields[:2] == ["END", pin]:
        inside = False
if dropped != 1:
    sys.exit(f"case: {dropped} pins named {pin} in the LEF, expected 1")

with open(lef, "w") as file:
    file.writelines(kept)
print(f"case: {pin} dropped from the LEF, {len(lines) - len(kept)} lines")
