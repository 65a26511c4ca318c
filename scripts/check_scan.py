#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_sim as sim  # noqa: E402

CHECK = "check-scan"
CHAINS = 8
# Spare cells of the layout carry this prefix. Their flops are plain flops with a tied clock.
SPARE_PREFIX = "spare_"
NAMED = 20  # flops named in failures, at most

# NETLIST READING
ESCAPED = re.compile(r"\\(\S+)")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # Escaped names may hold any character up to the next blank.
    text = ESCAPED.sub(lambda match: "\\" + match.group(1).replace(";", "\x00"), text)
    for statement in text.split(";"):
        yield " ".join(statement.split()).replace("\x00", ";")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(file_name):
    with open(file_name) as handle:
        text = handle.read()
    module = re.search(r"^module\s+unipro_lce\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise sim.CannotRun("no module unipro_lce in %s" % file_name)
    instances = {}
    aliases = {}
    for statement in statements(module.group(1)):
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        if statement.split(" ", 1)[0] in ("input", "output", "wire", "inout", ""):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {name: net_name(net) for name, net in PIN.findall(match.group(3)) if net}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


class Nets:
    """Loads and drivers of every net, with assign aliases joined."""

    def __init__(self, instances, aliases):
        self.root = {}
        for left, right in aliases.items():
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.instances = instances
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.drivers.setdefault(self.find(net), []).append((name, pin))
                else:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def tied(self, net):
        """True for a constant or a net that only a tie cell drives."""
        if re.match(r"^\d*'[bh][01]$", net):
            return True
        drivers = self.drivers.get(self.find(net), [])
        return len(drivers) == 1 and is_tie(self.instances[drivers[0][0]][0])

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.root[left] = right


def is_output(cell, pin):
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# Plain flops that the scan swap turns into scan flops. Flops with an asynchronous reset have no
# scan twin.
def is_plain_flop(cell):
    return cell.startswith("DFFHQN")


def is_tie(cell):
    return cell.startswith(("TIELO", "TIEHI"))


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


# The AND with test_mode that holds a scan output low in the functional modes.
def is_output_gate(name, cell):
    return cell.startswith("AND2") and name.startswith("scan_out_gate")


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


# CHAIN TRACE
def next_steps(nets, net):
    """Scan-path loads of a net: scan inputs, lockup latches, and buffers or inverters ahead of them."""
    steps = []
    for name, pin in nets.loads.get(nets.find(net), []):
        cell, pins = nets.instances[name]
        if is_scan_flop(cell) and pin == "SI":
            steps.append((name, cell, pins.get("QN")))
        elif is_lockup(cell) and pin == "D" and name.startswith("scan_lockup"):
            steps.append((name, cell, pins.get("Q")))
        elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
            steps.append((name, cell, pins.get("Y")))
        elif is_output_gate(name, cell) and pin == "A":
            steps.append((name, cell, pins.get("Y")))
    return steps


def leads_on(nets, net, end, depth=0):
    if nets.find(net) == end:
        return True
    if depth > 8:
        return False
    for name, cell, output in next_steps(nets, net):
        if is_scan_flop(cell) or is_lockup(cell):
            return True
        if output and leads_on(nets, output, end, depth + 1):
            return True
    return False


def trace(nets, chain):
    start = nets.find("scan_in[%d]" % chain)
    end = nets.find("scan_out[%d]" % chain)
    flops = []
    inversions = 0
    lockups = 0
    buffers = 0
    net = start
    seen = set()
    while nets.find(net) != end:
        steps = [step for step in next_steps(nets, net) if step[2] and leads_on(nets, step[2], end)]
        scan = [step for step in steps if is_scan_flop(step[1]) or is_lockup(step[1])]
        if len(scan) > 1:
            raise sim.CannotRun("chain %d forks at net %s" % (chain, net))
        step = scan[0] if scan else (steps[0] if len(steps) == 1 else None)
        if step is None:
            raise sim.CannotRun("chain %d stops at net %s after %d flops" % (chain, net, len(flops)))
        name, cell, output = step
        if name in seen:
            raise sim.CannotRun("chain %d loops at %s" % (chain, name))
        seen.add(name)
        if is_scan_flop(cell):
            flops.append(name)
            inversions += 1
        elif is_lockup(cell):
            lockups += 1
        elif is_inverter(cell):
            inversions += 1
        else:
            buffers += 1
        net = output
    return flops, inversions % 2, lockups, buffers


def run_netlist(args, netlist, out):
    """Traces and shifts every chain of one netlist; returns (passed, failed)."""
    os.makedirs(out, exist_ok=True)
    if not os.path.exists(netlist):
        raise sim.CannotRun("no netlist at %s" % netlist)
    instances, aliases = read_netlist(netlist)
    nets = Nets(instances, aliases)
    scan_flops = sorted(name for name, (cell, _) in instances.items() if is_scan_flop(cell))
    shapes = []
    chained = set()
    print("chain  flops  inverting  lockups  buffers")
    for chain in range(CHAINS):
        flops, invert, lockups, buffers = trace(nets, chain)
        shapes.append((len(flops), invert))
        chained.update(flops)
        print("%5d  %5d  %9d  %7d  %7d" % (chain, len(flops), invert, lockups, buffers))
    print("scan flops in the netlist %d, on chains %d" % (len(scan_flops), len(chained)))
    faults = flop_faults(nets, scan_flops, chained)

    listing = sim.file_list(out, "files.f", [netlist] + sim.threshold_copies(netlist, out) + sim.sram_files()
                            + ["tests/scan/tb_scan.sv"], libraries=sim.cell_model_files())
    plusargs = ["+bits=%d" % args.bits]
    for chain, (flops, invert) in enumerate(shapes):
        plusargs += ["+length%d=%d" % (chain, flops), "+invert%d=%d" % (chain, invert)]
    log = os.path.join(out, "sim.log")
    code, text = sim.four_state(out, "tb_scan", listing, plusargs, log, args.timeout, no_specify=True)
    for line in text.splitlines():
        if line.startswith(("PASS", "FAIL", "chain")):
            print(line)
    counts = sim.summary(text, "SCAN")
    if counts is None:
        raise sim.CannotRun("the simulation ended without a verdict (exit %d), see %s" % (code, log))
    passed, failed = counts
    for fault in faults[:NAMED]:
        print("FAIL %s" % fault)
    if len(faults) > NAMED:
        print("FAIL and %d more flops of the kinds above" % (len(faults) - NAMED))
    failed += len(faults)
    return passed, failed + (1 if code != 0 else 0)


# FLOPS OFF THE CHAINS
# Every scan flop must be on a chain. A flop off the chains passes only as a spare: a plain flop
# with the spare prefix and its clock pin tied, which neither the stitching nor the clock trees see.
def flop_faults(nets, scan_flops, chained):
    faults = ["scan flop %s is on no chain" % name for name in scan_flops if name not in chained]
    spares = 0
    for name, (cell, pins) in sorted(nets.instances.items()):
        spare = name.startswith(SPARE_PREFIX)
        if is_plain_flop(cell):
            if not spare:
                faults.append("flop %s (%s) is no scan flop and no spare" % (name, cell))
            elif not nets.tied(pins.get("CLK", "")):
                faults.append("spare flop %s has a clock" % name)
            else:
                spares += 1
        elif spare and (is_scan_flop(cell) or is_lockup(cell)):
            faults.append("spare %s is a %s, not a plain flop" % (name, cell))
    print("spare flops with a tied clock %d" % spares)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist with the stitched chains")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--bits", type=int, default=256, help="bits compared per chain")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = sim.path(args.out)

    passed = 0
    failed = 0
    for index, name in enumerate(args.netlist):
        print("netlist %s" % name)
        try:
            counts = run_netlist(args, sim.path(name), os.path.join(out, "netlist%d" % index))
        except sim.CannotRun as error:
            print("FAIL %s: cannot run: %s" % (name, error))
            counts = (0, 1)
        print("%s (%s): %d passed, %d failed" % (CHECK, os.path.basename(name), counts[0], counts[1]))
        passed += counts[0]
        failed += counts[1]
    sys.exit(sim.closing(CHECK, passed, failed))


if __name__ == "__main__":
    main()
