#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_sim as sim  # noqa: E402

CHECK = "check-xprop"
BENCH = ["tests/latency/lce_case_player.sv", "tests/xprop/tb_xprop.sv"]






def run_variant(args, clock_periods, netlist, replace, out):
    os.makedirs(out, exist_ok=True)
    if netlist:
        if not os.path.exists(netlist):
            raise sim.CannotRun("no netlist at %s" % netlist)
        sources = [netlist] + sim.threshold_copies(netlist, out)
    else:
        sources = sim.rtl_files(replace)
    listing = sim.file_list(out, "files.f", sources + sim.sram_files() + BENCH, include_dirs=["rtl"],
                            libraries=sim.cell_model_files())
    log = os.path.join(out, "sim.log")
    code, text = sim.four_state(out, "tb_xprop", listing, ["+case=%s" % sim.path(args.case)] + sim.period_plusargs(clock_periods),
                                log, args.timeout, no_specify=bool(netlist))
    for line in text.splitlines():
        if line.startswith(("FAIL", "UNKNOWN", "samples", "periods")):
            print(line)
    counts = sim.summary(text, "XPROP")
    if counts is None:
        raise sim.CannotRun("the simulation ended without a verdict (exit %d), see %s" % (code, log))
    return counts[0], counts[1] + (1 if code != 0 else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate netlist to simulate from X after the RTL")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, an RTL file taken from elsewhere")
    parser.add_argument("--case", default="tests/xprop/traffic.txt")
    sim.add_period_arguments(parser)
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    out = sim.path(args.out)

    try:
        clock_periods = sim.clock_periods(args)
    except (sim.CannotRun, OSError, ValueError, KeyError, TypeError) as error:
        sim.fail_now(CHECK, str(error))
    print("periods: %s" % ", ".join("%s %g ns" % item for item in clock_periods.items()))

    replace = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        replace[original] = copy
    variants = [("rtl", None)]
    if args.netlist:
        variants.append(("netlist", sim.path(args.netlist)))
    passed = 0
    failed = 0
    for label, netlist in variants:
        try:
            counts = run_variant(args, clock_periods, netlist, replace, os.path.join(out, label))
        except sim.CannotRun as error:
            print("FAIL %s: cannot run: %s" % (label, error))
            counts = (0, 1)
        print("%s (%s): %d passed, %d failed" % (CHECK, label, counts[0], counts[1]))
        passed += counts[0]
        failed += counts[1]
    sys.exit(sim.closing(CHECK, passed, failed))


if __name__ == "__main__":
    main()
