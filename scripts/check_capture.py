#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan as scan  # noqa: E402
import check_sim as sim  # noqa: E402

CHECK = "check-capture"
MAX_PRINTED = 20
MAX_FLOPS = 50


# CHAIN ORDER
def chain_order(nets, chain):
    """The scan flops of a chain from scan_in to scan_out, walked with the shift check's own steps."""
    end = nets.find("scan_out[%d]" % chain)
    net = nets.find("scan_in[%d]" % chain)
    order = []
    seen = set()
    while nets.find(net) != end:
        steps = [step for step in scan.next_steps(nets, net) if step[2] and scan.leads_on(nets, step[2], end)]
        stages = [step for step in steps if scan.is_scan_flop(step[1]) or scan.is_lockup(step[1])]
        if len(stages) == 1:
            step = stages[0]
        elif not stages and len(steps) == 1:
            step = steps[0]
        else:
            raise sim.CannotRun("chain %d cannot be followed at net %s" % (chain, net))
        if step[0] in seen:
            raise sim.CannotRun("chain %d loops at %s" % (chain, step[0]))
        seen.add(step[0])
        if scan.is_scan_flop(step[1]):
            order.append(step[0])
        net = step[2]
    return order


def chains_of(netlist):
    instances, aliases = scan.read_netlist(netlist)
    nets = scan.Nets(instances, aliases)
    orders = []
    inverting = []
    for chain in range(scan.CHAINS):
        flops, invert, _, _ = scan.trace(nets, chain)
        order = chain_order(nets, chain)
        if len(order) != len(flops):
            raise sim.CannotRun("chain %d: %d flops in order, %d in the shift check's trace"
                                % (chain, len(order), len(flops)))
        orders.append(order)
        inverting.append(invert)
    return instances, orders, inverting


# SRAM CONTENTS
def memory_shape(master):
    with open(sim.path("sim/%s.sv" % master)) as handle:
        match = re.search(r"logic\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]", handle.read())
    if not match:
        raise sim.CannotRun("no memory array in the model of %s" % master)
    return int(match.group(1)) + 1, int(match.group(2)) + 1


def write_memory_fill(instances, target):
    macros = sorted((name, cell) for name, (cell, _) in instances.items() if cell.startswith("fakeram"))
    if not macros:
        raise sim.CannotRun("no SRAM macro in the netlist")
    with open(target, "w") as handle:
        handle.write("task automatic fill_memories();\n  logic [127:0] word;\n")
        for name, cell in macros:
            width, depth = memory_shape(cell)
            handle.write("  for (int w = 0; w < %d; w++) begin\n" % depth)
            handle.write("    word[127:64] = draw(state_memory);\n    word[63:0] = draw(state_memory);\n")
            handle.write("    dut.\\%s .mem[w] = word[%d:0];\n  end\n" % (name, width - 1))
        handle.write("endtask\n")
    return len(macros)


