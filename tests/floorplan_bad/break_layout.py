#!/usr/bin/env python3
"""Writes a copy of a good layout DEF with six known faults for the floorplan check."""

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
text, count = re.subn(r"(- phy_up_valid\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )\w+", lambda m: "%s%d%sW" % (m.group(1), die_width - 42, m.group(3)),
                      text, count=1, flags=re.S)
assert count == 1, "no phy_up_valid[0] pin"

# CHAIN CUT BEFORE ITS OUTPUT
text, count = re.subn(r"\( PIN scan_out\[3\] \) ?", "", text, count=1)
assert count == 1, "no scan_out[3] connection"

# MEMORY CUT OFF FROM THE GRID
# Every via that lands on u_hist_dn's supply pins goes, so the macro hangs on its straps alone.
place = re.search(r"- \S*u_hist_dn\S* fakeram_32x46 \+ FIXED \( (-?\d+) (-?\d+) \) N", text)
assert place, "no u_hist_dn macro"
left, bottom = int(place.group(1)), int(place.group(2))
cut_names = set(re.findall(r"^\s*- (\S+)[^;]*LAYERS M4 V4 M5", text, re.M))
cut_names |= set(re.findall(r"^\s*- (\S+)[^;]*RECT V4 ", text, re.M))


def on_macro(match):
    x, y = int(match.group(1)), int(match.group(2))
    inside = left <= x <= left + 6080 and bottom <= y <= bottom + 11200 and match.group(3) in cut_names
    return "" if inside else match.group(0)


text, count = re.subn(r"^\s*NEW M4 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)\n", on_macro, text, flags=re.M)
assert count, "no supply vias"

# SCAN FLOP TAKEN OFF ITS CHAIN
# A scan flop that follows another and is followed by one leaves its chain: the next flop takes its
# scan input, and its own scan input is left open. The spare flops stay as they are.
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
assert nets_section, "no NETS section"
scan_flops = set(re.findall(r"^\s*- (\S+) SDFH\S+ ", text, re.M))
scan_in = {}
scan_out = {}
statements = {}
for statement in re.findall(r"^\s*- \S+ [^;]*;", nets_section.group(1), re.M):
    name = statement.split()[1]
    statements[name] = statement
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]):
        if inst in scan_flops and pin == "SI":
            scan_in[inst] = name
        elif inst in scan_flops and pin == "QN":
            scan_out[inst] = name
flop_outputs = set(scan_out.values())
following = {}
for inst, net in scan_in.items():
    following.setdefault(net, []).append(inst)
candidates = []
for inst in sorted(scan_flops):
    after = following.get(scan_out.get(inst), [])
    if scan_in.get(inst) in flop_outputs and len(after) == 1:
        candidates.append((inst, after[0]))
assert candidates, "no scan flop between two others"
flop, successor = candidates[len(candidates) // 2]
statement = statements[scan_in[flop]]
changed = statement.replace("( %s SI )" % flop, "( %s SI )" % successor, 1)
assert changed != statement, "no scan input of %s" % flop
text = text.replace(statement, changed, 1)
statement = statements[scan_out[flop]]
changed = statement.replace(" ( %s SI )" % successor, "", 1)
assert changed != statement, "no scan input of %s" % successor
text = text.replace(statement, changed, 1)
print("FLOP %s" % flop)

open(target, "w").write(text)
