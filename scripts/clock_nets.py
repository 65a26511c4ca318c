#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import sys

REPORT = "report-clock-nets"
LAYOUTS = ("before", "after")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Setup is timed with late arrivals at the slow corner and hold with early arrivals at the fast one.
CORNER_ARRIVAL = (("SS", "late"), ("FF", "early"))


class CannotRun(Exception):
    pass


Net = collections.namedtuple("Net", "pins use digest length vias")


# DEF
def wiring(status, tokens, path, name):
    """Paths of one wiring statement as text, with their length in DEF units and their via count."""
    paths = []
    length = 0
    vias = 0
    for route in " ".join(tokens).split(" NEW "):
        words = route.split()
        if not words or words[0] == "NEW":
            raise CannotRun("%s: net %s has an empty wiring path" % (path, name))
        paths.append(status + " " + route)
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "RECT":
                if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                    raise CannotRun("%s: net %s has a malformed RECT" % (path, name))
                index += 7
            elif word in ("(", "VIRTUAL"):
                start = index + 1 if word == "VIRTUAL" else index
                end = words.index(")", start) if ")" in words[start:] else start
                values = words[start + 1:end]
                if words[start] != "(" or len(values) not in (2, 3):
                    raise CannotRun("%s: net %s has a malformed point" % (path, name))
                try:
                    new_point = [point[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
                except (TypeError, ValueError):
                    raise CannotRun("%s: net %s has the point ( %s )" % (path, name, " ".join(values)))
                if point is not None and word == "(":
                    length += abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])
                point = new_point
                index = end + 1
            else:
                vias += 1
                index += 2 if words[index + 1:index + 2] and words[index + 1] in ORIENTS else 1
        if point is None:
            raise CannotRun("%s: net %s has a wiring path without a point" % (path, name))
    return paths, length, vias


def parse_net(tokens, path):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRun("%s: a NETS statement starts with %r" % (path, " ".join(tokens[:3])))
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        try:
            end = tokens.index(")", index)
        except ValueError:
            raise CannotRun("%s: net %s has an unclosed connection" % (path, name))
        group = tokens[index + 1:end]
        if tokens[index] != "(" or len(group) < 2 or group[2:] not in ([], ["+", "SYNTHESIZED"]):
            raise CannotRun("%s: net %s has a malformed connection" % (path, name))
        pins.append((group[0], group[1]))
        index = end + 1

    use = ""
    paths = []
    length = 0
    vias = 0
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise CannotRun("%s: net %s has %r where a property belongs" % (path, name, tokens[index]))
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        arguments = tokens[index + 2:end]
        if keyword in WIRING:
            statement_paths, statement_length, statement_vias = wiring(keyword, arguments, path, name)
            paths.extend(statement_paths)
            length += statement_length
            vias += statement_vias
        elif keyword == "USE" and arguments:
            use = arguments[0]
        index = end

    # The paths are compared as a set, so that the order in which the router writes them is free.
    digest = hashlib.sha1("\n".join(sorted(paths)).encode()).hexdigest()
    return name, Net(tuple(pins), use, digest, length, vias)


def statements(lines, path, section):
    """Token lists of the statements of a section up to its END line, without their closing ';'."""
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise CannotRun("%s: the last %s statement has no ';'" % (path, section))
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise CannotRun("%s: the %s section has no END line, so the file is cut short" % (path, section))


def read_def(path):
    """Units, instance masters and nets of a routed DEF."""
    units = None
    masters = {}
    nets = {}
    sections = set()
    try:
        with open(path) as reader:
            lines = iter(reader)
            for line in lines:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"] and len(words) >= 2:
                    declared = int(words[1])
                    for tokens in statements(lines, path, "COMPONENTS"):
                        if len(tokens) < 3 or tokens[0] != "-":
                            raise CannotRun("%s: a COMPONENTS statement starts with %r" % (path, " ".join(tokens[:3])))
                        masters[tokens[1]] = tokens[2]
                    if len(masters) != declared:
                        raise CannotRun("%s declares %d components but lists %d" % (path, declared, len(masters)))
                    sections.add("COMPONENTS")
                elif words[:1] == ["NETS"] and len(words) >= 2:
                    declared = int(words[1])
                    for tokens in statements(lines, path, "NETS"):
                        name, net = parse_net(tokens, path)
                        nets[name] = net
                    if len(nets) != declared:
                        raise CannotRun("%s declares %d nets but lists %d" % (path, declared, len(nets)))
                    sections.add("NETS")
                elif words[:2] == ["END", "DESIGN"]:
                    sections.add("END DESIGN")
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    except ValueError as error:
        raise CannotRun("%s: %s" % (path, error))
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise CannotRun("%s has no %s" % (path, needed))
    if units is None:
        raise CannotRun("%s has no UNITS DISTANCE MICRONS line" % path)
    if not nets:
        raise CannotRun("%s has an empty NETS section" % path)
    return units, masters, nets


