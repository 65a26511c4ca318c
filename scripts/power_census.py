#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# A word clock beats ls_clk (the clock switch), and any functional clock beats core_clk, which
# reaches the test muxes only as the scan clock.
CLOCKS = ["wclk_dn", "wclk_up", "ls_clk", "ring_clk", "core_clk"]

GROUP_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw",
                 "macro_power_mw", "power_mw"]
FLOPS_PER_BUFFER = 24

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
ENABLE_NAME = re.compile(r"\$_S?DFFE_")

# Flow instances without a unit prefix
FLOW_CLASSES = [
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"^(hold|rebuffer|load_slew)\d+$|^port_buffer_|^scan_enable_\d+_\d+$|^scan_out_buffer_\d+$"),
     "other buffers"),
    (re.compile(r"^scan_(lockup|out_gate|gate_or)_"), "scan"),
    (re.compile(r"^spare_\d+_"), "spares"),
]
UNTRACED = "top level"

DUTY_BINS = [(0.0, 0.0), (0.0, 0.01), (0.01, 0.05), (0.05, 0.10), (0.10, 0.25), (0.25, 0.50),
             (0.50, 0.75), (0.75, 1.0)]
FLOP_BINS = [(1, 1), (2, 3), (4, 4), (5, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None)]


class BadInput(Exception):
    pass


def base_of(master):
    match = SUFFIX.match(master)
    return match.group(1) if match else master


def threshold_of(master):
    match = SUFFIX.match(master)
    return match.group(2) if match else None


