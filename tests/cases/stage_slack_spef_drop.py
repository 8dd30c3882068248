#!/usr/bin/env python3
"""Writes a copy of a SPEF without the parasitics of the named nets, which
the stage slack report must reject. Usage: stage_slack_spef_drop.py IN OUT NET..."""
import sys

source, target, *nets = sys.argv[1:]
wanted = set(nets) | {net.replace("[", "\\[").replace("]", "\\]") for net in nets}
codes = set()
dropped = 0
skipping = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] in wanted:
            codes.add(fields[0])
        if line.startswith("*D_NET"):
            skipping = fields[1] in codes or fields[1] in wanted
            dropped += skipping
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
if dropped != len(nets):
    sys.exit(f"dropped {dropped} of {len(nets)} nets")
print(f"dropped {dropped} nets")
