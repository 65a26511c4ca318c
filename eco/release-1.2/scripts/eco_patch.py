#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

# LIBERTY
# Only what the comparison needs: pin directions, output functions and the kind of each cell.


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock = None
        self.kind = "comb"

    def is_output(self, pin):
        return pin in self.outputs


CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN_LINE = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
DIRECTION_LINE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
FUNCTION_LINE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_LINE.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = DIRECTION_LINE.match(line)
                if match and pin is not None:
                    if match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    elif pin not in cell.inputs:
                        cell.inputs.append(pin)
                    continue
                match = FUNCTION_LINE.match(line)
                if match and pin is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                text = line.strip()
                if text.startswith("ff (") or text.startswith("ff("):
                    cell.kind = "flop"
                elif text.startswith("latch (") or text.startswith("latch("):
                    cell.kind = "flop" if cell.kind != "gate" else "gate"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif re.match(r"clock\s*:\s*true", text) and pin is not None:
                    cell.clock = pin
    for cell in cells.values():
        if cell.kind == "comb" and cell.outputs and all(f is None for f in cell.outputs.values()):
            cell.kind = "macro"
        if cell.kind == "comb" and not cell.inputs and cell.outputs:
            cell.kind = "tie"
    return cells


# LIBERTY FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()])")


def compile_function(text, pins):
    tokens = TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(~%s)" % primary()
        if token == "(":
            value = expression()
            take()
        elif token == "1":
            value = "mask"
        elif token == "0":
            value = "0"
        else:
            value = "v[%d]" % pins.index(token)
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, xor_term())
        return value

    body = expression()
    return eval("lambda v, mask: (%s) & mask" % body)


