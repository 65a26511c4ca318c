import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
)
SRAM_MODELS = ("sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv", "sim/fakeram_32x46.sv",
               "sim/fakeram_256x128.sv")
THREADS = int(os.environ.get("THREADS", "4"))


class CannotRun(Exception):
    pass


def path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def closing(check, passed, failed):
    print("%s: %d passed, %d failed" % (check, passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


# CLOCK PERIODS
# Without arguments the periods are the design description's. A core period given alone brings
# ls_clk at four times it.
def add_period_arguments(parser):
    parser.add_argument("--core-period", type=float, help="core_clk period in ns, ls_clk at four times it")
    parser.add_argument("--ls-period", type=float, help="ls_clk period in ns")


def clock_periods(args, ports=("core_clk", "ls_clk")):
    with open(path(os.environ.get("CHECK_DESIGN") or "design.json")) as handle:
        clocks = {clock["port"]: clock.get("period_ns") for clock in json.load(handle)["clocks"]}
    result = {}
    for port in ports:
        if not clocks.get(port):
            raise CannotRun("the design description gives no period for %s" % port)
        result[port] = float(clocks[port])
    if args.core_period is not None:
        result["core_clk"] = args.core_period
        result["ls_clk"] = 4.0 * args.core_period
    if args.ls_period is not None:
        result["ls_clk"] = args.ls_period
    for port, period in result.items():
        if period <= 0.0:
            raise CannotRun("the period of %s is %g ns" % (port, period))
    return result


def period_plusargs(periods):
    return ["+core_period_ns=%.6f" % periods["core_clk"], "+ls_period_ns=%.6f" % periods["ls_clk"]]


# SOURCES
def rtl_files(replace=None):
    """RTL in the order of the design description, the package first. CHECK_DESIGN names the
    description of the RTL that the netlist under test was built from (the patched copy's for the
    ECO); a replacement is keyed by the file's name under rtl/."""
    with open(path(os.environ.get("CHECK_DESIGN") or "design.json")) as handle:
        files = json.load(handle)["files"]
    replace = replace or {}
    result = []
    for name in files:
        name = replace.get("rtl/" + os.path.basename(name), name)
        if not os.path.exists(path(name)):
            raise CannotRun("missing RTL file %s" % name)
        result.append(path(name))
    return result


def cell_model_files():
    result = []
    for name in CELL_FILES:
        full = os.path.join(CELL_MODELS, name)
        if not os.path.exists(full):
            raise CannotRun("missing cell model %s" % full)
        result.append(full)
    return result


def sram_files():
    return [path(name) for name in SRAM_MODELS]


# The kit has behavioural models of its RVT cells only. The LVT and SLVT cells of a netlist get a
# renamed copy of the RVT model, written into the build folder at run time.
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def threshold_copies(netlist, out_dir):
    with open(netlist) as handle:
        text = handle.read()
    suffixes = {}
    for base, suffix in re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", text, re.M):
        suffixes.setdefault(base, set()).add(suffix)
    found = {}
    for full in cell_model_files():
        with open(full) as handle:
            for match in MODULE.finditer(handle.read()):
                if match.group(1) in suffixes:
                    found[match.group(1)] = match.group(0)

    # Taps, fillers and decaps have no function, and get empty modules.
    physical = re.compile(r"(TAPCELL|FILLER|DECAP)")
    missing = sorted(name for name in set(suffixes) - set(found) if not physical.match(name))
    if missing:
        raise CannotRun("no cell model for %s" % ", ".join(missing))
    os.makedirs(out_dir, exist_ok=True)
    copies = os.path.join(out_dir, "threshold_cells.v")
    with open(copies, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for base in sorted(found):
            for suffix in sorted(suffixes[base]):
                body = found[base].replace(base + "_ASAP7_75t_R", base + "_ASAP7_75t_" + suffix, 1)
                handle.write(body + "\n\n")
    empty = os.path.join(out_dir, "physical_cells.v")
    with open(empty, "w") as handle:
        for name in sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", text, re.M))):
            handle.write("module %s ();\nendmodule\n\n" % name)
    return [copies, empty]


# RUNS
def run(command, log, timeout, cwd=None):
    """Runs a command with its output in log and on stdout; a time-out is an error."""
    print("+ " + " ".join(shlex.quote(part) for part in command), flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, cwd=cwd or ROOT)
        except subprocess.TimeoutExpired as error:
            handle.write(error.stdout or "")
            raise CannotRun("%s timed out after %d s" % (command[0], timeout))
        except FileNotFoundError:
            raise CannotRun("%s is not installed" % command[0])
        handle.write(result.stdout)
    return result.returncode, result.stdout


def file_list(out_dir, name, files, include_dirs=(), libraries=(), defines=()):
    listing = os.path.join(out_dir, name)
    with open(listing, "w") as handle:
        for define in defines:
            handle.write("+define+%s\n" % define)
        for directory in include_dirs:
            handle.write("+incdir+%s\n" % path(directory))
        for name_ in files:
            handle.write(path(name_) + "\n")
        for name_ in libraries:
            handle.write("-v %s\n" % path(name_))
    return listing


def four_state(out_dir, top, listing, plusargs, log, timeout, sdf=None, no_specify=False, random_start=None):
    """Four-state simulation through the project's simulator hook."""
    hook = os.environ.get("SIM_HOOK", "")
    if not hook:
        raise CannotRun("no four-state simulator hook is configured (SIM_HOOK)")
    command = shlex.split(hook) + ["--out", out_dir, "--top", top, "--files", listing,
                                   "--threads", str(THREADS)]
    if sdf:
        command += ["--sdf", sdf]
    if no_specify:
        command += ["--no-specify"]
    if random_start is not None:
        command += ["--random-start", str(random_start)]
    return run(command + ["--"] + list(plusargs), log, timeout)


def verilator_build(out_dir, top, files, include_dirs, log, timeout):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(THREADS), "--top-module", top, "--Mdir", out_dir, "-O1"]
    command += ["-I" + path(directory) for directory in include_dirs]
    command += [path(name) for name in files]
    code, _ = run(command, log, timeout)
    binary = os.path.join(out_dir, "V" + top)
    if code != 0 or not os.path.exists(binary):
        raise CannotRun("the build of %s failed, see %s" % (top, log))
    return binary


def summary(text, tag):
    """The counts of the bench's closing line 'TAG ...: N passed, M failed'."""
    matches = re.findall(r"^%s\b[^\n]*?: (\d+) passed, (\d+) failed" % re.escape(tag), text, re.M)
    if not matches:
        return None
    return int(matches[-1][0]), int(matches[-1][1])


def fail_now(check, message):
    print("%s: cannot run: %s" % (check, message))
    print("%s: 0 passed, 1 failed" % check)
    sys.exit(1)
