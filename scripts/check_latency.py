#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_sim as sim  # noqa: E402

CHECK = "check-latency"
CASES = ("rate_a", "rate_b", "ls")
PAIR_BITS = 38
BENCH = ["tests/latency/lce_case_player.sv", "tests/latency/tb_latency.sv"]


# NETLIST PROBES
# The buffer output registers keep their RTL names in the netlist. Each holds its bit at QN
# inverted, so a probe is the complement of QN.
def register(text, name):
    pattern = re.compile(r"^\s*\w+\s+\\(%s\$\S*)\s*\(" % re.escape(name), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise sim.CannotRun("register %s is found %d times in the netlist, so the probe point is unclear"
                            % (name, len(found)))
    return "(~dut.\\%s .QN)" % found[0]


def netlist_probes(netlist, out):
    with open(netlist) as handle:
        text = handle.read()
    lines = []
    for direction in ("dn", "up"):
        valid = register(text, "u_eb_%s.out_valid" % direction)
        bits = [register(text, "u_eb_%s.out_pair[%d]" % (direction, bit)) for bit in range(PAIR_BITS - 1, -1, -1)]
        lines.append("`define EB_VALID_%s %s" % (direction.upper(), valid))
        lines.append("`define EB_PAIR_%s {%s}" % (direction.upper(), ", ".join(bits)))
    probes = os.path.join(out, "latency_probes.svh")
    with open(probes, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return probes






# CASES
# The case files name the core period they were generated for. For another period the cases are
# generated again into the build folder, because the idle words of the func_ls case follow it.
CASE_PERIOD = re.compile(r"^# For core_clk at ([0-9.]+) ns\.$", re.M)


def case_period(name):
    with open(name) as handle:
        match = CASE_PERIOD.search(handle.read(4096))
    if not match:
        raise sim.CannotRun("%s names no core period" % name)
    return float(match.group(1))


def case_files(core_period, out):
    committed = {case: sim.path("tests/latency/%s.txt" % case) for case in CASES}
    made_for = {case: case_period(name) for case, name in committed.items()}
    if all(abs(period - core_period) < 5e-5 for period in made_for.values()):
        print("cases: tests/latency, for core_clk at %g ns" % core_period)
        return committed
    folder = os.path.join(out, "cases")
    log = os.path.join(out, "cases.log")
    code, _ = sim.run([sys.executable, sim.path("tests/latency/gen_latency.py"), "--out", folder,
                       "--core-period-ns", "%.6f" % core_period], log, 600)
    if code != 0:
        raise sim.CannotRun("the case generator failed, see %s" % log)
    print("cases: generated into %s, for core_clk at %g ns" % (folder, core_period))
    return {case: os.path.join(folder, "%s.txt" % case) for case in CASES}


def fires(name):
    with open(name) as handle:
        return sum(1 for line in handle if line.startswith("FIRE "))


def run_variant(args, clock_periods, cases, netlist, out):
    """Runs the three cases on the RTL or on a netlist; returns (passed, failed)."""
    os.makedirs(out, exist_ok=True)
    passed = 0
    failed = 0
    if netlist:
        if not os.path.exists(netlist):
            raise sim.CannotRun("no netlist at %s" % netlist)
        netlist_probes(netlist, out)
        listing = sim.file_list(out, "files.f", [netlist] + sim.threshold_copies(netlist, out) + sim.sram_files()
                                + BENCH, include_dirs=[out], libraries=sim.cell_model_files(),
                                defines=["LATENCY_PROBES"])
    elif args.four_state:
        listing = sim.file_list(out, "files.f", sim.rtl_files() + sim.sram_files() + BENCH, include_dirs=["rtl"],
                                libraries=sim.cell_model_files())
    else:
        binary = sim.verilator_build(os.path.join(out, "obj"), "tb_latency",
                                     sim.rtl_files() + sim.sram_files() + sim.cell_model_files() + BENCH,
                                     ["rtl", "tests/latency"], os.path.join(out, "build.log"), args.timeout)

    for case in CASES:
        stimulus = cases[case]
        log = os.path.join(out, "%s.log" % case)
        arguments = ["+case=%s" % stimulus] + sim.period_plusargs(clock_periods)
        if netlist:
            sdf = "tb_latency.dut=%s" % sim.path(args.sdf) if args.sdf else None
            code, text = sim.four_state(out, "tb_latency", listing, arguments, log, args.timeout, sdf=sdf,
                                        no_specify=not args.sdf, random_start=1)
        elif args.four_state:
            code, text = sim.four_state(out, "tb_latency", listing, arguments, log, args.timeout)
        else:
            code, text = sim.run([binary] + arguments, log, args.timeout)
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL")):
                print("%-7s %s" % (case, line))
        counts = sim.summary(text, "LATENCY")
        if counts is None:
            print("FAIL %s: the simulation ended without a verdict (exit %d), see %s" % (case, code, log))
            failed += 1
            continue
        passed += counts[0]
        failed += counts[1] + (1 if code != 0 else 0)

        # Every declared trigger rise must have been measured.
        expected = fires(stimulus)
        worst = re.search(r"^worst (\d+) cycles over (\d+) rises", text, re.M)
        print("%-7s %d of %d cases passed, worst %s cycles" % (case, counts[0], expected,
                                                                worst.group(1) if worst else "unknown"))
        if counts[0] != expected or not worst:
            print("FAIL %s: %d cases passed of the %d that the case declares" % (case, counts[0], expected))
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist to simulate after the RTL")
    parser.add_argument("--sdf", help="delays for the netlist")
    parser.add_argument("--four-state", action="store_true", help="simulate the RTL in four states")
    sim.add_period_arguments(parser)
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = sim.path(args.out)

    try:
        clock_periods = sim.clock_periods(args)
        os.makedirs(out, exist_ok=True)
        cases = case_files(clock_periods["core_clk"], out)
    except (sim.CannotRun, OSError, ValueError, KeyError, TypeError) as error:
        sim.fail_now(CHECK, str(error))
    print("periods: %s" % ", ".join("%s %g ns" % item for item in clock_periods.items()))

    variants = [("rtl", None)]
    if args.netlist:
        variants.append(("netlist", sim.path(args.netlist)))
    passed = 0
    failed = 0
    for label, netlist in variants:
        try:
            counts = run_variant(args, clock_periods, cases, netlist, os.path.join(out, label))
        except sim.CannotRun as error:
            print("FAIL %s: cannot run: %s" % (label, error))
            counts = (0, 1)
        print("%s (%s): %d passed, %d failed" % (CHECK, label, counts[0], counts[1]))
        passed += counts[0]
        failed += counts[1]
    sys.exit(sim.closing(CHECK, passed, failed))


if __name__ == "__main__":
    main()
