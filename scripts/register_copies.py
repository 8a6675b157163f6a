#!/usr/bin/env python3
"""List the register copies of a synthesized netlist, one source register and its number of copies a line."""
import re
import sys

netlist, listing = sys.argv[1], sys.argv[2]
# Release 2.1's reference took escaped names alone, and keeps that list; "all" also takes plain names such as reset copies.
patterns = [r"\\(\S+)_copy(\d+)\$_\w+_ "]
if sys.argv[3:] == ["all"]:
    patterns.append(r"\s([A-Za-z_][\w.]*)_copy(\d+)\$_\w+_ \(")
counts = {}
text = open(netlist).read()
for pattern in patterns:
    for match in re.finditer(pattern, text):
        source, number = match.group(1), int(match.group(2))
        counts[source] = max(counts.get(source, 0), number)
with open(listing, "w") as output:
    for source in sorted(counts):
        output.write(f"{source} {counts[source]}\n")
print(f"{len(counts)} registers with {sum(counts.values())} copies in {netlist}")
