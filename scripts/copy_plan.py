#!/usr/bin/env python3
"""Plan register copies from the readers that each register has in a mapped netlist."""
import fnmatch
import math
import re
import sys
from collections import defaultdict

netlist, loads_per_copy, units, listing = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
previous = sys.argv[5] if len(sys.argv) > 5 else ""
planned = re.compile("|".join(fnmatch.translate(pattern) for pattern in units.split()))

# NETLIST
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
masters = {}
driven = defaultdict(list)
readers = defaultdict(list)
for master, name, body in cell_pattern.findall(open(netlist).read()):
    if not master.endswith("_ASAP7_75t_L") and not master.endswith("_ASAP7_75t_SL"):
        continue
    masters[name] = master
    for pin, net in pin_pattern.findall(body):
        net = net.strip()
        if not net:
            continue
        if pin in outputs or pin.startswith("rd_out"):
            driven[name].append(net)
        else:
            readers[net].append(name)


# Readers are counted behind buffers and inverters, as the fan-out limit counts them.
def count(net, depth=0):
    total = 0
    for name in readers.get(net, []):
        if re.match(r"(BUF|INV)", masters[name]) and depth < 16:
            total += sum(count(inner, depth + 1) for inner in driven[name])
        else:
            total += 1
    return total


# REGISTERS
instances = defaultdict(list)
for name, master in masters.items():
    if not master.startswith(("DFF", "SDF")):
        continue
    match = re.match(r"\\?(.*?)(_copy\d+)?\$_\w+_$", name)
    if not match:
        raise SystemExit(f"cannot read the register name {name}")
    if planned.match(match.group(1)):
        instances[match.group(1)].append(sum(count(net) for net in driven[name]))

# PLAN
# A register whose readers exceed the bound gets as many copies as bring each instance down to it. Each instance also
# takes one scan load after stitching, which the bound leaves room for.
plan = {}
if not previous:
    for source, loads in instances.items():
        if sum(loads) > loads_per_copy:
            plan[source] = math.ceil(sum(loads) / loads_per_copy) - 1

# CORRECTION
# Synthesis does not always share the readers out evenly, and the last mapping can move readers between registers. On
# the netlist of a previous plan, a register with an instance over the bound gets copies in proportion, aimed six
# readers lower. A plan that raises nothing is settled.
else:
    for line in open(previous):
        source, copies = line.split()
        plan[source] = int(copies)
    raised = 0
    for source, loads in instances.items():
        if max(loads) > loads_per_copy:
            wanted = math.ceil(len(loads) * max(loads) / (loads_per_copy - 6)) - 1
            if wanted > plan.get(source, 0):
                plan[source] = wanted
                raised += 1
    print(f"copy plan: {raised} registers raised over {previous}")
with open(listing, "w") as output:
    for source in sorted(plan):
        output.write(f"{source} {plan[source]}\n")
print(f"copy plan: {len(plan)} registers with {sum(plan.values())} copies, at most {loads_per_copy} readers each, "
      f"from {len(instances)} registers of {netlist}")
