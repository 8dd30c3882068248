#!/usr/bin/env python3
"""Writes a copy of the views folder in which one port has no timing arcs in
either model or either hold view, which the Liberty check must reject.
Usage: liberty_no_arcs.py VIEWS_DIR OUT_DIR PORT"""
import os
import re
import shutil
import sys

source_dir, target_dir, port = sys.argv[1:]
os.makedirs(target_dir, exist_ok=True)
for name in ("rayl.v", "rayl_ss.arrival", "rayl_ff.arrival"):
    shutil.copy(os.path.join(source_dir, name), target_dir)

for name in ("rayl_ss.lib", "rayl_ff.lib", "rayl_ss_min.lib", "rayl_ff_min.lib"):
    text = open(os.path.join(source_dir, name)).read()
    start = text.index(f'pin("{port}") {{')
    end = text.index("\n    }\n", start)
    block = text[start:end]
    first = block.find("\n      timing() {")
    if first < 0:
        sys.exit(f"{name}: {port} has no arcs to remove")
    with open(os.path.join(target_dir, name), "w") as out:
        out.write(text[:start] + block[:first] + text[end:])
    print(f"{name}: arcs of {port} removed")
