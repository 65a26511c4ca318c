#!/usr/bin/env python3
"""Lists the worst setup and hold paths of each mode from a sign-off run's timing reports."""
import argparse
import os
import re
import sys

MODES = ("func_hs", "func_ls", "scan_shift", "scan_capture")
CHECKS = (("setup", "SS"), ("hold", "FF"))

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
CLOCK = re.compile(r"clocked by (\S+?)\)")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_paths(file_name):
    if not os.path.exists(file_name):
        raise ReportError("no report %s" % file_name)
    paths = []
    path = None
    with open(file_name) as handle:
        for line in handle:
            match = START.match(line)
            if match:
                if path is not None:
                    raise ReportError("%s: path from %s has no slack" % (file_name, path["start"]))
                path = {"start": match.group(1), "end": "", "clocks": []}
                continue
            if path is None:
                continue
            match = END.match(line)
            if match:
                path["end"] = match.group(1)
                continue
            match = CLOCK.search(line)
            if match and len(path["clocks"]) < 2:
                path["clocks"].append(match.group(1))
                continue
            match = SLACK.match(line)
            if match:
                path["slack_ps"] = float(match.group(1)) * 1000.0
                paths.append(path)
                path = None
    if path is not None:
        raise ReportError("%s: path from %s has no slack" % (file_name, path["start"]))
    if not paths:
        raise ReportError("%s: no path read" % file_name)
    return paths


def table(rows):
    header = ("mode", "check", "start", "end", "clocks", "slack (ps)")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    rows = []
    try:
        for mode in MODES:
            for check, corner in CHECKS:
                paths = read_paths(os.path.join(args.timing, mode, corner, check + ".rpt"))
                for path in sorted(paths, key=lambda item: item["slack_ps"])[:args.count]:
                    clocks = " > ".join(path["clocks"]) or "none"
                    rows.append((mode, "%s %s" % (check, corner), path["start"], path["end"], clocks,
                                 "%.1f" % path["slack_ps"]))
    except ReportError as error:
        print("worst-paths: cannot run: %s" % error)
        sys.exit(1)
    print(table(rows))


if __name__ == "__main__":
    main()
