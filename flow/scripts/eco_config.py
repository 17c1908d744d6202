#!/usr/bin/env python3
"""Write the top's sign-off configuration on the parity ECO's lane.

usage: eco_config.py TOP_CONFIG OUTPUT

The copy differs from the top's own configuration only in the design file
(the patched RTL), the top's GDS, the lane's views, which come from the
ECO's build folder, and the lane's power at the ECO's sign-off. Sign-off lets no included file be overridden, so the
configuration is written out in full.
"""
import csv
import re
import sys

replacements = [
    ('design = "designs/flaxen_bvh.json"', 'design = "designs/flaxen_bvh_eco.json"'),
    ('gds = "build/flaxen_bvh/6_final.gds"', 'gds = "build/eco/flaxen_bvh/6_final.gds"'),
    ('lef = "build/bvh_lane/bvh_lane.lef"', 'lef = "build/eco/bvh_lane/bvh_lane.lef"'),
    ('gds = "build/bvh_lane/6_final.gds"', 'gds = "build/eco/bvh_lane/6_final.gds"'),
    ('"build/bvh_lane/bvh_lane_', '"build/eco/bvh_lane/bvh_lane_'),
]

source, output = sys.argv[1:3]
text = open(source).read()
for old, new in replacements:
    if old not in text:
        sys.exit(f"eco_config: {source} has no {old}")
    text = text.replace(old, new)
# the ECO lane's power at its sign-off
power = {row["name"]: row["value"] for row in csv.DictReader(open("runs/signoff.csv")) if row["figure"] == "power_mw"}
text, count = re.subn(r"^macro_mw\.bvh_lane = .*$", f"macro_mw.bvh_lane = {power['bvh_lane_eco']}", text, flags=re.M)
if count != 1:
    sys.exit(f"eco_config: {source} has no macro_mw.bvh_lane line")
header = f"# written by flow/scripts/eco_config.py from {source}; edit that file instead\n"
open(output, "w").write(header + text)
