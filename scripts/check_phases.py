#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_sim as sim  # noqa: E402

CHECK = "check-phases"

# Each switch ends in the kit OR cell u_or after two kit clock gates, whose names the netlist keeps.
NETLIST_PROBES = """`define FE_CLK_DN dut.\\u_switch_dn.u_or .Y
`define FE_CLK_UP dut.\\u_switch_up.u_or .Y
`define WORD_ENABLE_DN dut.\\u_switch_dn.u_gate_word.u_icg .ENA
`define WORD_ENABLE_UP dut.\\u_switch_up.u_gate_word.u_icg .ENA
`define LS_ENABLE_DN dut.\\u_switch_dn.u_gate_ls.u_icg .ENA
`define LS_ENABLE_UP dut.\\u_switch_up.u_gate_ls.u_icg .ENA
`define WORD_GATED_DN dut.\\u_switch_dn.u_gate_word.u_icg .GCLK
`define WORD_GATED_UP dut.\\u_switch_up.u_gate_word.u_icg .GCLK
`define LS_GATED_DN dut.\\u_switch_dn.u_gate_ls.u_icg .GCLK
`define LS_GATED_UP dut.\\u_switch_up.u_gate_ls.u_icg .GCLK
"""


# The clock path from the pins through the test muxes and both switches. A placed database has no
# clock trees, so the other cells' delays and all timing checks are left out of its estimate.
CLOCK_PATH = re.compile(r"^(u_switch_(dn|up)\.(u_or|u_gate_(word|ls)\.u_icg)|u_tmux_\w+\.u_(mux|select_n)|phase_root\w*)$")


def instance_name(text):
    return text.replace("\\", "")


def clock_path_sdf(source, target):
    kept = 0
    with open(source) as reader, open(target, "w") as writer:
        block = []
        depth = 0
        for line in reader:
            stripped = line.strip()
            if depth == 1 and stripped.startswith("(CELL"):
                block = [line]
                depth += line.count("(") - line.count(")")
                continue
            if block:
                block.append(line)
                depth += line.count("(") - line.count(")")
                if depth == 1:
                    kept += write_cell(block, writer)
                    block = []
                continue
            depth += line.count("(") - line.count(")")
            writer.write(line)
    return kept


def write_cell(block, writer):
    instance = ""
    for line in block:
        match = re.match(r"\s*\(INSTANCE\s*(.*?)\)\s*$", line)
        if match:
            instance = instance_name(match.group(1))
            break
    lines = []
    skip_depth = 0
    for line in block:
        stripped = line.strip()
        if skip_depth:
            skip_depth += line.count("(") - line.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK"):
            skip_depth = line.count("(") - line.count(")")
            continue
        if stripped.startswith("(INTERCONNECT"):
            target = instance_name(stripped.split()[2]).rsplit(".", 1)[0]
            if not CLOCK_PATH.match(target):
                continue
        lines.append(line)
    if instance and not CLOCK_PATH.match(instance):
        return 0
    writer.writelines(lines)
    return 1


def plusargs(clock_periods):
    return sim.period_plusargs(clock_periods) + ["+word_period_dn_ns=%.6f" % clock_periods["wclk_dn"],
                                                 "+word_period_up_ns=%.6f" % clock_periods["wclk_up"]]


def replacements(items):
    result = {}
    for item in items:
        original, _, copy = item.partition("=")
        result[original] = copy
    return result


def run_variant(args, clock_periods, netlist, out):
    os.makedirs(out, exist_ok=True)
    defines = []
    sdf = None
    if netlist:
        if not os.path.exists(netlist):
            raise sim.CannotRun("no netlist at %s" % netlist)
        with open(os.path.join(out, "phase_probes.svh"), "w") as handle:
            handle.write(NETLIST_PROBES)
        sources = [netlist] + sim.threshold_copies(netlist, out)
        include_dirs = [out]
        defines = ["PHASE_PROBES"]
        if args.sdf:
            sdf_file = sim.path(args.sdf)
            if not os.path.exists(sdf_file):
                raise sim.CannotRun("no delay file at %s" % args.sdf)
            if args.clock_path:
                sdf_file = os.path.join(out, "clock_path.sdf")
                cells = clock_path_sdf(sim.path(args.sdf), sdf_file)
                print("delays of %d clock path cells from %s" % (cells, args.sdf))
            sdf = "tb_phases.dut=%s" % sdf_file
    else:
        sources = sim.rtl_files(replacements(args.replace))
        include_dirs = ["rtl"]
    listing = sim.file_list(out, "files.f", sources + sim.sram_files() + ["tests/phases/tb_phases.sv"],
                            include_dirs=include_dirs, libraries=sim.cell_model_files(), defines=defines)

    # Gate netlists start from a random power-up state, because a register of the word domain has
    # no reset until its clock runs, and four-state gates would carry its unknown into the switch.
    log = os.path.join(out, "sim.log")
    code, text = sim.four_state(out, "tb_phases", listing, plusargs(clock_periods), log, args.timeout, sdf=sdf,
                                random_start=1 if netlist else None)
    for line in text.splitlines():
        if re.match(r"(FAIL|(dn|up)\b)", line):
            print(line)
    counts = sim.summary(text, "PHASES")
    if counts is None:
        raise sim.CannotRun("the simulation ended without a verdict (exit %d), see %s" % (code, log))
    return counts[0], counts[1] + (1 if code != 0 else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist to simulate after the RTL")
    parser.add_argument("--sdf", help="delays for the netlist")
    parser.add_argument("--clock-path", action="store_true",
                        help="take only the clock path cells from the delay file, without timing checks")
    parser.add_argument("--label", default="netlist", help="name of the netlist run, such as 'estimate'")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, an RTL file taken from elsewhere")
    sim.add_period_arguments(parser)
    parser.add_argument("--out", default="build/checks/phases")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = sim.path(args.out)

    try:
        clock_periods = sim.clock_periods(args, ("core_clk", "ls_clk", "wclk_dn", "wclk_up"))
    except (sim.CannotRun, OSError, ValueError, KeyError, TypeError) as error:
        sim.fail_now(CHECK, str(error))
    print("periods: %s" % ", ".join("%s %g ns" % item for item in clock_periods.items()))

    variants = [("rtl", None)]
    if args.netlist:
        variants.append((args.label, sim.path(args.netlist)))
    passed = 0
    failed = 0
    for label, netlist in variants:
        try:
            counts = run_variant(args, clock_periods, netlist, os.path.join(out, label))
        except sim.CannotRun as error:
            print("FAIL %s: cannot run: %s" % (label, error))
            counts = (0, 1)
        print("%s (%s): %d passed, %d failed" % (CHECK, label, counts[0], counts[1]))
        passed += counts[0]
        failed += counts[1]
    sys.exit(sim.closing(CHECK, passed, failed))


if __name__ == "__main__":
    main()
