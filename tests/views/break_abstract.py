#!/usr/bin/env python3
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
with open(good) as reader:
    lines = reader.read().split("\n")

size = re.search(r"SIZE (\S+) BY (\S+) ;", "\n".join(lines))
width, height = float(size.group(1)), float(size.group(2))
pin = None
layer = None
dropped_strap = False
out = []
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        pin = "OBS"
    elif words[:1] == ["LAYER"]:
        layer = words[1]
        # trace_valid goes from M4 to M5
        if pin == "trace_valid":
            line = line.replace("M4", "M5")
    elif words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        # phy_up_valid[0] goes from the west edge to the east edge
        if pin == "phy_up_valid[0]":
            line = "        RECT  %g %g %g %g ;" % (width - (x1 - x0), y0, width, y1)
        # ring_rst_n goes into the keep-out on the south edge
        elif pin == "ring_rst_n":
            line = "        RECT  %g %g %g %g ;" % (10.0, y0, 10.0 + (x1 - x0), y1)
        # one M9 strap of VDD is left out
        elif pin == "VDD" and layer == "M9" and not dropped_strap:
            dropped_strap = True
            continue
        # M3 is opened over the keep-out
        elif pin == "OBS" and layer == "M3":
            out.append("     RECT  0 30 %g %g ;" % (width, height))
            line = "     RECT  30 0 %g 30 ;" % width
    out.append(line)

with open(bad, "w") as writer:
    writer.write("\n".join(out))
