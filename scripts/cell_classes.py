#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

# Cells that carry no logic. Fill and taps are left out of the placed count, as in sign-off.
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(S?DFF|SDFH|DFFH|DLL|DHL|ASYNC_DFF)")

# Instance names that the flow gives, in the order in which they are tried
FLOW_CLASSES = [
    (re.compile(r"^clockgate\$"), "clock gates (inferred)"),
    (re.compile(r"^scan_gate_or_\d+$"), "scan ORs of the clock gates"),
    (re.compile(r"^scan_lockup_"), "scan lockup latches"),
    (re.compile(r"^scan_out_(gate|buffer)_\d+$"), "scan output gates and buffers"),
    (re.compile(r"^scan_enable_\d+_\d+$"), "scan_en tree buffers"),
    (re.compile(r"^spare_\d+_"), "spare cells"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"^(rebuffer|load_slew)\d+$"), "repair buffers"),
    (re.compile(r"^port_buffer_"), "port buffers"),
]

# Logic that synthesis or repair left without a hierarchy prefix
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")

# First level of the hierarchy, by unit
UNITS = [
    (re.compile(r"^u_fe_(dn|up)[01]$"), "lane front ends (4)"),
    (re.compile(r"^u_deskew_(dn|up)$"), "deskew (2)"),
    (re.compile(r"^u_eb_(dn|up)$"), "elastic buffers (2)"),
    (re.compile(r"^(u_switch_(dn|up)|u_tmux_\w+|u_rst_\w+|u_soft_(dn|up))$"),
     "clock switches, test muxes, reset synchronizers"),
    (re.compile(r"^u_line_state$"), "line state"),
    (re.compile(r"^u_dec_(dn|up)$"), "data-link decoders (2)"),
    (re.compile(r"^u_rsm_(dn|up)$"), "reassembly (2)"),
    (re.compile(r"^u_trigger$"), "trigger"),
    (re.compile(r"^u_formatter$"), "formatter"),
    (re.compile(r"^(u_ring_node|u_regs)$"), "ring node and registers"),
    (re.compile(r"^(u_fb_\w+|u_cmd_(dn|up)|u_hist_(dn|up)|u_trace)$"), "SRAM read registers (9)"),
]
DESCRIPTOR_QUEUE = re.compile(r"^u_formatter\.g_engine\[\d\]\.u_engine\.desc_mem")
DESCRIPTOR_CLASS = "formatter descriptor queues (2)"
UNATTRIBUTED = "logic not traced to a unit"

ORDER = [name for _, name in UNITS[:9]] + [DESCRIPTOR_CLASS] + [name for _, name in UNITS[9:]] + \
    [UNATTRIBUTED] + [name for _, name in FLOW_CLASSES] + ["tie cells"]


class BadInput(Exception):
    pass


