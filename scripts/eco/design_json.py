#!/usr/bin/env python3
"""Write a design.json for a patched copy of the checkout, with every path
under the copy's folder, since signoff reads them from the project's root."""
import json
import sys

copy, out = sys.argv[1].rstrip("/") + "/", sys.argv[2]

with open(copy + "design.json") as source:
    design = json.load(source)

design["files"] = [copy + name for name in design["files"]]
design["inc"] = [copy + name for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [copy + name for name in bench[key]]

# The bench runs from the project's root, so it is pointed at the copy's scenes.
bench["plusargs"] = [run + " +cases=" + copy + "tests/cases" for run in bench["plusargs"]]
design["spec"] = copy + design["spec"]
design["model"] = copy + design["model"]
design["flow"]["config"] = copy + design["flow"]["config"]
design["flow"]["sdc"] = [copy + name for name in design["flow"]["sdc"]]

with open(out, "w") as sink:
    json.dump(design, sink, indent=2)
    sink.write("\n")
