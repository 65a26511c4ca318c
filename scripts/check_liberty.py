#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys

CHECK = "check-liberty"
LIMIT_PS = 5.0
TIMEOUT_S = 1800
TOP = "unipro_lce"
MODES = ["func_hs", "func_ls", "scan_shift", "scan_capture"]
CORNERS = ["slow", "typ", "fast"]
FLAT_TCL = "tests/views/flat.tcl"
STANDIN_TCL = "tests/views/standin.tcl"


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun("no file %s" % path)
    return path


def run_session(pnr, script, environment, log, log_check):
    merged = dict(os.environ)
    merged.update(environment)
    try:
        with open(log, "w") as writer:
            result = subprocess.run(shlex.split(pnr) + [script], stdout=writer, stderr=subprocess.STDOUT,
                                    env=merged, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun("%s timed out, log in %s" % (script, log))
    if result.returncode != 0:
        raise CannotRun("%s exited with %d, log in %s" % (script, result.returncode, log))
    if log_check:
        checked = subprocess.run(shlex.split(log_check) + [log], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True)
        if checked.returncode != 0:
            raise CannotRun("%s: %s" % (log, checked.stdout.strip().splitlines()[-1]))


def read_report(path):
    """{port: (direction, setup, hold)} with slacks in ps or None where no path is timed."""
    if not os.path.isfile(path):
        raise CannotRun("no report %s" % path)
    ports = {}
    with open(path) as reader:
        rows = list(csv.reader(reader, delimiter="\t"))
    if not rows or rows[0] != ["port", "direction", "setup", "hold"]:
        raise CannotRun("%s: unexpected header" % path)
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            raise CannotRun("%s:%d: unparsed line" % (path, number))
        try:
            slacks = [None if value == "-" else float(value) for value in row[2:]]
        except ValueError:
            raise CannotRun("%s:%d: unparsed slack" % (path, number))
        if row[1] in ("power", "ground"):
            continue
        ports[row[0]] = (row[1], slacks[0], slacks[1])
    if not ports:
        raise CannotRun("%s: no ports" % path)
    return ports


def standin_environment(arguments, models, mode, corner, reports):
    return {
        "FLOW_HOME": arguments.flow_home,
        "VIEWS_REPORTS": reports,
        "VIEWS_MODE": mode,
        "VIEWS_CORNER": corner,
        "VIEWS_LEF": need(os.path.join(arguments.views, TOP + ".lef")),
        "VIEWS_LIBERTY": need(os.path.join(models, "%s_%s_%s.lib" % (TOP, mode, corner))),
        "VIEWS_SDC": need(os.path.join(arguments.views, "%s_%s_%s.sdc" % (TOP, mode, corner))),
    }


def run_sessions(jobs, threads):
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        for future in [pool.submit(run_session, *job) for job in jobs]:
            future.result()


# COMPARISON
def compare(flat, model):
    """Rows of (port, direction, check, flat, model, difference) and the ports timed on one side only."""
    rows = []
    problems = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append("port %s is in the %s report only" % (port, "flat" if port in flat else "model"))
            continue
        direction = flat[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            first, second = flat[port][index], model[port][index]
            if first is None and second is None:
                continue
            if first is None or second is None:
                problems.append("%s %s is timed in the %s only" % (port, check, "flat block" if second is None
                                                                    else "model"))
                continue
            rows.append((port, direction, check, first, second, second - first))
    return rows, problems


# A bound without clock latency (the resets' set_max_delay -ignore_clock_latency) has no form in
# Liberty, whose arcs count from the clock pin, so the model differs from flat timing there by the
# clock insertion of the capturing registers. Such ports are left out of the comparison when the
# boundary constraints hand the bound itself to the top, and are listed in the output.
LATENCY_FREE = re.compile(r"^set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^}\]]+)\}?\]")


def latency_free_ports(sdc):
    ports = set()
    with open(sdc) as handle:
        for line in handle:
            match = LATENCY_FREE.match(line.strip())
            if match:
                ports.update(match.group(1).split())
    return ports


def bus(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--models", help="folder of the timing models under test (default: --views)")
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--log-check", default="")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    models = arguments.models or arguments.views
    os.makedirs(arguments.out, exist_ok=True)

    try:
        for name in ("final.odb", "final.spef"):
            need(os.path.join(arguments.flow_build, name))
        jobs = []
        for corner in arguments.corners:
            for mode in arguments.modes:
                for suffix in ("", "_netlist"):
                    need(os.path.join(arguments.views, "%s_%s_%s%s.sdc" % (TOP, mode, corner, suffix)))
            environment = {"FLOW_HOME": arguments.flow_home, "FLOW_BUILD": arguments.flow_build,
                           "FLOW_THREADS": "1", "FLOW_CORNER": corner, "VIEWS_DIR": arguments.views,
                           "VIEWS_MODES": " ".join(arguments.modes), "VIEWS_REPORTS": arguments.out}
            jobs.append((arguments.pnr, FLAT_TCL, environment, os.path.join(arguments.out, "flat_%s.log" % corner),
                         arguments.log_check))
            for mode in arguments.modes:
                environment = standin_environment(arguments, models, mode, corner, arguments.out)
                jobs.append((arguments.pnr, STANDIN_TCL, environment,
                             os.path.join(arguments.out, "model_%s_%s.log" % (mode, corner)), arguments.log_check))
        for mode in arguments.modes:
            for corner in arguments.corners:
                for side in ("flat", "standin"):
                    report = os.path.join(arguments.out, "%s_%s_%s.tsv" % (side, mode, corner))
                    if os.path.exists(report):
                        os.remove(report)
        run_sessions(jobs, arguments.threads)

        results = {}
        problems = []
        for mode in arguments.modes:
            for corner in arguments.corners:
                flat = read_report(os.path.join(arguments.out, "flat_%s_%s.tsv" % (mode, corner)))
                model = read_report(os.path.join(arguments.out, "standin_%s_%s.tsv" % (mode, corner)))
                rows, missing = compare(flat, model)
                bound = latency_free_ports(os.path.join(arguments.views, "%s_%s_%s.sdc" % (TOP, mode, corner)))
                for row in rows:
                    if row[0] in bound and row[2] == "setup":
                        print("%s: note: %s %s: %s setup left out, its bound is a max delay without clock "
                              "latency, which the boundary constraints carry (flat %.1f, model %.1f)"
                              % (CHECK, mode, corner, row[0], row[3], row[4]))
                rows = [row for row in rows if not (row[0] in bound and row[2] == "setup")]
                results[(mode, corner)] = rows
                problems += ["%s %s: %s" % (mode, corner, text) for text in missing]
    except CannotRun as error:
        print("%s: cannot run: %s" % (CHECK, error))
        return 2

    # TABLE
    # For each mode and corner, the largest difference of model slack less flat slack in each
    # column, in ps, with its port.
    with open(os.path.join(arguments.out, "differences.tsv"), "w") as writer:
        writer.write("mode\tcorner\tport\tdirection\tcheck\tflat_ps\tmodel_ps\tdifference_ps\n")
        for (mode, corner), rows in results.items():
            for port, direction, check, first, second, difference in rows:
                writer.write("%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\n" % (mode, corner, port, direction, check,
                                                                        first, second, difference))
    columns = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]
    print("%-10s %-5s %-28s %-28s %-28s %-28s %s" % ("mode", "corner", "input setup", "input hold",
                                                      "output setup", "output hold", "over"))
    for (mode, corner), rows in results.items():
        cells = []
        for direction, check in columns:
            chosen = [row for row in rows if row[1] == direction and row[2] == check]
            if not chosen:
                cells.append("-")
                continue
            worst = max(chosen, key=lambda row: abs(row[5]))
            cells.append("%+.1f %s" % (worst[5], worst[0]))
        over = [row for row in rows if abs(row[5]) > LIMIT_PS]
        print("%-10s %-5s %-28s %-28s %-28s %-28s %d" % (mode, corner, *cells, len(over)))
        groups = {}
        for row in over:
            groups.setdefault((bus(row[0]), row[2]), []).append(row)
        for (name, check), members in sorted(groups.items()):
            port, direction, check, first, second, difference = max(members, key=lambda row: abs(row[5]))
            problems.append("%s %s: %s %s differs by %+.1f ps (flat %.1f, model %.1f) at %d port%s of %s"
                            % (mode, corner, port, check, difference, first, second, len(members),
                               "" if len(members) == 1 else "s", name))
    for problem in problems:
        print("%s: %s" % (CHECK, problem))
    if problems:
        print("%s: FAIL (%d problems, limit %.0f ps)" % (CHECK, len(problems), LIMIT_PS))
        return 1
    print("%s: PASS (every difference within %.0f ps)" % (CHECK, LIMIT_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
