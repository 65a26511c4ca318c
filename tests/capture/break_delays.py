#!/usr/bin/env python3
import argparse
import re
import sys

# A flop qualifies when its D path starts at another register's output and its SI path has at least
# this much more hold slack than the D path, so that the added delay breaks the capture and leaves
# the shift intact.
SLACK_GAP_PS = 200.0
# The clock pin is delayed by the D path's slack and this much more, because sign-off counts derates
# and uncertainty that the simulation does not.
EXTRA_PS = 100.0
# Registers of the clock switches and the synchronizers are left out, since a wrong capture there can
# gate a clock during the unload.
LEFT_OUT = re.compile(r"(^u_switch_|sync)")
# A launching register with an enable (synthesis names it $_DFFE or $_SDFFE) may hold its value in
# the capture cycle, and the late clock then still takes the right bit, so the D path must start at
# a register that loads every cycle.
HOLDS = re.compile(r"\$_S?DFFE_")


def read_slacks(report):
    rows = []
    with open(report) as handle:
        header = handle.readline().split()
        if header != ["flop", "d_slack", "d_start", "si_slack"]:
            sys.exit("break_delays: %s has no slack table" % report)
        for line in handle:
            flop, d_slack, d_start, si_slack = line.rstrip("\n").split("\t")
            if si_slack == "none":
                continue
            rows.append((float(d_slack), flop, d_start, float(si_slack)))
    return rows


def choose(rows):
    for d_slack, flop, d_start, si_slack in sorted(rows):
        start_flop, _, start_pin = d_start.rpartition("/")
        if start_pin != "QN" or start_flop == flop or LEFT_OUT.search(flop) or HOLDS.search(start_flop):
            continue
        if si_slack - d_slack < SLACK_GAP_PS:
            continue
        return flop, d_slack, d_start, si_slack
    sys.exit("break_delays: no flop qualifies")


def sdf_name(text):
    return text.replace("\\", "")


def delay_clock_pin(source, target, flop, added):
    """Copies the delay file with every value of the wire to the flop's CLK pin raised."""
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if "(INTERCONNECT" in line and ".CLK " in line:
                words = line.split()
                if len(words) >= 3 and sdf_name(words[2]) == flop + ".CLK":
                    line = re.sub(r"\((-?[0-9.]+)::(-?[0-9.]+)\)",
                                  lambda match: "(%.4f::%.4f)" % (float(match.group(1)) + added,
                                                                  float(match.group(2)) + added), line)
                    changed += 1
            writer.write(line)
    if changed != 1:
        sys.exit("break_delays: %d wires to %s.CLK in %s, expected 1" % (changed, flop, source))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True, help="hold slack table of the scan flops")
    parser.add_argument("--sdf", required=True, help="fast-corner delay file")
    parser.add_argument("--out", required=True, help="delay file to write")
    args = parser.parse_args()

    flop, d_slack, d_start, si_slack = choose(read_slacks(args.slack))
    added = d_slack + EXTRA_PS
    delay_clock_pin(args.sdf, args.out, flop, added)
    print("flop %s: hold slack %.1f ps on D (from %s), %.1f ps on SI; clock pin delayed by %.1f ps"
          % (flop, d_slack, d_start, si_slack, added))
    print("FLOP %s" % flop)


if __name__ == "__main__":
    main()
