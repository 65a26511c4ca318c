#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan flop of chain 5 taken off its chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402

CHAIN = 5

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

instances, aliases = check_scan.read_netlist(args.netlist)
nets = check_scan.Nets(instances, aliases)
flops = check_scan.trace(nets, CHAIN)[0]

# A flop in the middle of the chain whose scan input is its forerunner's output and whose output is
# the next flop's scan input, with nothing between them. The next flop takes its scan input, and
# its own is tied low.
pairs = []
for before, flop, after in zip(flops, flops[1:], flops[2:]):
    pins = instances[flop][1]
    if (nets.find(pins["SI"]) == nets.find(instances[before][1]["QN"])
            and nets.find(instances[after][1]["SI"]) == nets.find(pins["QN"])):
        pairs.append((flop, after))
assert pairs, "chain %d has no flop between two others" % CHAIN
flop, after = pairs[len(pairs) // 2]

text = open(args.netlist).read()


def statement_span(name):
    """Start and end of an instance statement, the name written escaped or plain."""
    for written in ("\\%s " % name, "%s " % name):
        match = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(written), text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise SystemExit("break_chain: no instance %s" % name)


SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")
start, end = statement_span(flop)
scan_input = SCAN_INPUT.search(text, start, end)
text = text[:scan_input.start()] + ".SI(1'b0)" + text[scan_input.end():]
start, end = statement_span(after)
old = SCAN_INPUT.search(text, start, end)
text = text[:old.start()] + ".SI(%s)" % scan_input.group(1) + text[old.end():]

with open(args.out, "w") as handle:
    handle.write(text)
print("FLOP %s" % flop)