def symmetry_classes(function, count):
    """Input pins that can trade places without changing the function, found from the truth table."""
    if count > 10:
        return [[index] for index in range(count)]
    rows = 1 << count
    mask = (1 << rows) - 1
    columns = []
    for index in range(count):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns.append(column)
    reference = function(columns, mask)
    classes = []
    for index in range(count):
        for members in classes:
            swapped = list(columns)
            swapped[index], swapped[members[0]] = swapped[members[0]], swapped[index]
            if function(swapped, mask) == reference:
                members.append(index)
                break
        else:
            classes.append([index])
    return classes


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.functions = {}
        self.classes = {}
        self.family = {}
        for name, cell in cells.items():
            if cell.kind != "comb":
                continue
            for pin, text in cell.outputs.items():
                if text is None:
                    continue
                function = compile_function(text, cell.inputs)
                self.functions[(name, pin)] = function
                self.classes[(name, pin)] = symmetry_classes(function, len(cell.inputs))
                self.family[(name, pin)] = (tuple(cell.inputs), text)

    def is_buffer(self, master, pin):
        cell = self.cells[master]
        text = cell.outputs.get(pin)
        return cell.kind == "comb" and len(cell.inputs) == 1 and text is not None and text.strip() == cell.inputs[0]

    def is_inverter(self, master, pin):
        cell = self.cells[master]
        text = (cell.outputs.get(pin) or "").replace(" ", "")
        return cell.kind == "comb" and len(cell.inputs) == 1 and text in ("!%s" % cell.inputs[0], "%s'" % cell.inputs[0])


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.read(path)
        for name, (master, pins) in self.instances.items():
            cell = library.cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell.is_output(pin.split("[")[0]):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(net, []).append((None, net))

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = VERILOG_TOKEN.findall(text)
        widths = {}
        position = 0
        count = len(tokens)

        # Escaped names are kept as the database keeps them, with their brackets escaped.
        def name_of(token):
            if token.startswith("\\"):
                return token[1:].replace("[", "\\[").replace("]", "\\]")
            return token

        def read_range(position):
            if tokens[position] != "[":
                return None, position
            msb = int(tokens[position + 1])
            lsb = int(tokens[position + 3])
            return (msb, lsb), position + 5

        def expand(name):
            if name in widths and widths[name] is not None:
                msb, lsb = widths[name]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
            return [name]

        def read_expression(position):
            token = tokens[position]
            if token == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    part, position = read_expression(position)
                    bits.extend(part)
                    if tokens[position] == ",":
                        position += 1
                return bits, position + 1
            if "'" in token:
                value = token.split("'")[1][1:]
                base = token.split("'")[1][0].lower()
                size = int(token.split("'")[0])
                number = int(value.replace("_", ""), 2 if base == "b" else 16 if base == "h" else 10)
                return ["1'b%d" % (number >> bit & 1) for bit in range(size - 1, -1, -1)], position + 1
            name = name_of(token)
            position += 1
            if position < count and tokens[position] == "[":
                bit = tokens[position + 1]
                if tokens[position + 2] == "]":
                    return ["%s[%s]" % (name, bit)], position + 3
                msb, lsb = int(bit), int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, b) for b in range(msb, lsb + step, step)], position + 5
            return expand(name), position

        while position < count:
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                position += 1
                bus, position = read_range(position)
                while True:
                    name = name_of(tokens[position])
                    widths[name] = bus
                    if token in ("input", "output"):
                        for bit in expand(name):
                            self.ports[bit] = token
                    position += 1
                    if tokens[position] == ";":
                        position += 1
                        break
                    position += 1
                continue
            if token == "assign":
                left, position = read_expression(position + 1)
                right, position = read_expression(position + 1)
                for a, b in zip(left, right):
                    self.instances["assign:%s" % a] = ("assign", {"A": b, "Y": a})
                position += 1
                continue
            master = token
            name = name_of(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise SystemExit("eco_patch: cannot read %s near %s %s" % (path, master, name))
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                bits, position = read_expression(position)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            position += 2
            self.instances[name] = (master, pins)

    def registers(self):
        return sorted(name for name, (master, _) in self.instances.items()
                      if master in self.library.cells and self.library.cells[master].kind == "flop")


# STRUCTURAL HASH
# Every net gets a number by its cone: equal numbers mean equal structure on the same leaves.
# Leaves are register outputs, macro outputs, input ports and constants, by name. Buffers and
# pairs of inverters are looked through, and inputs that may trade places are sorted.


class Hasher:
    def __init__(self, library):
        self.library = library
        self.table = {}
        self.nodes = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.nodes)
            self.table[key] = number
            self.nodes.append(key)
        return number

    def netlist_hashes(self, netlist):
        hashes = {}
        library = self.library
        for net in list(netlist.drivers) + list(netlist.ports):
            if net in hashes:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in hashes:
                    stack.pop()
                    continue
                key, pending = self.node(netlist, current, hashes)
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                hashes[current] = key
        return hashes

    def node(self, netlist, net, hashes):
        library = self.library
        if net.startswith("1'b"):
            return self.intern(("const", int(net[3]))), []
        driver = netlist.drivers.get(net)
        if driver is None:
            if netlist.ports.get(net) == "input":
                return self.intern(("port", net)), []
            return self.intern(("undriven", net)), []
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = library.cells[master]
        if cell.kind == "tie":
            text = cell.outputs[pin].strip()
            return self.intern(("const", 1 if text == "1" else 0)), []
        if cell.kind in ("flop", "gate", "macro"):
            return self.intern(("leaf", name, pin)), []
        inputs = [pins.get(p) for p in cell.inputs]
        pending = [n for n in inputs if n is not None and n not in hashes]
        if pending:
            return None, pending
        children = [hashes[n] if n is not None else self.intern(("open",)) for n in inputs]
        if library.is_buffer(master, pin):
            return children[0], []
        if library.is_inverter(master, pin):
            child = self.nodes[children[0]]
            if child[0] == "inv":
                return child[1], []
            return self.intern(("inv", children[0])), []
        classes = library.classes[(master, pin)]
        ordered = tuple(tuple(sorted(children[i] for i in members)) for members in classes)
        return self.intern(("gate", library.family[(master, pin)], ordered)), []


