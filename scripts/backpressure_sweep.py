#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_sim as sim  # noqa: E402
import gen_cases as gen  # noqa: E402
from lce_model.receiver import Ambiguous  # noqa: E402

TIMEOUT = 3600
OFFSETS = {low: offset for low, offset, _ in gen.EPISODES}
LATE_OFFSET = gen.EPISODES[-1][1]


# CASES
def section(period, lows, offsets, afc_every, frames):
    """The back-pressure section of the directed case alone, with its episodes given in core cycles
    and ns from the start of the bursts, and an AFC for every afc_every frames."""
    name = "afc%d_%s" % (afc_every, "_".join(str(low) for low in lows))
    sc = gen.Scenario(name, core_period_ns=period)
    sc.dropcheck = True
    sc.losses = (0, None)
    sc.lost_packets = True
    sc.dn.set_period(gen.RATE_B)
    sc.up.set_period(gen.RATE_B)
    sc.up.lane_shape(offsets=(7, 26))
    dn = gen.Sender(sc.dn)
    up = gen.Sender(sc.up)

    sc.measure("afc%d_capture_pct_%s" % (afc_every, "_".join(str(low) for low in lows)))
    sc.dn.burst()
    sc.up.burst()
    start = sc.dn.queue_end
    for index in range(frames):
        dn.send(0, gen.message(index % 32, gen.sy.command_upiu(index & 0xFF, 0x2A, length=4096)))
        up.send(0, gen.message(index % 32, gen.sy.response_upiu(index & 0xFF)))
        if index % afc_every == afc_every - 1:
            sc.sync(0)
            sc.up.send(gen.sy.afc_frame(0, (dn.last(0) - 1) % 32))
            sc.dn.send(gen.sy.afc_frame(0, (up.last(0) - 1) % 32))
    sc.sync(100)
    sc.dn.end_burst()
    sc.up.end_burst()
    for low, offset in zip(lows, offsets):
        sc.ready_low(start + offset, cycles=low)
        sc.optional_windows.append((start + offset - 300, sc.dn.queue_end + 100, ("frame",)))
    sc.optional_windows.append((start + min(offsets) - 300, sc.dn.queue_end + 1500, ("cmd",)))
    sc.slots_unknown.append((start, sc.dn.queue_end + 100))
    sc.wait(1500)
    sc.measure("END")
    return sc


