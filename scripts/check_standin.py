#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_liberty  # noqa: E402
from check_liberty import CannotRun  # noqa: E402

CHECK = "check-standin"
COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
            "set_clock_groups", "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_load",
            "set_input_transition", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
            "set_false_path", "set_multicycle_path", "set_timing_derate", "current_design", "set", "foreach", "}"}


# STAND-ALONE CONSTRAINTS
def read_constraints(path):
    """Problems of a constraints file that would not stand alone."""
    if not os.path.isfile(path):
        raise CannotRun("no file %s" % path)
    problems = []
    with open(path) as reader:
        for number, raw in enumerate(reader, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = "%s:%d" % (os.path.basename(path), number)
            command = line.split()[0]
            if command == "source":
                problems.append("%s sources another file: %s" % (where, line))
                continue
            if command not in COMMANDS:
                problems.append("%s: unexpected command %s" % (where, command))
            if re.search(r"(^|[\s\[{\"])/\w", line):
                problems.append("%s names a path on this machine: %s" % (where, line))
            for name in ("get_pins", "get_cells", "get_nets", "get_lib_cells", "at_mean_arrival",
                         "mean_clock_arrival"):
                if name in line:
                    problems.append("%s needs the netlist or a helper (%s): %s" % (where, name, line))
    return problems


# TIMING MODEL
# The checks that the model gives each pin: setup from a setup arc or a clock-to-output arc, hold
# from a hold arc or a clock-to-output arc. A pin without such an arc (a constant output, an input
# held by case analysis, a reset without a hold check, a clock unused in the mode) needs none.
SETUP_ARCS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling", "rising_edge", "falling_edge"}
HOLD_ARCS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling", "rising_edge", "falling_edge"}


def read_model_checks(path):
    if not os.path.isfile(path):
        raise CannotRun("no file %s" % path)
    checks = {}
    pin = None
    with open(path) as reader:
        for line in reader:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                checks.setdefault(pin, set())
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and pin is not None:
                arc = match.group(1)
                if arc in SETUP_ARCS:
                    checks[pin].add("setup")
                if arc in HOLD_ARCS:
                    checks[pin].add("hold")
    if not checks:
        raise CannotRun("%s: no pins" % path)
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc-dir", help="folder of the boundary constraints under test (default: --views)")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--log-check", default="")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--modes", nargs="+", default=check_liberty.MODES)
    parser.add_argument("--corners", nargs="+", default=check_liberty.CORNERS)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sdc_dir = arguments.sdc_dir or arguments.views
    os.makedirs(arguments.out, exist_ok=True)

    problems = []
    summary = []
    try:
        jobs = []
        expected = {}
        for mode in arguments.modes:
            for corner in arguments.corners:
                sdc = os.path.join(sdc_dir, "%s_%s_%s.sdc" % (check_liberty.TOP, mode, corner))
                found = read_constraints(sdc)
                problems += ["%s %s: %s" % (mode, corner, text) for text in found]
                if found:
                    continue
                environment = check_liberty.standin_environment(arguments, arguments.views, mode, corner,
                                                                arguments.out)
                expected[(mode, corner)] = read_model_checks(environment["VIEWS_LIBERTY"])
                environment["VIEWS_SDC"] = sdc
                jobs.append((arguments.pnr, check_liberty.STANDIN_TCL, environment,
                             os.path.join(arguments.out, "standin_%s_%s.log" % (mode, corner)), arguments.log_check))
        for mode, corner in expected:
            report = os.path.join(arguments.out, "standin_%s_%s.tsv" % (mode, corner))
            if os.path.exists(report):
                os.remove(report)
        check_liberty.run_sessions(jobs, arguments.threads)

        for (mode, corner), model_checks in expected.items():
            ports = check_liberty.read_report(os.path.join(arguments.out, "standin_%s_%s.tsv" % (mode, corner)))
            worst = {}
            for port, (direction, setup, hold) in sorted(ports.items()):
                for check, slack in (("setup", setup), ("hold", hold)):
                    if slack is None:
                        if check in model_checks.get(port, set()):
                            problems.append("%s %s: %s has a %s arc in the model but no %s check"
                                            % (mode, corner, port, check, check))
                        continue
                    if slack < 0:
                        problems.append("%s %s: %s misses %s by %.1f ps" % (mode, corner, port, check, -slack))
                    if check not in worst or slack < worst[check][0]:
                        worst[check] = (slack, port)
            summary.append((mode, corner, len(ports), worst.get("setup"), worst.get("hold")))
    except CannotRun as error:
        for problem in problems:
            print("%s: %s" % (CHECK, problem))
        print("%s: cannot run: %s" % (CHECK, error))
        return 2

    print("%-10s %-6s %5s  %-30s %-30s" % ("mode", "corner", "ports", "worst setup", "worst hold"))
    for mode, corner, count, setup, hold in summary:
        cells = ["-" if value is None else "%.1f %s" % value for value in (setup, hold)]
        print("%-10s %-6s %5d  %-30s %-30s" % (mode, corner, count, *cells))
    for problem in problems:
        print("%s: %s" % (CHECK, problem))
    if problems:
        print("%s: FAIL (%d problems)" % (CHECK, len(problems)))
        return 1
    print("%s: PASS (every boundary path of every mode and corner met from the views alone)" % CHECK)
    return 0


if __name__ == "__main__":
    sys.exit(main())
