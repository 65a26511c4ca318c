#!/usr/bin/env python3
import argparse
import io
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tarfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_sim as sim  # noqa: E402

CHECK = "check-ports"
REFERENCE = "17a172c9ce8acab11a8f8ac3febd0f69a5bc6690"   # release 2.1
WRAPPER = "tests/ports/port_compare.sv"
BENCH_TOP = "tb_unipro_lce"
DEFINITION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
SUMMARY = re.compile(r"^PORTS: (\d+) checks, (\d+) mismatches", re.M)
FIRST_MISMATCH = re.compile(r"^PORT MISMATCH at [^:]*: (\w+) is ")
PORT_COUNT = re.compile(r"^PORT (\w+): (\d+) mismatches", re.M)


def read_design(name):
    with open(name) as handle:
        return json.load(handle)


# REFERENCE RTL
def materialize_reference(commit, out):
    """The design description and rtl/ of the reference commit, unpacked under out."""
    result = subprocess.run(["git", "-C", sim.ROOT, "archive", "--format=tar", commit, "design.json", "rtl"],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if result.returncode != 0:
        raise sim.CannotRun("git archive %s failed: %s" % (commit, result.stderr.decode().strip()))
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with tarfile.open(fileobj=io.BytesIO(result.stdout)) as archive:
        archive.extractall(out, filter="data")
    files = read_design(os.path.join(out, "design.json"))["files"]
    return [os.path.join(out, name) for name in files]


# RENAMED COPIES
def renamed_copy(sources, prefix, out):
    """Copies of the sources with every module and package they define renamed with the prefix,
    so that two releases of the design can be elaborated together."""
    texts = []
    for name in sources:
        if not os.path.exists(name):
            raise sim.CannotRun("missing RTL file %s" % name)
        with open(name) as handle:
            texts.append((os.path.basename(name), handle.read()))
    defined = sorted({found for _, text in texts for found in DEFINITION.findall(text)}, key=len, reverse=True)
    if "unipro_lce" not in defined:
        raise sim.CannotRun("no module unipro_lce among %d RTL files" % len(sources))
    pattern = re.compile(r"\b(%s)\b" % "|".join(re.escape(name) for name in defined))
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    copies = []
    for base, text in texts:
        copy = os.path.join(out, base)
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        copies.append(copy)
    return copies


# RUNS
def run_test(hook, test, listing, plusargs, out, timeout):
    """One run of the bench through the simulator hook; returns (checks, mismatches, ports, problem)."""
    log = os.path.join(out, "logs", "%s.log" % test)
    command = shlex.split(hook) + ["--out", os.path.join(out, "sim"), "--top", BENCH_TOP, "--files", listing,
                                   "--threads", str(sim.THREADS), "--", "+test=%s" % test] + plusargs
    with open(log, "w") as handle:
        handle.write("+ %s\n" % " ".join(shlex.quote(part) for part in command))
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, cwd=sim.ROOT)
        except subprocess.TimeoutExpired as error:
            handle.write((error.stdout or b"").decode(errors="replace"))
            raise sim.CannotRun("timed out after %d s, see %s" % (timeout, log))
        except FileNotFoundError:
            raise sim.CannotRun("%s is not installed" % command[0])
        handle.write(result.stdout)
    code, text = result.returncode, result.stdout
    first = {}
    for line in text.splitlines():
        found = FIRST_MISMATCH.match(line)
        if found:
            first.setdefault(found.group(1), line)
    for line in first.values():
        print("  " + line)
    summary = SUMMARY.search(text)
    if summary is None:
        return 0, 0, [], "did not finish (exit %d), see %s" % (code, log)
    checks, mismatches = int(summary.group(1)), int(summary.group(2))
    ports = [name for name, count in PORT_COUNT.findall(text) if int(count) > 0]
    if checks == 0:
        return checks, mismatches, ports, "compared nothing, see %s" % log
    if "BENCH PASS" not in text:
        return checks, mismatches, ports, "no BENCH PASS verdict, see %s" % log
    if code != 0 and mismatches == 0:
        return checks, mismatches, ports, "exit %d, see %s" % (code, log)
    return checks, mismatches, ports, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the current RTL")
    parser.add_argument("--reference", default=REFERENCE, help="commit of the reference RTL")
    parser.add_argument("--test", action="append", default=[], help="one bench run (default: the description's)")
    parser.add_argument("--out", default="build/checks/ports")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    out = sim.path(args.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)

    # SOURCES
    try:
        hook = os.environ.get("SIM_HOOK", "")
        if not hook:
            raise sim.CannotRun("no four-state simulator hook is configured (SIM_HOOK)")
        design = read_design(sim.path(os.environ.get("CHECK_DESIGN") or "design.json"))
        current = [os.path.join(sim.path(args.rtl), os.path.relpath(name, "rtl")) for name in design["files"]]
        current = renamed_copy(current, "new_", os.path.join(out, "new"))
        reference = materialize_reference(args.reference, os.path.join(out, "reference"))
        reference = renamed_copy(reference, "ref_", os.path.join(out, "ref"))
        bench = [sim.path(name) for name in design["bench"]["files"]]
        for name in bench + [sim.path(WRAPPER)]:
            if not os.path.exists(name):
                raise sim.CannotRun("missing file %s" % name)
        listing = sim.file_list(out, "files.f", reference + current + [WRAPPER] + bench,
                                libraries=sim.cell_model_files())
        core_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
        tests = args.test or [item.split("=", 1)[1] for item in design["bench"]["plusargs"]
                              if item.startswith("+test=")]
        if not tests:
            raise sim.CannotRun("the design description names no bench run")
    except (sim.CannotRun, OSError, ValueError, KeyError, StopIteration, tarfile.TarError) as error:
        print("%s: cannot run: %s" % (CHECK, error))
        print("%s: 0 runs, 0 mismatches" % CHECK)
        sys.exit(1)
    print("reference %s, current %s, core_clk %g ns" % (args.reference[:7], args.rtl, core_period))

    # COMPARISON
    plusargs = ["+period_ns=%g" % core_period]
    total = 0
    failed = 0
    for test in tests:
        try:
            checks, mismatches, ports, problem = run_test(hook, test, listing, plusargs, out, args.timeout)
        except sim.CannotRun as error:
            checks, mismatches, ports, problem = 0, 0, [], "cannot run: %s" % error
        total += mismatches
        line = "%s: %d checks, %d mismatches" % (test, checks, mismatches)
        if ports:
            line += " (%s)" % ", ".join(ports)
        if problem:
            line += ", %s" % problem
        if mismatches or problem:
            failed += 1
            print("FAIL " + line, flush=True)
        else:
            print("PASS " + line, flush=True)
    print("%s: %d runs, %d mismatches" % (CHECK, len(tests), total))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