def write_case(scenario, period, folder):
    lines = scenario.finish()
    lines.insert(2, "# For core_clk at %g ns, which the bench plays as %.3f ns." % (period, scenario.core_period))
    case = os.path.join(folder, scenario.name + ".txt")
    with open(case, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return case


# RUNS
def simulate(case, period, folder):
    name = os.path.splitext(os.path.basename(case))[0]
    out = os.path.join(folder, "sim", name)
    os.makedirs(out, exist_ok=True)
    listing = sim.file_list(out, "files.f", sim.rtl_files() + sim.sram_files() + ["tb/tb_unipro_lce.sv"],
                            libraries=sim.cell_model_files())
    log = os.path.join(folder, name + ".log")
    began = time.time()
    code, text = sim.four_state(out, "tb_unipro_lce", listing,
                                ["+test=" + name, "+case=" + case, "+period_ns=%g" % period], log, TIMEOUT)
    return code, text, time.time() - began, log


def episode_label(case):
    with open(case) as handle:
        lows = [int(last) - int(first) for first, last in re.findall(r"^READY (\d+) (\d+)$", handle.read(), re.M)]
    return "+".join(str(low) for low in lows) or "none"


def figures(case, text, code, log):
    """Frames sent and whole, capture, lost command packets and loss records of one run."""
    with open(case) as handle:
        lines = handle.read().splitlines()
    measured = [line.split()[1] for line in lines if line.startswith("MEASURE ") and line.split()[1] != "END"]
    wanted = measured or [line.split()[1] for line in lines if line.startswith("FIGURE ")]
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if not verdicts:
        raise sim.CannotRun("no bench verdict, the run ended with code %d (see %s)" % (code, log))
    if len(wanted) != 1:
        raise sim.CannotRun("%s has %d capture figures, one expected" % (case, len(wanted)))
    capture = re.search(r"^FIGURE %s (\d+\.\d+)$" % re.escape(wanted[0]), text, re.M)
    frames = re.search(r"data frames sent (\d+), recorded in full (\d+)$", text, re.M)
    records = re.search(r"^records: .*, cmd dn (\d+), cmd up (\d+), .*, loss (\d+), other", text, re.M)
    if not capture or not frames or not records:
        raise sim.CannotRun("figure %s, frame counts or record counts missing in %s" % (wanted[0], log))

    # A packet without a command slot comes as a record flagged lost or only as a count in a loss record.
    flagged = 0
    if "LOSTPACKETS" in lines:
        match = re.search(r"^lost command packet records not listed in the case: (\d+)$", text, re.M)
        if not match:
            raise sim.CannotRun("lost command packet count missing in %s" % log)
        flagged = int(match.group(1))
    listed = sum(1 for line in lines if line.startswith("EXPECT cmd "))
    lost = listed - int(records.group(1)) - int(records.group(2)) + flagged
    if lost < 0:
        raise sim.CannotRun("%d command packet records for %d in the case, see %s" % (listed + flagged - lost, listed, log))
    packets = "%d (%d)" % (lost, flagged)
    return (int(frames.group(1)), int(frames.group(2)), float(capture.group(1)), packets, int(records.group(3)),
            verdicts[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--afc-every", type=int, default=16, help="data frames acknowledged by one AFC")
    parser.add_argument("--frames", type=int, default=96, help="data frames per direction")
    parser.add_argument("--together", action="store_true", help="all episodes in one run")
    parser.add_argument("--offset", type=float, action="append", help="ns from the start of the bursts, once an episode")
    parser.add_argument("--case", action="append", default=[], help="a case file to run as it is")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("episodes", type=int, nargs="*", help="trace_ready low in core cycles")
    args = parser.parse_args()
    period = args.core_period_ns
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    sim.THREADS = 1

    # An episode length that the directed case does not hold starts where its last episode starts.
    offsets = args.offset or [OFFSETS.get(low, LATE_OFFSET) for low in args.episodes]
    if len(offsets) != len(args.episodes):
        sys.exit("backpressure_sweep: %d offsets for %d episodes" % (len(offsets), len(args.episodes)))
    pairs = list(zip(args.episodes, offsets))
    groups = [pairs] if args.together and pairs else [[pair] for pair in pairs]
    cases = [(os.path.abspath(case), episode_label(case)) for case in args.case]
    failed = 0
    for group in groups:
        lows = [low for low, _ in group]
        try:
            scenario = section(period, lows, [offset for _, offset in group], args.afc_every, args.frames)
            cases.append((write_case(scenario, period, out), "+".join(str(low) for low in lows)))
        except (ValueError, Ambiguous) as error:
            print("refused: %g ns, %s cycles: %s" % (period, "+".join(str(low) for low in lows), error))
            failed += 1

    # SIMULATION
    print("%-8s %-10s %6s %6s %9s %15s %10s %6s %8s" % ("period", "episode", "sent", "whole", "capture%",
                                                        "lost (flagged)", "loss recs", "bench", "seconds"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [(case, label, pool.submit(simulate, case, period, out)) for case, label in cases]
        for case, label, future in runs:
            try:
                code, text, seconds, log = future.result()
                sent, whole, capture, packets, losses, verdict = figures(case, text, code, log)
            except sim.CannotRun as error:
                print("%-8g %-10s run failed: %s" % (period, label, error))
                failed += 1
                continue
            print("%-8g %-10s %6d %6d %9.2f %15s %10d %6s %8.1f"
                  % (period, label, sent, whole, capture, packets, losses, verdict, seconds), flush=True)
            failed += verdict != "PASS"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