def virtual_gate(hasher, text, pins, children):
    function = compile_function(text, list(pins))
    classes = symmetry_classes(function, len(pins))
    return hasher.intern(("gate", (tuple(pins), text), tuple(tuple(sorted(children[i] for i in members)) for members in classes)))


# ENDPOINTS
# Register data pins, clock gate enables, macro inputs and output ports, keyed so that the same
# endpoint has the same key in both netlists. A register's clock is keyed too, by the enables of the
# gates between it and its clock port.


def clock_of(netlist, hashes, hasher, net):
    """The root of a register's clock and the number of its enable, the AND of the gates above it."""
    library = netlist.library
    enable = None
    inverted = 0
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            root = ("port", net, inverted)
            break
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = library.cells[master]
        if cell.kind == "gate":
            terms = [hashes.get(pins.get(p), hasher.intern(("const", 0))) if pins.get(p) else hasher.intern(("const", 0))
                     for p in cell.inputs if p != cell.clock]
            gate_enable = terms[0]
            for term in terms[1:]:
                gate_enable = virtual_gate(hasher, "(A + B)", ("A", "B"), [gate_enable, term])
            if enable is None:
                enable = gate_enable
            else:
                enable = virtual_gate(hasher, "(A * B)", ("A", "B"), [enable, gate_enable])
            net = pins[cell.clock]
        elif cell.kind == "comb" and library.is_buffer(master, pin):
            net = pins[cell.inputs[0]]
        elif cell.kind == "comb" and library.is_inverter(master, pin):
            inverted ^= 1
            net = pins[cell.inputs[0]]
        else:
            root = ("cell", name, pin, inverted)
            break
    if enable is None:
        enable = hasher.intern(("const", 1))
    return root, enable


def clock_gate_of(netlist, net):
    """The clock gate nearest above a clock net, through buffers, or None."""
    library = netlist.library
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = library.cells[master]
        if cell.kind == "gate":
            return name
        if cell.kind == "comb" and (library.is_buffer(master, pin) or library.is_inverter(master, pin)):
            net = pins[cell.inputs[0]]
            continue
        return None


def number_of(hashes, hasher, net):
    if net is None:
        return hasher.intern(("open",))
    return hashes.get(net, hasher.intern(("open",)))


def gated_registers(netlist, gate):
    """The registers under a clock gate, through clock buffers and inverters."""
    library = netlist.library
    found = set()
    stack = [netlist.instances[gate][1]["GCLK"]]
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                continue
            master, pins = netlist.instances[name]
            cell = library.cells[master]
            if cell.kind == "flop" and pin == cell.clock:
                found.add(name)
            elif cell.kind == "comb" and (library.is_buffer(master, "Y") or library.is_inverter(master, "Y")):
                stack.append(pins["Y"])
    return found


def endpoints(netlist, hashes, hasher):
    library = netlist.library
    points = {}
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.cells.get(master)
        if cell is None:
            continue
        if cell.kind == "flop":
            for pin in cell.inputs:
                if pin == cell.clock or pin in ("SE", "SI"):
                    continue
                points[("reg", name, pin)] = number_of(hashes, hasher, pins.get(pin))
            clock_net = pins.get(cell.clock)
            if clock_net:
                root, enable = clock_of(netlist, hashes, hasher, clock_net)
                clocks[name] = root
                points[("enable", name)] = enable
        elif cell.kind == "macro":
            for pin, net in pins.items():
                if not cell.is_output(pin.split("[")[0]) and pin.split("[")[0] != "clk":
                    points[("macro", name, pin)] = number_of(hashes, hasher, net)
    for net, direction in netlist.ports.items():
        if direction == "output":
            points[("port", net)] = number_of(hashes, hasher, net)
    return points, clocks


