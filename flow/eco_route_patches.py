#!/usr/bin/env python3
"""Lists the patch rectangles (RECT) of every regular net in a DEF, one per
line as NET LAYER X1 Y1 X2 Y2 in database units, for flow/eco_route.tcl."""
import re
import sys

def_file, out_file = sys.argv[1:]
patch = re.compile(r"(?:NEW\s+|ROUTED\s+|FIXED\s+)(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*RECT\s*"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")

count = 0
with open(def_file) as source, open(out_file, "w") as sink:
    in_nets = False
    net = None
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
        for layer, x, y, dx1, dy1, dx2, dy2 in patch.findall(line):
            x, y = int(x), int(y)
            sink.write(f"{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
            count += 1

print(f"eco_route_patches: {count} patches")
