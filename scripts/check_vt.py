#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHECK = "check-vt"
MAX_SLVT_PCT = 35.0

# Fill, tap and decap cells carry no logic and are not part of the netlist.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class CannotRun(Exception):
    pass


def read_masters(def_path):
    """Instance count of every master in the COMPONENTS section of a DEF."""
    masters = collections.Counter()
    declared = None
    inside = False
    try:
        with open(def_path) as reader:
            for line in reader:
                if not inside:
                    match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[words[2]] += 1
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (def_path, error))
    if declared is None:
        raise CannotRun("%s has no COMPONENTS section" % def_path)
    if sum(masters.values()) != declared:
        raise CannotRun("%s declares %d components but lists %d" % (def_path, declared, sum(masters.values())))
    return masters


def vt_counts(masters):
    counts = collections.Counter()
    unknown = collections.Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        match = VT_SUFFIX.search(master)
        if match:
            counts[VT_NAMES[match.group(1)]] += count
        else:
            unknown[master] += count
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.def_path)
    except CannotRun as error:
        print("%s: cannot run: %s" % (CHECK, error))
        print("%s: 0 passed, 1 failed" % CHECK)
        return 1

    counts, unknown = vt_counts(masters)
    total = sum(counts.values()) + sum(unknown.values())
    print("%s: %s" % (CHECK, arguments.def_path))
    print("%-6s %8s %7s" % ("vt", "cells", "share"))
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * counts[name] / total if total else 0.0
        print("%-6s %8d %6.1f%%" % (name, counts[name], share))
    print("%-6s %8d" % ("total", total))

    passed = 0
    failed = 0
    if unknown:
        failed += 1
        for master, count in sorted(unknown.items()):
            print("%s: FAIL %d cells of %s have no threshold-voltage suffix" % (CHECK, count, master))
    if total == 0:
        failed += 1
        print("%s: FAIL no standard cells in the layout" % CHECK)
    else:
        slvt_pct = 100.0 * counts["SLVT"] / total
        if slvt_pct <= arguments.max_slvt_pct:
            passed += 1
            print("%s: pass SLVT share %.1f%% within %.1f%%" % (CHECK, slvt_pct, arguments.max_slvt_pct))
        else:
            failed += 1
            print("%s: FAIL SLVT share %.1f%% over %.1f%%" % (CHECK, slvt_pct, arguments.max_slvt_pct))
    print("%s: %d passed, %d failed" % (CHECK, passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
