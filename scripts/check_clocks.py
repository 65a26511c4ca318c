#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_vt  # noqa: E402

CHECK = "check-clocks"
REPORT_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
TIMEOUT_S = 1800

# LIMITS
SKEW_PS = 80.0
INSERTION_PS = {"core_clk": 350.0, "ring_clk": 350.0, "wclk_dn": 420.0, "wclk_up": 420.0, "ls_clk": 420.0}
# In shift mode core_clk reaches every register through the test muxes and the clock switches too,
# so the whole domain is held to the limit of those paths. Its own tree is held to 350 ps in the
# functional modes.
SHIFT_INSERTION_PS = 420.0

# Clocks that each mode must time.
MODE_CLOCKS = {
    "func_hs": ["core_clk", "ls_clk", "wclk_dn", "wclk_up", "ring_clk"],
    "func_ls": ["core_clk", "ls_clk", "wclk_dn", "wclk_up", "ring_clk"],
    "scan_shift": ["core_clk"],
}
VT_LEFS = ("R", "L", "SL")


class CannotRun(Exception):
    pass


def layout_contents(def_path):
    masters = check_vt.read_masters(def_path)
    vts = [vt for vt in VT_LEFS if any(master.endswith("_ASAP7_75t_" + vt) for master in masters)]
    macros = sorted(master for master in masters if master.startswith("fakeram"))
    return vts, macros


