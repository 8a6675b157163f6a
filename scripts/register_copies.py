#!/usr/bin/env python3
"""List the register copies of a synthesized netlist, one source register and its number of copies a line."""
import re
import sys

netlist, listing = sys.argv[1], sys.argv[2]
counts = {}
for match in re.finditer(r"\\(\S+)_copy(\d+)\$_\w+_ ", open(netlist).read()):
    source, number = match.group(1), int(match.group(2))
    counts[source] = max(counts.get(source, 0), number)
with open(listing, "w") as output:
    for source in sorted(counts):
        output.write(f"{source} {counts[source]}\n")
print(f"{len(counts)} registers with {sum(counts.values())} copies in {netlist}")