# CELL LIBRARY
def read_lef(path, sizes, outputs, clock_pins):
    try:
        reader = open(path)
    except OSError as error:
        raise BadInput("cannot read %s: %s" % (path, error.strerror))
    macro = pin = None
    with reader:
        for number, line in enumerate(reader, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                outputs.setdefault(macro, set())
                clock_pins.setdefault(macro, set())
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise BadInput("%s:%d: cannot read the SIZE of %s" % (path, number, macro))
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                clock_pins[macro].add(pin)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None


def read_library(lef_dir, masters):
    sizes, outputs, clock_pins = {}, {}, {}
    for name in CELL_LEFS:
        read_lef(os.path.join(lef_dir, name), sizes, outputs, clock_pins)
    for master in sorted(masters):
        if master not in sizes and not SUFFIX.match(master):
            read_lef(os.path.join(lef_dir, master + ".lef"), sizes, outputs, clock_pins)
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        raise BadInput("cells without a LEF size: %s" % " ".join(missing[:8]))
    return sizes, outputs, clock_pins


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}

    def canonical(self, net):
        seen = []
        while net in self.aliases:
            seen.append(net)
            net = self.aliases[net]
        for name in seen:
            self.aliases[name] = net
        return net


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise BadInput("cannot read %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    netlist = Netlist()
    modules = 0
    position = 0
    count = len(tokens)

    def fail(message):
        raise BadInput("%s: %s near token %d (%s)" % (path, message, position,
                                                      " ".join(tokens[position:position + 6])))

    def expect(token):
        nonlocal position
        if position >= count or tokens[position] != token:
            fail("expected '%s'" % token)
        position += 1

    def number():
        nonlocal position
        if position >= count or not tokens[position].isdigit():
            fail("expected a number")
        position += 1
        return int(tokens[position - 1])

    def reference():
        """Bits of one net expression, most significant first; None stands for a constant."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(reference())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            width = int(token.split("'")[0])
            return [None] * width
        if token in "()[]{}.,;:=":
            fail("expected a net")
        position += 1
        if position < count and tokens[position] == "[":
            position += 1
            index = number()
            if tokens[position] == ":":
                fail("part selects are not read")
            expect("]")
            return ["%s[%d]" % (token, index)]
        if token in netlist.widths:
            high, low = netlist.widths[token]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (token, bit) for bit in range(high, low + step, step)]
        return [token]

    while position < count:
        word = tokens[position]
        if word == "module":
            modules += 1
            if modules > 1:
                fail("the netlist must be flat, with one module")
            while tokens[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            position += 1
        elif word in DECLARATIONS:
            position += 1
            width = None
            if tokens[position] == "[":
                position += 1
                high = number()
                expect(":")
                low = number()
                expect("]")
                width = (high, low)
            while True:
                name = tokens[position]
                position += 1
                if width:
                    netlist.widths[name] = width
                if word != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            netlist.ports["%s[%d]" % (name, bit)] = word
                    else:
                        netlist.ports[name] = word
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif word == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    netlist.aliases[target] = source
        else:
            master = word
            name = tokens[position + 1]
            position += 2
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = reference() if tokens[position] != ")" else []
                expect(")")
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in netlist.masters:
                fail("instance %s appears twice" % name)
            netlist.masters[name] = master
            netlist.pins[name] = {pin: net for pin, net in connections.items() if net is not None}
    if not netlist.masters:
        raise BadInput("%s: no instance read" % path)
    for name, connections in netlist.pins.items():
        for pin in connections:
            connections[pin] = netlist.canonical(connections[pin])
    return netlist


class Graph:
    def __init__(self, netlist, outputs):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.canonical(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for name, connections in netlist.pins.items():
            master = netlist.masters[name]
            for pin, net in connections.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise BadInput("net %s has two drivers: %s and %s.%s" % (net, self.driver[net], name, pin))
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)


# SIGN-OFF RUN
def read_report(path):
    try:
        figures = json.load(open(path))["figures"]
    except OSError as error:
        raise BadInput("cannot read %s: %s" % (path, error.strerror))
    except (ValueError, KeyError, TypeError) as error:
        raise BadInput("%s: no figures (%s)" % (path, error))
    needed = GROUP_FIGURES + ["internal_power_mw", "switching_power_mw"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BadInput("%s: figures missing: %s" % (path, " ".join(missing)))
    groups = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                           "macro_power_mw"))
    if abs(groups - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise BadInput("%s: the groups add up to %.3f mW, power_mw is %.3f" % (path, groups, figures["power_mw"]))
    return figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    try:
        reader = open(path)
    except OSError as error:
        raise BadInput("cannot read %s: %s" % (path, error.strerror))
    with reader:
        first = reader.readline().rstrip("\n").split("\t")
        if first != header:
            raise BadInput("%s:1: header is not %s" % (path, " ".join(header)))
        for number, line in enumerate(reader, 2):
            if not line.endswith("\n"):
                raise BadInput("%s:%d: last line is cut off" % (path, number))
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BadInput("%s:%d: %d fields, not 6" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BadInput("%s:%d: a power is not a number" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
                raise BadInput("%s:%d: total is not the sum of its parts" % (path, number))
            if fields[0] in table:
                raise BadInput("%s:%d: instance %s appears twice" % (path, number, fields[0]))
            table[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not table:
        raise BadInput("%s: no instance" % path)
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        reader = open(path)
    except OSError as error:
        raise BadInput("cannot read %s: %s" % (path, error.strerror))
    with reader:
        complete = False
        for number, line in enumerate(reader, 1):
            if line.startswith("foreach "):
                complete = True
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise BadInput("%s:%d: cannot read the line" % (path, number))
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BadInput("%s:%d: activity is not a number" % (path, number))
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
    # The file ends with the loop that applies the figures, so a file without it was cut off.
    if not activity or not complete:
        raise BadInput("%s: %s" % (path, "no activity" if not activity else "the closing loop is missing"))
    return activity


def read_macro_figures(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except OSError as error:
        raise BadInput("cannot read %s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise BadInput("%s: %s" % (path, error))
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise BadInput("%s: no [power] macro_mw" % path)
    return figures


# CLOCK NETWORK
def trace_clocks(netlist, graph, kinds, clock_pins):
    """Clocks that reach each register and clock cell, with the cell's level below its port."""
    reached = collections.defaultdict(dict)
    data_uses = collections.Counter()
    for clock in CLOCKS:
        if netlist.ports.get(clock) != "input":
            raise BadInput("the netlist has no input port %s" % clock)
        frontier = [netlist.canonical(clock)]
        level = 0
        seen = set(frontier)
        while frontier:
            level += 1
            following = []
            for net in frontier:
                for name, pin in graph.loads[net]:
                    if name is None:
                        continue
                    kind = kinds[name]
                    if kind in ("register", "latch", "macro"):
                        if pin in clock_pins[netlist.masters[name]] or kind == "macro":
                            reached[name].setdefault(clock, level)
                        else:
                            data_uses[clock] += 1
                        continue
                    if kind == "gate" and pin not in clock_pins[netlist.masters[name]]:
                        continue
                    if clock in reached[name]:
                        continue
                    reached[name][clock] = level
                    for output in graph.outputs[name]:
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
    domains = {}
    for name, levels in reached.items():
        domain = next(clock for clock in CLOCKS if clock in levels)
        domains[name] = (domain, levels[domain], "+".join(clock for clock in CLOCKS if clock in levels))
    return domains, data_uses


def gate_above(name, pin, netlist, graph, kinds):
    """Nearest clock gate above a clock pin through buffers and inverters, and the buffers passed."""
    net = netlist.pins[name].get(pin)
    passed = []
    while net is not None:
        source, source_pin = graph.driver.get(net, (None, None))
        if source is None:
            return None, passed
        if kinds[source] == "gate":
            return source, passed
        if kinds[source] != "buffer":
            return None, passed
        passed.append(source)
        inputs = graph.inputs[source]
        net = inputs[0] if len(inputs) == 1 else None
    return None, passed


def recirculates(name, netlist, graph, kinds):
    """True if the cell that drives D (past buffers and inverters) reads the flop's own output."""
    own = set()
    pending = list(graph.outputs[name])
    while pending:
        net = pending.pop()
        if net in own:
            continue
        own.add(net)
        for load, _ in graph.loads[net]:
            if load is not None and kinds[load] == "buffer":
                pending.extend(graph.outputs[load])
    net = netlist.pins[name].get("D")
    for _ in range(64):
        source = graph.driver.get(net, (None, None))[0]
        if source is None:
            return False
        if kinds[source] == "buffer":
            net = graph.inputs[source][0]
            continue
        return any(input_net in own for input_net in graph.inputs[source])
    return False


# UNITS
def flow_class(name):
    for pattern, label in FLOW_CLASSES:
        if pattern.match(name):
            return label
    return None


def assign_units(netlist, graph, kinds, domains, gates_of):
    """Unit of every instance: its prefix, its flops for a clock gate, or its loads for anonymous logic."""
    unit = {}
    open_cells = []
    for name in netlist.masters:
        kind = kinds[name]
        if kind == "physical":
            continue
        if "." in name:
            unit[name] = name.split(".", 1)[0]
        elif kind == "gate":
            votes = collections.Counter(flop.split(".", 1)[0] if "." in flop else UNTRACED for flop in gates_of[name])
            unit[name] = votes.most_common(1)[0][0] if votes else None
            if unit[name] is None:
                open_cells.append(name)
        elif flow_class(name) == "clock tree" or name in domains and kind not in ("register", "latch"):
            unit[name] = "clock tree"
        elif flow_class(name):
            unit[name] = flow_class(name)
            open_cells.append(name)
        else:
            open_cells.append(name)

    # Flow buffers pass a unit on to the logic that feeds them but keep their own class.
    fixed = {name: group for name, group in unit.items()
             if group and group not in ("clock tree", "other buffers", "scan", "spares")}
    label = dict(fixed)
    for neighbours in ("loads", "drivers"):
        pending = [name for name in open_cells if name not in label]
        while pending:
            found = {}
            for name in pending:
                if neighbours == "loads":
                    others = [load for net in graph.outputs[name] for load, _ in graph.loads[net] if load]
                else:
                    others = [graph.driver.get(net, (None,))[0] for net in graph.inputs[name]]
                votes = collections.Counter(label[other] for other in others if other in label)
                if votes:
                    found[name] = max(sorted(votes), key=votes.get)
            if not found:
                break
            label.update(found)
            pending = [name for name in pending if name not in found]
    for name in open_cells:
        if unit.get(name) is None:
            unit[name] = label.get(name, UNTRACED)
    return unit


# TABLES
def write_table(folder, name, header, rows):
    with open(os.path.join(folder, name), "w") as writer:
        writer.write("\t".join(header) + "\n")
        for row in rows:
            writer.write("\t".join(format_cell(value) for value in row) + "\n")


def format_cell(value):
    if isinstance(value, float):
        return "%.6g" % value
    return str(value)


def show(title, header, rows, limit=None):
    print()
    print(title)
    shown = rows if limit is None else rows[:limit]
    text = [[format_cell(value) if not isinstance(value, float) else "%.3f" % value for value in row]
            for row in shown]
    widths = [max([len(header[column])] + [len(row[column]) for row in text]) for column in range(len(header))]
    print("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                    for index, cell in enumerate(header)))
    for row in text:
        print("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                        for index, cell in enumerate(row)))
    if limit is not None and len(rows) > limit:
        print("(%d more rows in the table)" % (len(rows) - limit))


def binned(value, bins):
    for low, high in bins:
        if isinstance(low, int):
            if value >= low and (high is None or value <= high):
                return "%d+" % low if high is None else str(low) if low == high else "%d-%d" % (low, high)
        elif low == high == 0.0:
            if value == 0.0:
                return "0"
        elif low < value <= high:
            return "%g-%g%%" % (low * 100, high * 100)
    raise BadInput("value %g is outside the histogram" % value)


def census(args):
    figures = read_report(os.path.join(args.power, "report.json"))
    power = read_instances(os.path.join(args.power, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.power, "activity", "activity.tcl"))
    netlist = read_netlist(args.netlist)
    sizes, outputs, clock_pins = read_library(args.lef_dir, set(netlist.masters.values()))

    only_power = sorted(set(power) - set(netlist.masters))
    only_netlist = sorted(set(netlist.masters) - set(power))
    if only_power or only_netlist:
        raise BadInput("the power table and the netlist differ: %d instances only in the table (%s), %d only "
                       "in the netlist (%s)" % (len(only_power), " ".join(only_power[:3]), len(only_netlist),
                                                 " ".join(only_netlist[:3])))
    for name, (master, _) in power.items():
        if netlist.masters[name] != master:
            raise BadInput("instance %s is %s in the power table and %s in the netlist"
                           % (name, master, netlist.masters[name]))

    macros = {master for master in netlist.masters.values() if not SUFFIX.match(master)}
    kinds = {}
    for name, master in netlist.masters.items():
        cell = base_of(master)
        if master in macros:
            kinds[name] = "macro"
        elif PHYSICAL.match(cell):
            kinds[name] = "physical"
        elif REGISTER.match(cell):
            kinds[name] = "register"
        elif LATCH.match(cell):
            kinds[name] = "latch"
        elif GATE.match(cell):
            kinds[name] = "gate"
        elif BUFFER.match(cell):
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"
    graph = Graph(netlist, outputs)
    domains, data_uses = trace_clocks(netlist, graph, kinds, clock_pins)

    gate_of = {}
    buffers_below = collections.defaultdict(set)
    gates_of = collections.defaultdict(list)
    for name, kind in kinds.items():
        if kind in ("register", "latch") and "CLK" in netlist.pins[name]:
            gate, passed = gate_above(name, "CLK", netlist, graph, kinds)
            gate_of[name] = gate
            if gate:
                buffers_below[gate].update(passed)
                if kind == "register":
                    gates_of[gate].append(name)
    unit = assign_units(netlist, graph, kinds, domains, gates_of)
    os.makedirs(args.out, exist_ok=True)

    def watts(name, part=3):
        return power[name][1][part]

    # POWER BY GROUP
    logic = figures["power_mw"] - figures["macro_power_mw"]
    rows = [(name.replace("_power_mw", "").replace("power_mw", "total"), figures[name],
             100.0 * figures[name] / figures["power_mw"]) for name in GROUP_FIGURES]
    rows.append(("logic (total - macro)", logic, 100.0 * logic / figures["power_mw"]))
    write_table(args.out, "groups.tsv", ["group", "power_mw", "share_pct"], rows)
    show("Power by group (leakage is contained in the other groups)", ["group", "mW", "%"], rows)

    # POWER BY UNIT
    listed = sum(values[3] for _, values in power.values())
    macro_names = sorted(name for name, kind in kinds.items() if kind == "macro")
    macro_figures = read_macro_figures(args.limits) if args.limits else {}
    added = {name: macro_figures.get(netlist.masters[name], 0.0) for name in macro_names}
    unlisted = figures["power_mw"] - listed
    if args.limits and abs(unlisted - sum(added.values())) > 0.001 * figures["power_mw"]:
        raise BadInput("the power table adds up to %.3f mW and the macro figures to %.3f mW, not the reported "
                       "%.3f mW" % (listed, sum(added.values()), figures["power_mw"]))
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
    for name, kind in kinds.items():
        if kind in ("physical", "macro"):
            continue
        row = totals[unit[name]]
        row[0] += 1
        for part in range(4):
            row[1 + part] += watts(name, part)
        if kind in ("register", "latch"):
            row[5] += watts(name)
        elif kind == "gate":
            row[6] += watts(name)
        else:
            row[7] += watts(name)
        if "." not in name and kind not in ("gate",) and unit[name] not in ("clock tree", "other buffers",
                                                                            "scan", "spares", UNTRACED):
            row[8] += 1
    rows = [(group,) + tuple(values[:5]) + (100.0 * values[4] / logic,) + tuple(values[5:])
            for group, values in totals.items()]
    rows.sort(key=lambda row: -row[5])
    header = ["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "logic_pct",
              "registers_mw", "gates_mw", "other_mw", "traced_cells"]
    write_table(args.out, "units.tsv", header, rows)
    show("Power by unit (anonymous logic traced to its loads; clock gates to their flops)",
         ["unit", "cells", "int", "sw", "leak", "total", "%logic", "regs", "gates", "other", "traced"], rows)
    print("clock tree: cells without a unit prefix that the trace from the clock ports reaches, gates excepted; "
          "other buffers: hold, rebuffer, load_slew, port_buffer, scan_enable and scan_out_buffer cells")

    rows = []
    for name in macro_names:
        values = power[name][1]
        rows.append((name, netlist.masters[name]) + tuple(values) + (added[name], values[3] + added[name]))
    rows.append(("all macros", "", *[sum(row[index] for row in rows) for index in range(2, 8)]))
    write_table(args.out, "macros.tsv", ["instance", "cell", "internal_mw", "switching_mw", "leakage_mw",
                                          "listed_mw", "added_mw", "total_mw"], rows)
    show("Power by macro (added: the specification's per-macro figure%s)"
         % ("" if args.limits else ", not given"),
         ["instance", "cell", "int", "sw", "leak", "listed", "added", "total"], rows)
    if not args.limits:
        print("%.3f mW of the reported total is not in the power table (per-macro figures)" % unlisted)

    # POWER BY CLOCK DOMAIN
    by_domain = collections.defaultdict(lambda: collections.Counter())
    mixes = collections.Counter()
    for name, (domain, _, sources) in domains.items():
        kind = kinds[name]
        row = by_domain[domain]
        if kind in ("register", "latch"):
            row[kind + "s"] += 1
            row["registers_mw"] += watts(name)
            mixes[(domain, sources)] += 1
        elif kind == "macro":
            row["macros"] += 1
        elif kind == "gate":
            row["gates"] += 1
            row["gates_mw"] += watts(name)
        else:
            row["clock_cells"] += 1
            row["clock_cells_mw"] += watts(name)
    rows = []
    for domain in CLOCKS:
        row = by_domain[domain]
        rows.append((domain, row["registers"], row["latchs"], row["macros"], row["gates"], row["clock_cells"],
                     row["registers_mw"], row["gates_mw"], row["clock_cells_mw"],
                     row["registers_mw"] + row["gates_mw"] + row["clock_cells_mw"]))
    unclocked = sorted(name for name, kind in kinds.items() if kind in ("register", "latch") and name not in domains)
    header = ["domain", "registers", "latches", "macros", "gates", "clock_cells", "registers_mw", "gates_mw",
              "clock_cells_mw", "total_mw"]
    write_table(args.out, "domains.tsv", header, rows)
    show("Power by clock domain", ["domain", "regs", "latches", "macros", "gates", "clk cells", "regs mW",
                                   "gates mW", "clk mW", "total"], rows)
    write_table(args.out, "domain_sources.tsv", ["domain", "clocks_reaching", "registers"],
                [(domain, sources, number) for (domain, sources), number in sorted(mixes.items())])
    for (domain, sources), number in sorted(mixes.items()):
        if domain != sources:
            print("%d registers reached by %s counted as %s" % (number, sources, domain))
    spares = [name for name in unclocked if flow_class(name) == "spares"]
    print("registers reached by no clock: %d (%d of them spares)" % (len(unclocked), len(spares)))
    if data_uses:
        print("clock nets read as data: %s" % ", ".join("%s %d" % item for item in sorted(data_uses.items())))

    # REGISTERS PER UNIT
    registers = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        if kind == "latch":
            registers[unit[name]]["latches"] += 1
        if kind != "register":
            continue
        row = registers[unit[name]]
        row["flops"] += 1
        if name not in domains:
            row["unclocked"] += 1
        elif gate_of.get(name):
            row["gated"] += 1
        elif recirculates(name, netlist, graph, kinds):
            row["recirculating"] += 1
            row["recirculating_mw"] += watts(name)
            if not ENABLE_NAME.search(name):
                row["recirculating_without_rtl_enable"] += 1
        else:
            row["every_cycle"] += 1
            row["every_cycle_mw"] += watts(name)
            if ENABLE_NAME.search(name):
                row["every_cycle_named_enable"] += 1
    gate_units = collections.Counter(unit[gate] for gate in gates_of)
    rows = []
    for group, row in sorted(registers.items(), key=lambda item: -item[1]["flops"]):
        gates = gate_units[group]
        rows.append((group, row["flops"], row["latches"], row["gated"], row["recirculating"],
                     row["recirculating_without_rtl_enable"], row["every_cycle"], row["every_cycle_named_enable"],
                     row["unclocked"], gates, round(row["gated"] / gates, 1) if gates else 0.0,
                     float(row["recirculating_mw"]), float(row["every_cycle_mw"])))
    all_row = ("all",) + tuple(sum(row[index] for row in rows) for index in range(1, 10))
    all_row += (round(all_row[3] / all_row[9], 1) if all_row[9] else 0.0,
                sum(row[11] for row in rows), sum(row[12] for row in rows))
    rows.append(all_row)
    header = ["unit", "flops", "latches", "gated", "ungated_recirculating", "recirculating_without_rtl_enable",
              "ungated_every_cycle", "every_cycle_with_rtl_enable", "unclocked", "gates", "flops_per_gate",
              "recirculating_mw", "every_cycle_mw"]
    write_table(args.out, "registers.tsv", header, rows)
    show("Registers per unit", ["unit", "flops", "latches", "gated", "recirc", "no rtl en", "every cyc",
                                "rtl en", "unclocked", "gates", "per gate", "recirc mW", "every mW"], rows)
    print("recirc: ungated, and the cell driving D (past buffers and inverters) reads the flop's output net or a "
          "buffer or inverter of it; a counter or state bit without an enable passes this test too (no rtl en: "
          "synthesis named no enable, $_DFFE_ or $_SDFFE_); rtl en: counted as loaded every cycle although "
          "synthesis named an enable, so the mux sits deeper than one cell")

    histogram = collections.Counter(binned(len(flops), FLOP_BINS) for flops in gates_of.values())
    empty = sum(1 for name, kind in kinds.items() if kind == "gate" and not gates_of.get(name))
    rows = [(label, histogram[label]) for label in
            [binned(low, FLOP_BINS) for low, _ in FLOP_BINS] if histogram[label]]
    if empty:
        rows.insert(0, ("0", empty))
    write_table(args.out, "flops_per_gate.tsv", ["flops", "gates"], rows)
    show("Flops per clock gate", ["flops", "gates"], rows)

    # CLOCK GATES
    gate_names = sorted(name for name, kind in kinds.items() if kind == "gate")
    enable_of = {}
    rows = []
    for name in gate_names:
        enable = netlist.pins[name].get("ENA")
        if enable is None:
            raise BadInput("clock gate %s has no enable net" % name)
        enable_of[name] = enable
        try:
            toggles, duty = activity[name + ".ENA"]
            clock_toggles = activity[name + ".CLK"][0]
            gated_toggles = activity[name + ".GCLK"][0]
        except KeyError as error:
            raise BadInput("no activity for %s" % error)
        rows.append((name, netlist.masters[name], unit[name], enable, duty, toggles, clock_toggles, gated_toggles,
                     len(gates_of[name]), len(buffers_below[name]), watts(name, 0) * 1e3, watts(name, 1) * 1e3,
                     watts(name, 2) * 1e3, watts(name) * 1e3))
    gate_rows = {row[0]: row for row in rows}
    header = ["gate", "cell", "unit", "enable", "duty", "enable_toggles_per_s", "clock_toggles_per_s",
              "gated_toggles_per_s", "flops", "buffers_below", "internal_uw", "switching_uw", "leakage_uw",
              "total_uw"]
    write_table(args.out, "gates.tsv", header, rows)

    sharing = collections.defaultdict(list)
    for name in gate_names:
        sharing[enable_of[name]].append(name)
    rows = []
    for enable, members in sorted(sharing.items(), key=lambda item: -len(item[1])):
        if len(members) < 2:
            continue
        units = sorted({unit[name] for name in members})
        rows.append((enable, len(members), sum(len(gates_of[name]) for name in members), "+".join(units),
                     gate_rows[members[0]][4], sum(gate_rows[name][13] for name in members)))
    write_table(args.out, "shared_enables.tsv", ["enable", "gates", "flops", "units", "duty", "gates_uw"], rows)
    one_unit = [row for row in rows if "+" not in row[3]]
    summary = [("enable nets with more than one gate", len(rows), sum(row[1] for row in rows),
                sum(row[2] for row in rows)),
               ("  of them within one unit", len(one_unit), sum(row[1] for row in one_unit),
                sum(row[2] for row in one_unit)),
               ("enable nets with one gate", sum(1 for members in sharing.values() if len(members) == 1),
                sum(1 for members in sharing.values() if len(members) == 1),
                sum(len(gates_of[members[0]]) for members in sharing.values() if len(members) == 1))]
    show("Clock gates sharing an enable", ["enables", "nets", "gates", "flops"], summary)
    show("Largest shared enables", ["enable", "gates", "flops", "units", "duty", "gates uW"], rows, limit=8)

    histogram = collections.defaultdict(lambda: [0, 0, 0.0])
    for row in gate_rows.values():
        bucket = histogram[binned(row[4], DUTY_BINS)]
        bucket[0] += 1
        bucket[1] += row[8]
        bucket[2] += row[13] / 1e3
    labels = [binned(high if low != high else 0.0, DUTY_BINS) for low, high in DUTY_BINS]
    rows = [(label,) + tuple(histogram[label]) for label in labels if label in histogram]
    write_table(args.out, "duty.tsv", ["enable_duty", "gates", "flops", "gates_mw"], rows)
    show("Clock gate enable duty", ["duty", "gates", "flops", "gates mW"], rows)
    clocked = sum(row[4] * row[8] for row in gate_rows.values())
    gated_flops = sum(row[8] for row in gate_rows.values())
    print("gated flops %d, duty-weighted %.0f (%.1f%%)" % (gated_flops, clocked,
                                                            100.0 * clocked / gated_flops if gated_flops else 0.0))

    cells = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in kinds.items():
        if kind == "gate":
            key = base_of(netlist.masters[name])
        elif kind == "register" and name in domains:
            key = "%s %s" % (base_of(netlist.masters[name]), "gated" if gate_of.get(name) else "ungated")
        else:
            continue
        cells[key][0] += 1
        cells[key][1] += watts(name, 0)
        cells[key][2] += watts(name)
    rows = [(key, number, internal / number * 1e3, total / number * 1e3)
            for key, (number, internal, total) in sorted(cells.items(), key=lambda item: -item[1][0])]
    gates_total = sum(row[13] for row in gate_rows.values()) / 1e3
    write_table(args.out, "cell_means.tsv", ["cell", "instances", "mean_internal_uw", "mean_total_uw"], rows)
    show("Mean power per clock gate and per clocked flop (a gate's internal power is mostly its clock pin)",
         ["cell", "count", "int uW", "total uW"], rows)
    print("clock gates: %d cells, %.3f mW (%.1f%% of logic)" % (len(gate_names), gates_total,
                                                               100.0 * gates_total / logic))

    # CLOCK NETWORK
    levels = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (domain, level, _) in domains.items():
        kind = kinds[name]
        if kind in ("register", "latch", "macro"):
            continue
        row = levels[(domain, level)]
        row[{"buffer": 0, "gate": 1}.get(kind, 2)] += 1
        row[3] += watts(name)
    rows = [(domain, level) + tuple(levels[(domain, level)])
            for domain in CLOCKS for level in sorted(level for key, level in levels if key == domain)]
    write_table(args.out, "clock_levels.tsv", ["domain", "level", "buffers", "gates", "other", "power_mw"], rows)
    per_domain = [(domain,) + tuple(sum(row[index] for row in rows if row[0] == domain) for index in range(2, 6))
                  + (max([row[1] for row in rows if row[0] == domain], default=0),) for domain in CLOCKS]
    network = sum(row[4] for row in per_domain)
    per_domain.append(("all",) + tuple(sum(row[index] for row in per_domain) for index in range(1, 5))
                      + (max(row[5] for row in per_domain),))
    show("Clock network by domain (buffers and inverters, gates, muxes and other cells)",
         ["domain", "buffers", "gates", "other", "mW", "levels"], per_domain)
    per_level = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for row in rows:
        for index in range(4):
            per_level[row[1]][index] += row[2 + index]
    show("Clock network by level below the port, all domains", ["level", "buffers", "gates", "other", "mW"],
         [(level,) + tuple(values) for level, values in sorted(per_level.items())])
    print("clock network %.3f mW against the reported clock group %.3f mW" % (network, figures["clock_power_mw"]))

    # LEAKAGE BY THRESHOLD VOLTAGE
    thresholds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in kinds.items():
        if kind in ("physical", "macro"):
            continue
        row = thresholds[THRESHOLDS[threshold_of(netlist.masters[name])]]
        row[0] += 1
        row[1] += sizes[netlist.masters[name]]
        row[2] += watts(name, 2)
    number = sum(row[0] for row in thresholds.values())
    area = sum(row[1] for row in thresholds.values())
    leakage = sum(row[2] for row in thresholds.values())
    rows = []
    for vt in THRESHOLDS.values():
        row = thresholds[vt]
        rows.append((vt, row[0], 100.0 * row[0] / number, row[1], 100.0 * row[1] / area, row[2],
                     100.0 * row[2] / leakage))
    macro_leakage = sum(watts(name, 2) for name in macro_names)
    rows.append(("macros", len(macro_names), "", sum(sizes[netlist.masters[name]] for name in macro_names), "",
                 macro_leakage, ""))
    write_table(args.out, "thresholds.tsv", ["vt", "cells", "cells_pct", "area_um2", "area_pct", "leakage_mw",
                                             "leakage_pct"], rows)
    show("Leakage by threshold voltage (fill and taps left out; shares of the standard cells)",
         ["vt", "cells", "%", "um2", "%", "leak mW", "%"], rows)

    # MERGE ESTIMATE
    if args.merge or args.merge_shared:
        leaves = [name for name in domains if kinds[name] == "buffer"
                  and any(kinds[load] in ("register", "latch") for net in graph.outputs[name]
                          for load, _ in graph.loads[net] if load)]
        if not leaves:
            raise BadInput("no clock buffer drives a register, so a buffer cannot be priced")
        internal = sum(watts(name, 0) for name in leaves)
        toggles = sum(activity[name + "." + next(pin for pin in outputs[netlist.masters[name]])][0]
                      for name in leaves)
        if toggles <= 0:
            raise BadInput("the clock buffers show no activity")
        energy = internal / toggles
        buffer_leakage = sum(watts(name, 2) for name in leaves) / len(leaves)
        buffer_master = collections.Counter(netlist.masters[name] for name in leaves).most_common(1)[0][0]
        if args.merge:
            try:
                wanted = [line.strip() for line in open(args.merge) if line.strip()]
            except OSError as error:
                raise BadInput("cannot read %s: %s" % (args.merge, error.strerror))
            groups = collections.defaultdict(set)
            for item in wanted:
                if item in gate_rows:
                    groups[enable_of[item]].add(item)
                elif item in sharing:
                    groups[item].update(sharing[item])
                else:
                    raise BadInput("%s: %s is neither a clock gate nor an enable net" % (args.merge, item))
        else:
            groups = {row[0]: set(sharing[row[0]]) for row in one_unit}
        rows = []
        alone = sorted(enable for enable, members in groups.items() if len(members) < 2)
        if alone:
            print("\nnot priced, one gate on the enable: %s" % " ".join(alone[:8]))
        for enable, members in sorted(groups.items()):
            if len(members) < 2:
                continue
            members = sorted(members, key=lambda name: (-len(gates_of[name]), name))
            removed = members[1:]
            flops = sum(len(gates_of[name]) for name in members)
            saved = sum(gate_rows[name][10] + gate_rows[name][12] for name in removed) / 1e3
            needed = math.ceil(flops / FLOPS_PER_BUFFER) if flops > FLOPS_PER_BUFFER else 0
            existing = len(set().union(*(buffers_below[name] for name in members)))
            new_buffers = max(0, needed - existing)
            rate = max(gate_rows[name][7] for name in members)
            cost = new_buffers * (energy * rate + buffer_leakage)
            area_change = new_buffers * sizes[buffer_master] - sum(sizes[netlist.masters[name]] for name in removed)
            rows.append((enable, "+".join(sorted({unit[name] for name in members})), len(members), flops,
                         len(removed), saved * 1e3, needed, existing, new_buffers, cost * 1e3,
                         (saved - cost) * 1e3, area_change))
        rows.sort(key=lambda row: -row[10])
        header = ["enable", "units", "gates", "flops", "removed", "removed_uw", "buffers_needed",
                  "buffers_there", "buffers_added", "buffers_uw", "saving_uw", "area_um2"]
        write_table(args.out, "merge.tsv", header, rows)
        total_row = ("all %d enables" % len(rows), "", sum(row[2] for row in rows), sum(row[3] for row in rows),
                     sum(row[4] for row in rows), sum(row[5] for row in rows), sum(row[6] for row in rows),
                     sum(row[7] for row in rows), sum(row[8] for row in rows), sum(row[9] for row in rows),
                     sum(row[10] for row in rows), sum(row[11] for row in rows))
        show("Merging the gates of one enable into one (kept: the gate with the most flops)",
             ["enable", "units", "gates", "flops", "removed", "rem uW", "buf need", "buf there", "buf add",
              "buf uW", "saving uW", "um2"], rows + [total_row], limit=None if len(rows) <= 10 else 10)
        if len(rows) > 10:
            print("all: %d gates removed, %.1f uW, %d buffers added, %.1f uW, saving %.1f uW, area %+.2f um2"
                  % (total_row[4], total_row[5], total_row[8], total_row[9], total_row[10], total_row[11]))
        print("a removed gate saves its internal and leakage power, since its load stays; an added buffer (%s) "
              "costs %.3g fJ of internal energy per clock toggle at the merged gate's rate plus %.3g uW leakage, "
              "the means of %d leaf buffers" % (buffer_master, energy * 1e12, buffer_leakage * 1e3, len(leaves)))


def main():
    parser = argparse.ArgumentParser(description="Power census of a layout from its sign-off power run.")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the layout")
    parser.add_argument("--power", required=True, help="output folder of a sign-off power run")
    parser.add_argument("--out", required=True, help="folder for the TSV tables")
    parser.add_argument("--limits", help="sign-off limits with the per-macro power figures")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--merge", help="clock gates or enable nets, one a line, to price a merge for")
    parser.add_argument("--merge-shared", action="store_true",
                        help="price merging every enable whose gates are all in one unit")
    args = parser.parse_args()
    try:
        census(args)
    except BadInput as error:
        print("power-census: FAIL %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