# LIBERTY
LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)')
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*(\w+)")


def read_liberty(patterns):
    """Pin directions and clock pins of every cell, as {cell: {pin: set of flags}}."""
    cells = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise CannotRun("no Liberty file matches %s" % pattern)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            pins = None
            flags = None
            try:
                with opener(path, "rt") as reader:
                    for line in reader:
                        if "(" in line:
                            match = LIBERTY_GROUP.match(line)
                            if not match:
                                continue
                            if match.group(1) == "cell":
                                pins = cells.setdefault(match.group(2), {})
                                flags = None
                            elif pins is not None:
                                flags = pins.setdefault(match.group(2), set())
                        elif flags is not None and ":" in line:
                            match = LIBERTY_ATTRIBUTE.match(line)
                            if not match:
                                continue
                            if match.group(1) == "direction":
                                flags.add(match.group(2))
                            elif match.group(2) == "true":
                                flags.add(match.group(1))
            except (OSError, EOFError) as error:
                raise CannotRun("cannot read %s: %s" % (path, error))
    if not cells:
        raise CannotRun("the Liberty files hold no cells")
    return cells


# CLOCK NETS
# A clock net lies on the way from a clock port of the constraints to the clock pin of a register,
# latch or SRAM. The walk goes forward from each port's net: a clock gate passes its clock pin on to
# its gated output, a cell with a clock pin of its own ends the walk, and any other cell (buffer,
# inverter, test multiplexer, the OR of a clock switch) passes each input on to all its outputs.
# USE CLOCK alone is not enough: the tree builder marks only the nets that carried a clock in its
# own mode, which leaves out the ls branch of each clock switch. Nets marked USE CLOCK count too.
def clock_ports(sdc_path):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (sdc_path, error))
    ports = []
    for match in re.finditer(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]\}]+)\}?\s*\]", text, re.M):
        ports.extend(match.group(1).split())
    if not ports:
        raise CannotRun("%s creates no clock on a port" % sdc_path)
    return ports


def pin_flags(cells, masters, instance, pin, path):
    master = masters.get(instance)
    if master is None:
        raise CannotRun("%s: a net connects %s, which is not a component" % (path, instance))
    if master not in cells:
        raise CannotRun("%s: no Liberty cell for %s (%s)" % (path, master, instance))
    flags = cells[master].get(pin)
    if flags is None:
        raise CannotRun("%s: Liberty cell %s has no pin %s" % (path, master, pin))
    return flags