# DELAY FILE
def sdf_instances(sdf):
    names = set()
    with open(sdf) as handle:
        for line in handle:
            if "(INSTANCE" in line:
                match = re.search(r"\(INSTANCE\s+(.*?)\)", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    return names


def check_delay_file(sdf, instances):
    if not os.path.exists(sdf):
        raise sim.CannotRun("no delay file at %s" % sdf)
    names = sdf_instances(sdf)
    missing = sorted(names - set(instances))
    if missing:
        raise sim.CannotRun("%d instances of %s are not in the netlist, such as %s" % (len(missing), sdf, missing[0]))
    print("delay file %s: %d instances, all in the netlist" % (sdf, len(names)))


# RUNS
def simulate(out, listing, plusargs, timeout, seed, sdf=None, early=False):
    """One run through the simulator hook from the random start state of the seed."""
    hook = os.environ.get("SIM_HOOK", "")
    if not hook:
        raise sim.CannotRun("no four-state simulator hook is configured (SIM_HOOK)")
    os.makedirs(out, exist_ok=True)
    command = shlex.split(hook) + ["--out", out, "--top", "tb_capture", "--files", listing,
                                   "--threads", str(sim.THREADS), "--random-start", str(seed)]
    if sdf:
        command += ["--sdf-min" if early else "--sdf", "tb_capture.dut=%s" % sdf]
    else:
        command += ["--no-specify"]
    log = os.path.join(out, "sim.log")
    start = time.time()
    code, text = sim.run(command + ["--"] + plusargs, log, timeout)
    print("%s: run time %.0f s" % (os.path.basename(out), time.time() - start), flush=True)
    unloads = {}
    flush_in = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in ("UNLOAD", "FLUSHOUT") and len(words) in (3, 4):
            unloads[(words[0], int(words[1]), int(words[2]))] = words[3] if len(words) == 4 else ""
        elif words and words[0] == "FLUSHIN" and len(words) == 3:
            flush_in[int(words[1])] = words[2]
        elif line.startswith("FAIL"):
            print(line)
    if code != 0 or "CAPTURE done" not in text:
        raise sim.CannotRun("the simulation ended early (exit %d), see %s" % (code, log))
    return unloads, flush_in


def flush_errors(label, unloads, flush_in, orders, inverting, patterns):
    """The flush pattern must come out as it went in, so that the shift itself is sound."""
    errors = 0
    for chain, order in enumerate(orders):
        length = len(order)
        sent = flush_in.get(chain, "")
        got = unloads.get(("FLUSHOUT", patterns, chain), "")
        if len(got) != length or len(sent) < length:
            raise sim.CannotRun("%s: the flush of chain %d is incomplete" % (label, chain))
        offset = len(sent) - length
        wrong = sum(1 for j in range(length) if got[j] != str(int(sent[offset + j]) ^ inverting[chain]))
        if wrong:
            print("FAIL %s: chain %d shifts %d of %d flush bits wrong" % (label, chain, wrong, length))
            errors += 1
    return errors


def compare(label, reference, timed, orders, patterns, failures):
    """Every captured bit known in the zero-delay run must match in the timed run."""
    mismatches = 0
    named = {}
    for pattern in range(patterns):
        compared = 0
        unknown = 0
        wrong = 0
        for chain, order in enumerate(orders):
            length = len(order)
            expected = reference.get(("UNLOAD", pattern, chain))
            got = timed.get(("UNLOAD", pattern, chain))
            if expected is None or got is None or len(expected) != length or len(got) != length:
                raise sim.CannotRun("pattern %d chain %d was not unloaded in full" % (pattern, chain))
            for j in range(length):
                if expected[j] not in "01":
                    unknown += 1
                    continue
                compared += 1
                if got[j] == expected[j]:
                    continue
                wrong += 1
                flop = order[length - 1 - j]
                named.setdefault(flop, []).append(pattern)
                if mismatches + wrong <= MAX_PRINTED:
                    print("MISMATCH %s pattern %d chain %d position %d flop %s: zero-delay %s, timed %s"
                          % (label, pattern, chain, length - 1 - j, flop, expected[j], got[j]))
        mismatches += wrong
        print("%s pattern %d: %d bits compared, %d unknown in the zero-delay run and not compared, %d mismatches"
              % (label, pattern, compared, unknown, wrong))
    lines = ["FAIL %s: flop %s captured wrong in pattern %s" % (label, flop, ",".join(map(str, named[flop])))
             for flop in sorted(named)]
    with open(failures, "w") as handle:
        handle.writelines(line + "\n" for line in lines)
    for line in lines[:MAX_FLOPS]:
        print(line)
    if len(lines) > MAX_FLOPS:
        print("FAIL %s: %d more flops captured wrong, all in %s" % (label, len(lines) - MAX_FLOPS, failures))
    return mismatches, len(named)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist with the stitched chains")
    parser.add_argument("--run", action="append", default=[], metavar="LABEL=max:SDF",
                        help="a timed run: LABEL=max:FILE takes the late delays, LABEL=min:FILE the early ones")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="random start state and patterns")
    parser.add_argument("--out", default="build/checks/capture")
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    out = sim.path(args.out)
    os.makedirs(out, exist_ok=True)
    netlist = sim.path(args.netlist)

    runs = []
    for item in args.run:
        label, _, rest = item.partition("=")
        which, _, sdf = rest.partition(":")
        if not label or which not in ("min", "max") or not sdf:
            sim.fail_now(CHECK, "a run is LABEL=min:FILE or LABEL=max:FILE, not %s" % item)
        runs.append((label, which, sim.path(sdf)))
    if not runs:
        sim.fail_now(CHECK, "no timed run given")

    try:
        if not os.path.exists(netlist):
            raise sim.CannotRun("no netlist at %s" % netlist)
        instances, orders, inverting = chains_of(netlist)
        for chain, order in enumerate(orders):
            print("chain %d: %d flops, first %s, last %s" % (chain, len(order), order[0], order[-1]))
        for _, _, sdf in runs:
            check_delay_file(sdf, instances)
        macros = write_memory_fill(instances, os.path.join(out, "capture_memories.svh"))
        print("%d SRAMs filled from the seed after a first load" % macros)
        sources = [netlist] + sim.threshold_copies(netlist, out) + sim.sram_files() + ["tests/capture/tb_capture.sv"]
        listing = sim.file_list(out, "files.f", sources, include_dirs=[out], libraries=sim.cell_model_files(),
                                defines=["CAPTURE_MEMORIES"])
    except sim.CannotRun as error:
        sim.fail_now(CHECK, str(error))

    plusargs = ["+patterns=%d" % args.patterns, "+seed=%d" % args.seed]
    plusargs += ["+length%d=%d" % (chain, len(order)) for chain, order in enumerate(orders)]
    print("note: the SRAM models have no timing of their own, so setup and hold at the macro pins rest on the "
          "sign-off timing alone")

    passed = 0
    failed = 0
    try:
        print("zero-delay run")
        reference = simulate(os.path.join(out, "zero_delay"), listing, plusargs, args.timeout, args.seed)
    except sim.CannotRun as error:
        sim.fail_now(CHECK, "zero-delay run: %s" % error)
    errors = flush_errors("zero-delay", reference[0], reference[1], orders, inverting, args.patterns)
    if errors:
        sim.fail_now(CHECK, "the zero-delay run does not shift its flush pattern through")

    # The timed runs go side by side, each on its own threads.
    def timed_run(run):
        label, which, sdf = run
        print("%s run with the %s delays of %s" % (label, "early" if which == "min" else "late", sdf), flush=True)
        try:
            return simulate(os.path.join(out, label), listing, plusargs, args.timeout, args.seed, sdf=sdf,
                            early=which == "min")
        except sim.CannotRun as error:
            return error

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(timed_run, runs))

    for (label, _, _), result in zip(runs, results):
        try:
            if isinstance(result, sim.CannotRun):
                raise result
            errors = flush_errors(label, result[0], result[1], orders, inverting, args.patterns)
            mismatches, flops = compare(label, reference[0], result[0], orders, args.patterns,
                                        os.path.join(out, label, "mismatches.txt"))
        except sim.CannotRun as error:
            print("FAIL %s: cannot run: %s" % (label, error))
            failed += 1
            continue
        if errors or mismatches:
            print("%s: %d mismatches on %d flops, %d chains with a wrong flush" % (label, mismatches, flops, errors))
            failed += 1
        else:
            print("%s: every known captured bit matches, flush intact" % label)
            passed += 1
    sys.exit(sim.closing(CHECK, passed, failed))


if __name__ == "__main__":
    main()