# FUNCTIONAL COMPARISON
# Endpoints whose cones differ in structure are simulated with the same random leaf values in both
# netlists, 4,096 patterns in each of four rounds. A difference in any pattern proves a change. The
# rest go to the proof below, and what it leaves open counts as changed, so that at worst an
# unchanged cone is copied.

PATTERNS = 4096


class Simulator:
    def __init__(self, hasher, library, seed):
        self.hasher = hasher
        self.library = library
        self.random = random.Random(seed)
        self.functions = {}

    def leaves(self, number, found):
        stack = [number]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            node = self.hasher.nodes[current]
            if node[0] == "inv":
                stack.append(node[1])
            elif node[0] == "gate":
                stack.extend(self.children(node))
            elif node[0] not in ("const",):
                found.add(current)
        return found

    def values(self, numbers, leaf_values, mask):
        memo = dict(leaf_values)
        results = []
        for number in numbers:
            stack = [number]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                node = self.hasher.nodes[current]
                if node[0] == "const":
                    memo[current] = mask if node[1] else 0
                    stack.pop()
                    continue
                if node[0] == "inv":
                    if node[1] not in memo:
                        stack.append(node[1])
                        continue
                    memo[current] = ~memo[node[1]] & mask
                    stack.pop()
                    continue
                children = self.children(node)
                pending = [c for c in children if c not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[current] = self.evaluate(node, [memo[c] for c in children], mask)
                stack.pop()
            results.append(memo[number])
        return results

    def children(self, node):
        return [child for group in node[2] for child in group]

    def evaluate(self, node, values, mask):
        pins, text = node[1]
        key = (pins, text)
        if key not in self.functions:
            function = compile_function(text, list(pins))
            self.functions[key] = (function, symmetry_classes(function, len(pins)))
        function, classes = self.functions[key]
        ordered = [0] * len(pins)
        slots = [index for members in classes for index in members]
        for slot, value in zip(slots, values):
            ordered[slot] = value
        return function(ordered, mask)

    def compare_all(self, pairs, rounds=4):
        """Indices of the pairs that differ under random leaf values."""
        leaves = set()
        for a, b in pairs:
            self.leaves(a, leaves)
            self.leaves(b, leaves)
        leaves = sorted(leaves)
        mask = (1 << PATTERNS) - 1
        differ = set()
        numbers = [n for pair in pairs for n in pair]
        for _ in range(rounds):
            assignment = {leaf: self.random.getrandbits(PATTERNS) for leaf in leaves}
            values = self.values(numbers, assignment, mask)
            for index in range(len(pairs)):
                if values[2 * index] != values[2 * index + 1]:
                    differ.add(index)
        return differ


# PROOF
# The pairs that simulation could not tell apart go to ABC as one miter, an output for each pair
# (the XOR of its two cones). After fraiging, an output that has become constant 0 is proved
# equal. Cones shared by both netlists are written once, since the hash numbers are shared.


def truth_rows(function, count):
    rows = []
    for row in range(1 << count):
        values = [(row >> index) & 1 for index in range(count)]
        if function(values, 1):
            rows.append(row)
    return rows


def prove_equal(hasher, pairs, work, conflicts):
    """Returns the set of indices into pairs whose two cones are proved equal."""
    os.makedirs(work, exist_ok=True)
    functions = {}
    lines = []
    inputs = []
    written = set()
    order = []
    stack = [number for pair in pairs for number in pair]
    while stack:
        current = stack.pop()
        if current in written:
            continue
        node = hasher.nodes[current]
        children = []
        if node[0] == "inv":
            children = [node[1]]
        elif node[0] == "gate":
            children = [child for group in node[2] for child in group]
        pending = [c for c in children if c not in written]
        if pending:
            stack.append(current)
            stack.extend(pending)
            continue
        written.add(current)
        order.append(current)
    for current in order:
        node = hasher.nodes[current]
        name = "n%d" % current
        if node[0] == "const":
            lines.append(".names %s" % name)
            if node[1]:
                lines.append("1")
        elif node[0] == "inv":
            lines.append(".names n%d %s" % (node[1], name))
            lines.append("0 1")
        elif node[0] == "gate":
            pins, text = node[1]
            key = (pins, text)
            if key not in functions:
                function = compile_function(text, list(pins))
                classes = symmetry_classes(function, len(pins))
                slots = [index for members in classes for index in members]
                functions[key] = (slots, truth_rows(function, len(pins)))
            slots, rows = functions[key]
            children = [child for group in node[2] for child in group]
            lines.append(".names %s %s" % (" ".join("n%d" % c for c in children), name))
            for row in rows:
                lines.append("".join(str((row >> slot) & 1) for slot in slots) + " 1")
        else:
            inputs.append(name)
    outputs = []
    for index, (a, b) in enumerate(pairs):
        outputs.append("o%d" % index)
        lines.append(".names n%d n%d o%d" % (a, b, index))
        lines.append("10 1")
        lines.append("01 1")
    miter = os.path.join(work, "miter.blif")
    result = os.path.join(work, "miter_fraig.blif")
    with open(miter, "w") as handle:
        handle.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(inputs), " ".join(outputs)))
        handle.write("\n".join(lines))
        handle.write("\n.end\n")
    script = "read_blif %s; strash; dc2; fraig -C %d; fraig -C %d; write_blif %s" % (
        miter, conflicts, conflicts * 10, result)
    completed = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if completed.returncode != 0 or not os.path.exists(result):
        raise SystemExit("eco_patch: the equivalence run failed:\n%s%s" % (completed.stdout, completed.stderr))
    with open(result) as handle:
        text = handle.read().replace("\\\n", " ")
    constant = set()
    blocks = text.split(".names")
    for block in blocks[1:]:
        head, *rows = block.strip().split("\n")
        names = head.split()
        rows = [r.strip() for r in rows if r.strip() and not r.startswith(".")]
        if len(names) == 1 and names[0].startswith("o") and rows in ([], ["0"]):
            constant.add(int(names[0][1:]))
    return constant


