#!/usr/bin/env python3
"""Writes a copy of the views folder in which one output's earliest
clock-to-output in the SS hold view is set to the given value (ps), or its arc
is dropped, which the Liberty check must reject.
Usage: liberty_early_output.py VIEWS_DIR OUT_DIR PORT PS|drop"""
import os
import re
import shutil
import sys

source_dir, target_dir, port, value = sys.argv[1:]
os.makedirs(target_dir, exist_ok=True)
for name in ("rayl.v", "rayl_ss.arrival", "rayl_ff.arrival", "rayl_ss.lib", "rayl_ff.lib", "rayl_ff_min.lib"):
    shutil.copy(os.path.join(source_dir, name), target_dir)

text = open(os.path.join(source_dir, "rayl_ss_min.lib")).read()
start = text.index(f'pin("{port}") {{')
end = text.index("\n    }\n", start)
block = text[start:end]
first = block.find("\n      timing() {")
if first < 0:
    sys.exit(f"{port}: no clock-to-output arc in rayl_ss_min.lib")
if value == "drop":
    block = block[:first]
    message = f"rayl_ss_min.lib: arcs of {port} removed"
else:
    groups = block.split("timing() {")
    for at, group in enumerate(groups[1:], 1):
        for table in ("cell_rise", "cell_fall"):
            groups[at] = re.sub(rf'({table}\(\w+\) {{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)"',
                                lambda match: match.group(1)
                                + ",".join(f"{float(value):.5f}" for _ in match.group(2).split(",")) + '"',
                                groups[at])
    block = "timing() {".join(groups)
    message = f"rayl_ss_min.lib: earliest clock-to-output of {port} set to {value} ps"
with open(os.path.join(target_dir, "rayl_ss_min.lib"), "w") as out:
    out.write(text[:start] + block + text[end:])
print(message)
