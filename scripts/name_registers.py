#!/usr/bin/env python3
"""Give registers of a synthesized netlist the names of the spare flip-flops that an ECO builds them from."""
import re
import sys

netlist, spares, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
chosen = {}
for line in open(spares):
    fields = line.split()
    if fields and not fields[0].startswith("#") and len(fields) >= 3:
        chosen[fields[0]] = fields[2]
text = open(netlist).read()
for pair in pairs:
    gate, register = pair.split("=")
    pattern = re.compile(r"\\" + re.escape(register) + r"\$_\w+_ ")
    found = pattern.findall(text)
    if len(found) != 1 or gate not in chosen:
        sys.exit(f"name_registers: {register} appears {len(found)} times, gate {gate} {'has' if gate in chosen else 'has no'} spare")
    text = pattern.sub(chosen[gate] + " ", text)
    print(f"{register} is named {chosen[gate]}")
open(netlist, "w").write(text)