def clock_nets(path, masters, nets, cells, ports):
    pin_net = {}
    port_net = {}
    for name, net in nets.items():
        for instance, pin in net.pins:
            if instance == "PIN":
                port_net[pin] = name
            else:
                pin_net[(instance, pin)] = name
    missing = [port for port in ports if port not in port_net]
    if missing:
        raise CannotRun("%s: no net on the clock ports %s" % (path, " ".join(missing)))

    found = set()
    passed = collections.Counter()
    clock_pins = 0
    waiting = [port_net[port] for port in ports]
    while waiting:
        name = waiting.pop()
        if name in found:
            continue
        found.add(name)
        for instance, pin in nets[name].pins:
            if instance == "PIN":
                continue
            if "input" not in pin_flags(cells, masters, instance, pin, path):
                continue
            master = masters[instance]
            cell = cells[master]
            if any("clock_gate_out_pin" in flags for flags in cell.values()):
                if "clock_gate_clock_pin" not in cell[pin]:
                    continue
                outputs = [other for other, flags in cell.items() if "clock_gate_out_pin" in flags]
            elif any("clock" in flags for flags in cell.values()):
                if "clock" in cell[pin]:
                    clock_pins += 1
                continue
            else:
                outputs = [other for other, flags in cell.items() if "output" in flags]
            passed[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
            for output in outputs:
                if (instance, output) in pin_net:
                    waiting.append(pin_net[(instance, output)])
    return found, passed, clock_pins


def sinks(net, masters, cells, path):
    return sorted("%s/%s" % (instance, pin) for instance, pin in net.pins
                  if instance != "PIN" and "input" in pin_flags(cells, masters, instance, pin, path))


def compare(arguments):
    ports = clock_ports(arguments.sdc)
    cells = read_liberty(arguments.liberty)
    layouts = {}
    for layout, path in zip(LAYOUTS, (arguments.before, arguments.after)):
        units, masters, nets = read_def(path)
        walked, passed, clock_pins = clock_nets(path, masters, nets, cells, ports)
        marked = {name for name, net in nets.items() if net.use == "CLOCK"}
        found = walked | marked
        layouts[layout] = (units, masters, nets, found)
        print("%s: %s %s | %d nets | %d clock nets: %d from %s to %d clock pins, %d marked USE CLOCK, "
              "%d walked only, %d marked only" % (
                  REPORT, layout, path, len(nets), len(found), len(walked), " ".join(ports), clock_pins,
                  len(marked), len(walked - marked), len(marked - walked)))
        print("%s: %s cells passed: %s" % (REPORT, layout, ", ".join(
            "%s %d" % (master, count) for master, count in sorted(passed.items()))))
    units = layouts["before"][0]
    if layouts["after"][0] != units:
        raise CannotRun("the layouts have different DEF units (%d and %d)" % (units, layouts["after"][0]))

    rows = []
    counts = collections.Counter()
    for name in sorted(layouts["before"][3] | layouts["after"][3]):
        before = layouts["before"][2].get(name)
        after = layouts["after"][2].get(name)
        changes = []
        if before is None or after is None:
            changes.append("after only" if before is None else "before only")
        else:
            if before.digest != after.digest:
                changes.append("wiring")
            if set(before.pins) != set(after.pins):
                changes.append("connections")
        if not changes:
            continue
        counts.update(changes)
        change = ", ".join(changes)
        lists = []
        shape = []
        for layout, net in (("before", before), ("after", after)):
            if net is None:
                lists.append("")
                shape.append("-")
                continue
            _, masters, _, _ = layouts[layout]
            lists.append(" ".join(sinks(net, masters, cells, getattr(arguments, layout))))
            shape.append("%.2f um %d vias" % (net.length / units, net.vias))
        line = "CLOCKNET %s | %s | %s > %s" % (name, change, shape[0], shape[1])
        if before is not None and after is not None and "connections" in changes:
            gone = sorted("%s/%s" % pin for pin in set(before.pins) - set(after.pins))
            new = sorted("%s/%s" % pin for pin in set(after.pins) - set(before.pins))
            line += " | " + " ".join(["-" + pin for pin in gone] + ["+" + pin for pin in new])
        print(line)
        rows.append([name, change] + lists)

    total = len(layouts["before"][3] | layouts["after"][3])
    print("%s: %d of %d clock nets differ (%s)" % (REPORT, len(rows), total, ", ".join(
        "%s %d" % (change, count) for change, count in sorted(counts.items())) or "none"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as writer:
        writer.write("net\tchange\tsinks_before\tsinks_after\n")
        for row in rows:
            writer.write("\t".join(row) + "\n")


# JOIN
def read_session(path, layout, corner):
    """NET and SINK lines of one router session, checked for its closing line."""
    nets = {}
    arrivals = collections.defaultdict(dict)
    done = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    for line in lines:
        fields = line.split("\t")
        if fields[0] not in ("NET", "SINK", "CLOCKNETS"):
            continue
        if fields[1:3] != [layout, corner]:
            raise CannotRun("%s holds a line of %s" % (path, " ".join(fields[1:3])))
        if fields[0] == "CLOCKNETS":
            done = True
        elif fields[0] == "NET" and len(fields) == 7:
            if fields[4] != "missing":
                nets[fields[3]] = {"driver": fields[5], "parasitics": fields[6]}
        elif fields[0] == "SINK" and len(fields) == 9:
            net, pin, clock, edge, early, late = fields[3:]
            arrivals[net].setdefault(pin, {})
            if clock != "-":
                arrivals[net][pin][clock + " " + edge] = {"early": float(early), "late": float(late)}
        else:
            raise CannotRun("%s: cannot read the line %r" % (path, line))
    if not done:
        raise CannotRun("%s has no closing line, so the session stopped early" % path)
    return nets, arrivals


def sink_keys(pins_before, pins_after):
    """Pairs the sinks of a net by instance, so that a sink moved to another pin of its cell is compared."""
    keys = {}
    for layout, pins in (("before", pins_before), ("after", pins_after)):
        instances = collections.Counter(pin.rsplit("/", 1)[0] for pin in pins)
        keys[layout] = {pin: pin.rsplit("/", 1)[0] if instances[pin.rsplit("/", 1)[0]] == 1 else pin for pin in pins}
    return keys


def span(values):
    if not values:
        return "untimed"
    return "%+.2f to %+.2f" % (min(values), max(values))


def join(arguments):
    try:
        with open(arguments.nets) as reader:
            rows = [line.rstrip("\n").split("\t") for line in reader][1:]
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (arguments.nets, error))
    sessions = {}
    for layout in LAYOUTS:
        for corner, _ in CORNER_ARRIVAL:
            sessions[(layout, corner)] = read_session(
                os.path.join(arguments.report, "%s_%s.log" % (layout, corner)), layout, corner)

    problems = []
    notes = []
    table = []
    details = []
    for row in rows:
        if len(row) != 4:
            raise CannotRun("%s: cannot read the row %r" % (arguments.nets, row))
        name, change, sinks_before, sinks_after = row
        expected = {"before": sinks_before.split(), "after": sinks_after.split()}
        usable = True
        for (layout, corner), (nets, arrivals) in sessions.items():
            label = "%s %s" % (layout, corner)
            if name not in nets:
                problems.append("net %s is missing in the %s session" % (name, label))
                usable = False
                continue
            if nets[name]["parasitics"] != "yes":
                problems.append("net %s has no parasitics in the %s session (driver %s)" % (
                    name, label, nets[name]["driver"]))
            printed = set(arrivals[name])
            for pin in sorted(set(expected[layout]) - printed):
                problems.append("sink %s of net %s is missing in the %s session" % (pin, name, label))
                usable = False
            for pin in sorted(printed - set(expected[layout])):
                problems.append("the %s session prints sink %s of net %s, which its DEF does not" % (label, pin, name))
                usable = False
        if not usable:
            continue

        keys = sink_keys(expected["before"], expected["after"])
        pins = {layout: {key: pin for pin, key in keys[layout].items()} for layout in LAYOUTS}
        for key in sorted(set(pins["before"]) ^ set(pins["after"])):
            side = "after" if key in pins["before"] else "before"
            problems.append("sink %s of net %s is missing in the %s layout" % (key, name, side))
            usable = False
        if not usable:
            continue

        changes = {corner: [] for corner, _ in CORNER_ARRIVAL}
        timed = 0
        for key in sorted(pins["before"]):
            pin_before = pins["before"][key]
            pin_after = pins["after"][key]
            clocks = {}
            for corner, kind in CORNER_ARRIVAL:
                before = sessions[("before", corner)][1][name][pin_before]
                after = sessions[("after", corner)][1][name][pin_after]
                for clock in sorted(set(before) | set(after)):
                    if clock not in before or clock not in after:
                        notes.append("%s %s: %s reaches %s in the %s layout only" % (
                            name, corner, clock, key, "before" if clock in before else "after"))
                        continue
                    delta = after[clock][kind] - before[clock][kind]
                    changes[corner].append(delta)
                    clocks.setdefault(clock, []).append("%.3f\t%.3f\t%+.3f" % (
                        before[clock][kind], after[clock][kind], delta))
            if clocks:
                timed += 1
            for clock, values in sorted(clocks.items()):
                if len(values) == len(CORNER_ARRIVAL):
                    details.append("\t".join([name, pin_before, pin_after, clock] + values))
        table.append((name, change, len(pins["before"]), timed, span(changes["SS"]), span(changes["FF"])))

    header = ("net", "change", "sinks", "timed", "SS late, ps", "FF early, ps")
    widths = [max(len(str(line[column])) for line in [header] + table) for column in range(len(header))]
    for line in [header] + table:
        print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    with open(os.path.join(arguments.report, "sinks.tsv"), "w") as writer:
        writer.write("net\tsink_before\tsink_after\tclock\tSS_late_before\tSS_late_after\tSS_change"
                     "\tFF_early_before\tFF_early_after\tFF_change\n")
        for line in details:
            writer.write(line + "\n")
    for note in notes:
        print("%s: note: %s" % (REPORT, note))
    for problem in problems:
        print("%s: %s" % (REPORT, problem))
    if not rows:
        print("%s: no clock net differs between the layouts" % REPORT)
    if problems:
        print("%s: stopped on %d problem%s" % (REPORT, len(problems), "" if len(problems) == 1 else "s"))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets", help="clock nets whose wiring or connections differ between two DEFs")
    nets.add_argument("--before", required=True, help="DEF of the earlier layout")
    nets.add_argument("--after", required=True, help="DEF of the later layout")
    nets.add_argument("--sdc", required=True, help="constraints whose create_clock ports root the clock trees")
    nets.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns of every cell used")
    nets.add_argument("--out", required=True, help="table of the nets that differ")
    arrivals = commands.add_parser("join", help="arrival change at the sinks of those nets")
    arrivals.add_argument("--nets", required=True, help="table written by the nets command")
    arrivals.add_argument("--report", required=True, help="folder of the session logs LAYOUT_CORNER.log")
    arguments = parser.parse_args()

    try:
        if arguments.command == "nets":
            compare(arguments)
            return 0
        return join(arguments)
    except CannotRun as error:
        print("%s: cannot run: %s" % (REPORT, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