# PATCH
# The patch is written as odb edits. Start nets are found by name, and a net whose cone in the
# start database has the same structure as the wanted one is used as it is.


def tcl_word(text):
    return "{%s}" % text


class Patch:
    def __init__(self, prefix, library, after, hashes_after, layout, hashes_layout):
        self.prefix = prefix
        self.library = library
        self.after = after
        self.hashes_after = hashes_after
        self.layout = layout
        self.lines = []
        self.built = {}
        self.created = {}
        self.reused = set()
        # Start nets by cone, preferring a net driven by logic over one behind a buffer, and that
        # over a port, so that new loads join where the start logic takes its own.
        self.start_nets = {}
        for net, number in sorted(hashes_layout.items()):
            driver = layout.drivers.get(net)
            if driver is None:
                rank = 2
            else:
                master = layout.instances[driver[0]][0]
                cell = library.cells[master]
                if cell.kind == "comb" and library.is_buffer(master, driver[1]):
                    rank = 1
                else:
                    rank = 0
            best = self.start_nets.get(number)
            if best is None or (rank, net) < best:
                self.start_nets[number] = (rank, net)

    def net_word(self, net):
        return "[$block findNet %s]" % tcl_word(net)

    def new_net(self, name):
        self.lines.append("odb::dbNet_create $block %s" % tcl_word(name))
        return name

    def build(self, net):
        """The start or new net that carries the new netlist's net."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.built:
                continue
            found = self.lookup(current)
            if found is not None:
                self.built[current] = found
                self.reused.add(found)
                continue
            driver = self.after.drivers.get(current)
            if driver is None:
                raise SystemExit("eco_patch: %s has no driver in the new netlist and no match in the start" % current)
            name = driver[0]
            master, pins = self.after.instances[name]
            cell = self.library.cells[master]
            if cell.kind not in ("comb", "tie"):
                raise SystemExit("eco_patch: %s is driven by %s, a %s in neither netlist" % (current, name, cell.kind))
            if expanded:
                self.copy_cell(name)
                continue
            stack.append((current, True))
            for pin in cell.inputs:
                child = pins.get(pin)
                if child is not None and child not in self.built:
                    stack.append((child, False))
        return self.built[net]

    def lookup(self, net):
        if net in self.built:
            return self.built[net]
        number = self.hashes_after.get(net)
        if number is not None and number in self.start_nets:
            return self.start_nets[number][1]
        return None

    def copy_cell(self, name):
        master, pins = self.after.instances[name]
        cell = self.library.cells[master]
        instance = self.prefix + name
        if instance in self.created:
            return
        self.created[instance] = master
        for pin, net in sorted(pins.items()):
            if cell.is_output(pin) and net is not None:
                self.built[net] = self.new_net(self.prefix + net)
        self.lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (master, tcl_word(instance)))
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            self.lines.append("[$inst findITerm %s] connect %s" % (pin, self.net_word(self.built[net])))


# FROZEN TABLE
# The sign-off configuration's [frozen] table for the ECO layout. Its placement and clock_tree
# parts count start cells that were removed or moved and cells added to a clock tree, and the
# check fails on an exception that matches no change. Fillers, resized cells and added logic count
# for neither, so the table names the swept gates and any moved start cell, and takes the patch's
# prefix only when the patch put a flop, latch or clock gate in.
CLOCK_TREE_CELLS = re.compile(r"^(SDFH|DFF|DLL|DHL|ICG)")


FROZEN_REASON = ("the functional ECO removes the gates that its new logic left without a load; its own cells "
                 "(prefix %s), the fillers that it moved and its threshold swaps on start paths stand on no start "
                 "cell and in no clock tree")


def write_frozen(report, start_def, prefix, out, reason=FROZEN_REASON, extra=()):
    sections = {}
    current = None
    with open(report) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line in ("ADDED", "REMOVED", "RESIZED", "MOVED", "SWEPT GATES", "ISOLATION BUFFERS", "REROUTED NETS"):
                current = line
                sections[current] = []
            elif line and current is not None:
                sections[current].append(line.split())
    unexpected = [fields[0] for fields in sections.get("ADDED", []) if not fields[0].startswith(prefix)]
    if unexpected:
        raise SystemExit("eco_patch: added cells without the prefix %s: %s" % (prefix, " ".join(unexpected[:10])))
    names = set()
    for fields in sections.get("REMOVED", []):
        if not fields[1].startswith("FILLER"):
            names.add(fields[0])
    for fields in sections.get("MOVED", []):
        names.add(fields[0])
    # Start cells that the patch rewired in place, such as clock cells whose like pins it swapped,
    # are named by the caller, since the report counts no change of theirs.
    names.update(extra)
    names = sorted(names)
    if any(CLOCK_TREE_CELLS.match(fields[1]) for fields in sections.get("ADDED", []) if len(fields) > 1):
        names.insert(0, "%s*" % prefix)
    with open(out, "w") as handle:
        handle.write("# written by scripts/eco_patch.py --frozen from %s\n" % report)
        handle.write("[frozen]\n")
        handle.write("start = %s\n" % json.dumps(start_def))
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write("except = [\n")
        for name in names:
            handle.write("  %s,\n" % json.dumps(name))
        handle.write("]\n")
        handle.write("reason = %s\n" % json.dumps(reason % prefix))


def main():
    if "--frozen" in sys.argv:
        parser = argparse.ArgumentParser()
        parser.add_argument("--frozen", required=True, help="report of the ECO run")
        parser.add_argument("--start-def", required=True)
        parser.add_argument("--prefix", default="eco_")
        parser.add_argument("--reason", default=FROZEN_REASON, help="the table's reason; %s stands for the prefix")
        parser.add_argument("--except", dest="extra", action="append", default=[],
                            help="a start cell that the patch rewired in place (repeatable)")
        parser.add_argument("--out", required=True)
        args = parser.parse_args()
        write_frozen(args.frozen, args.start_def, args.prefix, args.out, args.reason, args.extra)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesis netlist of the start")
    parser.add_argument("--after", required=True, help="synthesis netlist of the fixed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(paths)
    # An assign joins two nets and is read as a buffer.
    alias = cells["assign"] = Cell("assign")
    alias.inputs = ["A"]
    alias.outputs = {"Y": "A"}
    library = Library(cells)
    before = Netlist(args.before, library)
    after = Netlist(args.after, library)
    layout = Netlist(args.layout, library)
    unknown = sorted({master for n in (before, after, layout) for master, _ in n.instances.values()
                      if master not in library.cells and not master.startswith(("FILLER", "TAPCELL"))})
    if unknown:
        raise SystemExit("eco_patch: no Liberty view of %s" % " ".join(unknown))

    hasher = Hasher(library)
    hashes_before = hasher.netlist_hashes(before)
    hashes_after = hasher.netlist_hashes(after)
    hashes_layout = hasher.netlist_hashes(layout)

    points_before, clocks_before = endpoints(before, hashes_before, hasher)
    points_after, clocks_after = endpoints(after, hashes_after, hasher)

    # A register that is gated in one netlist and takes its enable in the data in the other is
    # compared by its next state, the enable's choice of D and the held value.
    constant_one = hasher.intern(("const", 1))
    for name in sorted(set(clocks_before) & set(clocks_after)):
        if (points_before[("enable", name)] == constant_one) == (points_after[("enable", name)] == constant_one):
            continue
        for points in (points_before, points_after):
            held = hasher.intern(("inv", hasher.intern(("leaf", name, "QN"))))
            data = points.pop(("reg", name, "D"))
            enable = points.pop(("enable", name))
            points[("next", name)] = virtual_gate(hasher, "(A * B) + (!A * C)", ("A", "B", "C"), [enable, data, held])

    # CHANGED ENDPOINTS
    simulator = Simulator(hasher, library, args.seed)
    changed = []
    proofs = {"structure": 0, "simulation": 0, "proved": 0, "unproved": 0}
    pairs = []
    for key in sorted(points_after):
        number_after = points_after[key]
        if key not in points_before:
            changed.append((key, "new"))
            continue
        number_before = points_before[key]
        if number_before == number_after:
            proofs["structure"] += 1
            continue
        pairs.append((key, number_before, number_after))
    open_number = hasher.intern(("open",))
    differ = simulator.compare_all([(a, b) for _, a, b in pairs])
    candidates = []
    for index, pair in enumerate(pairs):
        if index in differ:
            proofs["simulation"] += 1
            changed.append((pair[0], "simulation"))
        else:
            candidates.append(pair)
    # A second round with a hundred times the conflicts takes what the first left open.
    for conflicts in (1000, 100000):
        proved = prove_equal(hasher, [(a, b) for _, a, b in candidates], args.work, conflicts)
        proofs["proved"] += len(proved)
        candidates = [pair for index, pair in enumerate(candidates) if index not in proved]
    for key, _, _ in candidates:
        proofs["unproved"] += 1
        changed.append((key, "unproved"))
    changed.sort()
    removed = sorted(key for key in points_before if key not in points_after)

    registers_before = set(before.registers())
    registers_after = set(after.registers())
    new_registers = sorted(registers_after - registers_before)
    gone_registers = sorted(registers_before - registers_after)

    clock_changes = []
    for name in sorted(registers_after & registers_before):
        if clocks_before[name] != clocks_after[name]:
            clock_changes.append(name)
    # New registers would need a clock, a place in a scan chain and a name in the frozen table's
    # exceptions. None of this ECO's patches adds one, so the script stops on them.
    if clock_changes or gone_registers or new_registers:
        raise SystemExit("eco_patch: registers added, removed or moved to other clocks, which the patch does not "
                         "handle: %s" % " ".join(new_registers + clock_changes + gone_registers))

    patch = Patch(args.prefix, library, after, hashes_after, layout, hashes_layout)

    # ENDPOINTS
    redrives = []
    gate_edits = []
    gates = {}
    for key, verdict in changed:
        kind = key[0]
        if kind == "reg":
            _, name, pin = key
            redrives.append((name, pin, patch.build(after.instances[name][1][pin])))
        elif kind == "macro":
            _, name, pin = key
            redrives.append((name, pin, patch.build(after.instances[name][1][pin])))
        elif kind == "port":
            redrives.append(("", key[1], patch.build(key[1])))
        elif kind == "next":
            # A changed register that synthesis gated in one netlist and not in the other would
            # need its enable moved between the gate and the data. No patch of this ECO has one.
            raise SystemExit("eco_patch: %s changed and is gated in only one netlist, which the patch does not "
                             "handle" % key[1])
        elif kind == "enable":
            name = key[1]
            start_gate = clock_gate_of(layout, layout.instances[name][1][library.cells[layout.instances[name][0]].clock])
            new_gate = clock_gate_of(after, after.instances[name][1][library.cells[after.instances[name][0]].clock])
            if start_gate is None or new_gate is None:
                raise SystemExit("eco_patch: the enable of %s changed, and it has no clock gate in both netlists" % name)
            gates.setdefault(start_gate, set()).add((name, new_gate))

    # CLOCK GATES
    # Each start gate keeps its place in the tree and takes the enable of the new netlist's gate
    # of its registers, which must be one gate for all of them. The test enable stays on scan_en.
    for start_gate, members in sorted(gates.items()):
        clocked = gated_registers(layout, start_gate)
        names = {name for name, _ in members}
        new_gates = {gate for _, gate in members}
        if clocked != names or len(new_gates) != 1:
            raise SystemExit("eco_patch: the registers of gate %s take %d new enables, or not all of them change"
                             % (start_gate, len(new_gates)))
        new_gate = new_gates.pop()
        master, pins = after.instances[new_gate]
        enable = patch.build(pins["ENA"])
        test = pins.get("SE")
        if test is not None and hashes_after.get(test) != hasher.intern(("const", 0)):
            raise SystemExit("eco_patch: the new gate of %s uses its test enable, which the patch does not handle"
                             % start_gate)
        gate_edits.append((start_gate, enable))

    # TCL
    with open(args.tcl, "w") as handle:
        handle.write("# written by scripts/eco_patch.py\n")
        handle.write("\n".join(patch.lines))
        handle.write("\n\n")
        for inst, pin, net in redrives:
            handle.write("lappend eco_redrives [list %s %s %s]\n" % (tcl_word(inst), tcl_word(pin), tcl_word(net)))
        for gate, enable in gate_edits:
            handle.write("lappend eco_gates [list %s %s]\n" % (tcl_word(gate), tcl_word(enable)))
        for net in sorted(patch.reused):
            handle.write("lappend eco_reused %s\n" % tcl_word(net))

    summary = {
        "endpoints": len(points_after),
        "changed_count": len(changed),
        "proofs": proofs,
        "changed": [" ".join(key) + " " + verdict for key, verdict in changed],
        "removed_endpoints": [" ".join(key) for key in removed],
        "cells_created": len(patch.created),
        "cells_by_master": dict(sorted(collections.Counter(patch.created.values()).items())),
        "start_nets_reused": len(patch.reused),
        "redrives": len(redrives),
        "gates": [gate for gate, _ in gate_edits],
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print("eco_patch: %d of %d endpoints changed (%s), %d cells to add, %d start nets reused, "
          "%d endpoints and %d clock gates re-driven" % (
              len(changed), len(points_after), ", ".join("%s %d" % item for item in proofs.items()),
              len(patch.created), len(patch.reused), len(redrives), len(gate_edits)))


if __name__ == "__main__":
    main()