def run_report(arguments, out_dir):
    for path in (arguments.def_path, arguments.spef):
        if not os.path.isfile(path):
            raise CannotRun("no file %s" % path)
    try:
        vts, macros = layout_contents(arguments.def_path)
    except check_vt.CannotRun as error:
        raise CannotRun(str(error))
    sdc = []
    for mode in arguments.modes:
        files = [os.path.join(arguments.sdc_dir, mode + ".sdc")] + arguments.extra_sdc
        for path in files:
            if not os.path.isfile(path):
                raise CannotRun("no constraints file %s" % path)
        sdc.append("%s {%s}" % (mode, " ".join(files)))

    report = os.path.join(out_dir, "clock_arrivals.tsv")
    log = os.path.join(out_dir, "clock_report.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": arguments.flow_home,
        "CLOCKS_THREADS": str(arguments.threads),
        "CLOCKS_VTS": " ".join(vts),
        "CLOCKS_MACROS": " ".join(macros),
        "CLOCKS_CORNERS": " ".join(arguments.corners),
        "CLOCKS_MODES": " ".join(arguments.modes),
        "CLOCKS_SDC": " ".join(sdc),
        "CLOCKS_DEF": arguments.def_path,
        "CLOCKS_SPEF": arguments.spef,
        "CLOCKS_REPORT": report,
    })
    command = shlex.split(arguments.pnr) + [REPORT_TCL]
    try:
        with open(log, "w") as writer:
            result = subprocess.run(command, stdout=writer, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun("the timing session ran past %d s, see %s" % (TIMEOUT_S, log))
    except OSError as error:
        raise CannotRun("cannot start %s: %s" % (command[0], error))
    if result.returncode != 0:
        raise CannotRun("the timing session exited with %d, see %s" % (result.returncode, log))
    if not os.path.isfile(report):
        raise CannotRun("the timing session wrote no report, see %s" % log)

    text = open(log).read()
    match = re.search(r"^UNANNOTATED drivers (\d+) on clock nets (\d+)", text, re.M)
    if not match:
        raise CannotRun("the timing session did not report the parasitic annotation, see %s" % log)
    with open(report) as reader:
        rows = list(csv.DictReader(reader, delimiter="\t"))
    return rows, int(match.group(1)), int(match.group(2)), vts, log


def insertion_limit(mode, clock, overrides):
    if clock in overrides:
        return overrides[clock]
    if mode == "scan_shift":
        return SHIFT_INSERTION_PS
    return INSERTION_PS.get(clock)


def judge(rows, arguments, overrides):
    passed = 0
    failed = 0
    misses = []
    seen = set()
    header = "%-10s %-6s %-9s %9s %9s %9s %6s %8s %13s  %s" % (
        "mode", "corner", "clock", "registers", "earliest", "latest", "skew", "max_skew", "max_insertion", "result")
    print(header)
    for row in rows:
        mode, corner, clock = row["mode"], row["corner"], row["clock"]
        seen.add((mode, corner, clock))
        registers = int(row["registers"])
        limit = insertion_limit(mode, clock, overrides)
        if registers == 0:
            failed += 1
            misses.append("%s %s %s reaches no register" % (mode, corner, clock))
            print("%-10s %-6s %-9s %9d %9s %9s %6s %8.0f %13s  FAIL" % (
                mode, corner, clock, 0, "-", "-", "-", arguments.skew_ps, "-"))
            continue
        earliest = float(row["earliest_ps"])
        latest = float(row["latest_ps"])
        skew = latest - earliest
        results = []
        if skew <= arguments.skew_ps:
            passed += 1
        else:
            failed += 1
            results.append("skew")
            misses.append("%s %s %s skew %.1f ps over %.0f ps (%s to %s)" % (
                mode, corner, clock, skew, arguments.skew_ps, row["earliest_pin"], row["latest_pin"]))
        if limit is None:
            failed += 1
            results.append("no limit")
            misses.append("%s %s %s has no insertion limit" % (mode, corner, clock))
        elif latest <= limit:
            passed += 1
        else:
            failed += 1
            results.append("insertion")
            misses.append("%s %s %s insertion %.1f ps over %.0f ps (%s)" % (
                mode, corner, clock, latest, limit, row["latest_pin"]))
        print("%-10s %-6s %-9s %9d %9.1f %9.1f %6.1f %8.0f %13s  %s" % (
            mode, corner, clock, registers, earliest, latest, skew, arguments.skew_ps,
            "-" if limit is None else "%.0f" % limit, "FAIL " + ", ".join(results) if results else "pass"))

    for mode in arguments.modes:
        for corner in arguments.corners:
            for clock in MODE_CLOCKS.get(mode, []):
                if (mode, corner, clock) not in seen:
                    failed += 1
                    misses.append("%s %s has no clock %s" % (mode, corner, clock))
    return passed, failed, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed layout")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the constraints MODE.sdc")
    parser.add_argument("--extra-sdc", nargs="*", default=["constraints/scan_ports.sdc"],
                        help="constraints read in every mode after MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODE_CLOCKS))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--skew-ps", type=float, default=SKEW_PS)
    parser.add_argument("--insertion-ps", action="append", default=[], metavar="CLOCK=PS",
                        help="insertion limit of one clock in every mode")
    parser.add_argument("--out", required=True, help="folder for the report and the log")
    arguments = parser.parse_args()

    overrides = {}
    for item in arguments.insertion_ps:
        clock, _, value = item.partition("=")
        overrides[clock] = float(value)

    os.makedirs(arguments.out, exist_ok=True)
    print("%s: %s with %s" % (CHECK, arguments.def_path, arguments.spef))
    try:
        rows, unannotated, unannotated_clock, vts, log = run_report(arguments, arguments.out)
    except CannotRun as error:
        print("%s: cannot run: %s" % (CHECK, error))
        print("%s: 0 passed, 1 failed" % CHECK)
        return 1
    print("%s: cells read with the %s libraries, arrivals in ps, log %s" % (
        CHECK, " ".join(check_vt.VT_NAMES[vt] for vt in vts), log))

    passed, failed, misses = judge(rows, arguments, overrides)
    print("%s: %d drivers without parasitics, %d of them on clock nets" % (CHECK, unannotated, unannotated_clock))
    if unannotated_clock:
        failed += 1
        misses.append("%d clock-net drivers have no extracted parasitics" % unannotated_clock)
    else:
        passed += 1
    for miss in misses:
        print("%s: FAIL %s" % (CHECK, miss))
    print("%s: %d passed, %d failed" % (CHECK, passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
