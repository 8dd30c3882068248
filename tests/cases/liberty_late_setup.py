#!/usr/bin/env python3
"""Writes a copy of the views folder in which one input's setup arcs in the SS
model are set to the given value (ps), which the Liberty check must reject.
Usage: liberty_late_setup.py VIEWS_DIR OUT_DIR PORT PS"""
import os
import re
import shutil
import sys

source_dir, target_dir, port, value = sys.argv[1:]
os.makedirs(target_dir, exist_ok=True)
for name in ("rayl.v", "rayl_ss.arrival", "rayl_ff.arrival", "rayl_ff.lib", "rayl_ss_min.lib", "rayl_ff_min.lib"):
    shutil.copy(os.path.join(source_dir, name), target_dir)

text = open(os.path.join(source_dir, "rayl_ss.lib")).read()
start = text.index(f'pin("{port}") {{')
end = text.index("\n    }\n", start)
block = text[start:end]
groups = block.split("timing() {")
changed = 0
for at, group in enumerate(groups):
    if "timing_type : setup_rising;" in group:
        groups[at], count = re.subn(r'values\("[-0-9.]+"\)', f'values("{float(value):.5f}")', group)
        changed += count
if not changed:
    sys.exit(f"{port}: no setup arc in rayl_ss.lib")
with open(os.path.join(target_dir, "rayl_ss.lib"), "w") as out:
    out.write(text[:start] + "timing() {".join(groups) + text[end:])
print(f"rayl_ss.lib: {changed} setup values of {port} set to {value} ps")
