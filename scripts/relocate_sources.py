#!/usr/bin/env python3
"""Point a copied design.json at the patched copy of the sources beside it."""
import json
import sys

design_path, source_dir = sys.argv[1], sys.argv[2].rstrip("/")
copied = ("rtl/", "model/", "tb/")


def relocate(path):
    return f"{source_dir}/{path}" if path.startswith(copied) else path


design = json.load(open(design_path))
design["files"] = [relocate(path) for path in design["files"]]
design["model"] = relocate(design["model"])
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
with open(design_path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