# CELL LIBRARY
def read_directions(lef_dir):
    """Output pins of every master in the LEFs of a folder."""
    outputs = collections.defaultdict(set)
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise BadInput(f"no LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        with open(path) as reader:
            for line in reader:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# NETLISTS
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances with their masters, and the pins on each net, from a DEF."""
    instances = {}
    nets = collections.defaultdict(list)
    declared = None
    section = None
    net = None
    net_open = False
    try:
        reader = open(path)
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")
    with reader:
        for line in reader:
            if section is None:
                match = re.match(r"\s*(COMPONENTS|NETS)\s+(\d+)\s*;", line)
                if match:
                    section = match.group(1)
                    if section == "COMPONENTS":
                        declared = int(match.group(2))
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    instances[unescape(match.group(1))] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    net_open = True
                    line = line[match.end():]
                if not net_open:
                    continue
                head, plus, _ = line.partition("+")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[net].append((unescape(inst), pin))
                if plus or ";" in head:
                    net_open = False
    if declared is None:
        raise BadInput(f"{path}: no COMPONENTS section")
    if declared != len(instances):
        raise BadInput(f"{path}: COMPONENTS declares {declared} instances, {len(instances)} read")
    if not nets:
        raise BadInput(f"{path}: no NETS section, so logic cannot be traced to units")
    return instances, nets


def read_verilog(path):
    """Instances with their masters, and the pins on each net, from a flat structural netlist."""
    instances = {}
    nets = collections.defaultdict(list)
    try:
        text = open(path).read()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for match in header.finditer(text):
        master, name = match.group(1), unescape(match.group(2))
        if master in keywords:
            continue
        end = text.find(");", match.end())
        if end < 0:
            raise BadInput(f"{path}: instance {name} is not closed")
        instances[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[match.end():end + 1]):
            nets[net.strip()].append((name, pin))
    if not instances:
        raise BadInput(f"{path}: no instance read")
    return instances, nets


# CLASSES
def unit_of(name):
    top = re.match(r"[^.]+", name).group(0)
    for pattern, unit in UNITS:
        if pattern.match(top):
            if unit == "formatter" and DESCRIPTOR_QUEUE.match(name):
                return DESCRIPTOR_CLASS
            return unit
    return None


def classify(name, master):
    """Class of an instance, or None for logic that is traced to its unit later."""
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "taps"
    if MACRO.match(master):
        return "macros"
    if TIE.match(master):
        return "tie cells"
    for pattern, label in FLOW_CLASSES:
        if pattern.match(name):
            return label
    if name.startswith("u_"):
        unit = unit_of(name)
        if unit is None:
            raise BadInput(f"instance {name} ({master}) belongs to no known unit")
        return unit
    if ANONYMOUS.match(name):
        return None
    raise BadInput(f"instance {name} ({master}) matches no class")


def trace_units(instances, nets, outputs, fixed):
    """Give each anonymous cell the unit that most of its loads belong to, then that of its drivers."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for pins in nets.values():
        sources = [inst for inst, pin in pins if pin in outputs.get(instances.get(inst), ())]
        sinks = [inst for inst, pin in pins if inst in instances and pin not in outputs.get(instances[inst], ())]
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)

    # Buffers and clock cells of the flow pass the unit through but never give one.
    units = ORDER[:ORDER.index(UNATTRIBUTED)]
    label = {name: group for name, group in fixed.items() if group in units}
    open_cells = [name for name, group in fixed.items() if group is None or group in ORDER and group not in units]
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name in label:
                    continue
                votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
                if votes:
                    label[name] = votes.most_common(1)[0][0]
                    changed = True
    return label


def count(path, lef_dir):
    outputs = read_directions(lef_dir)
    if path.endswith(".def"):
        instances, nets = read_def(path)
    else:
        instances, nets = read_verilog(path)
    unknown = sorted({master for master in instances.values() if master not in outputs})
    if unknown:
        raise BadInput(f"masters without a LEF: {' '.join(unknown[:5])}")

    fixed = {name: classify(name, master) for name, master in instances.items()}
    traced = trace_units(instances, nets, outputs, fixed)
    cells = collections.Counter()
    registers = collections.Counter()
    for name, master in instances.items():
        group = fixed[name] or traced.get(name, UNATTRIBUTED)
        cells[group] += 1
        if REGISTER.match(master):
            registers[group] += 1
    return cells, registers


def main():
    parser = argparse.ArgumentParser(description="Cells of a netlist or DEF by unit and by flow class.")
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--expect", type=int, help="cell count that the classes must add up to")
    args = parser.parse_args()

    try:
        cells, registers = count(args.netlist, args.lef_dir)
    except BadInput as error:
        print(f"cell-classes: FAIL {error}")
        return 1

    extra = sorted(set(cells) - set(ORDER) - {"fill", "taps", "macros"})
    if extra:
        print(f"cell-classes: FAIL classes outside the table: {' '.join(extra)}")
        return 1
    total = sum(cells[group] for group in ORDER)
    counted = sum(cells.values()) - cells["fill"] - cells["taps"] - cells["macros"]
    print(f"{'class':50s} {'cells':>7s} {'registers':>9s}")
    for group in ORDER:
        if cells[group]:
            print(f"{group:50s} {cells[group]:7d} {registers[group]:9d}")
    print(f"{'total':50s} {total:7d} {sum(registers[group] for group in ORDER):9d}")
    print(f"not counted: {cells['macros']} macros, {cells['taps']} taps, {cells['fill']} fill cells")
    if total != counted:
        print(f"cell-classes: FAIL classes add up to {total}, {counted} cells read")
        return 1
    if args.expect is not None and total != args.expect:
        print(f"cell-classes: FAIL classes add up to {total}, expected {args.expect}")
        return 1
    print("cell-classes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
