#!/usr/bin/env python3
"""Writes a copy of a good layout DEF with four known faults for the floorplan check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# MIRRORED MACRO TURNED BACK
text, count = re.subn(r"(- \S*u_hist_up\S* fakeram_32x46 \+ FIXED \( -?\d+ -?\d+ \) )FS", r"\1N", text)
assert count == 1, "no u_hist_up macro"

# CELL IN THE KEEP-OUT
match = re.search(r"(- (\S+) TAPCELL\S* [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+)", text)
assert match, "no tap cell"
text = text.replace(match.group(0), "%s10044 10260%s" % (match.group(1), match.group(5)), 1)

# PHY PIN ON THE EAST EDGE
die_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
text, count = re.subn(r"(- phy_up_valid\[0\] .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )\w+", lambda m: "%s%d%sW" % (m.group(1), die_width - 42, m.group(3)),
                      text, count=1, flags=re.S)
assert count == 1, "no phy_up_valid[0] pin"

# CHAIN CUT BEFORE ITS OUTPUT
text, count = re.subn(r"\( PIN scan_out\[3\] \) ?", "", text, count=1)
assert count == 1, "no scan_out[3] connection"

open(target, "w").write(text)
