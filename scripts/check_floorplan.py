#!/usr/bin/env python3
"""Holds a layout DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

DEF_UNITS = 1000
SIDE_TOLERANCE = 0.05   # um, for macros held flush with an edge and pins on an edge
SPARE_PREFIX = "spare_"  # spare cells of the layout, whose flops are plain flops with a tied clock
NAMED = 20  # flops named in failures, at most


# SETTINGS AND LEF

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    pin_edges = {}
    supply_pins = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        in_pin = None
        supply = None
        layer = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_edges[macro] = []
                supply_pins[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                in_pin = words[1]
                supply = None
            elif macro and words[0] == "OBS":
                in_pin = None
                supply = None
            elif macro and in_pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                supply = in_pin
                in_pin = None
            elif macro and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif macro and supply and words[0] == "RECT":
                supply_pins[macro].append((supply, layer, tuple(float(value) for value in words[1:5])))
            elif macro and in_pin and words[0] == "RECT":
                pin_edges[macro].append(float(words[1]))
                in_pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pin_edges, supply_pins


# DEF

def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / DEF_UNITS for value in die.groups())

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / DEF_UNITS, int(place.group(3)) / DEF_UNITS, place.group(4))
        components[name] = (master, location)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s*LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            pins[name] = (int(place.group(2)) / DEF_UNITS, int(place.group(3)) / DEF_UNITS,
                          layer.group(1) if layer else None)
        else:
            pins[name] = None
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            routed_layers.add(layer)
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    # Only the cut layer of each via is kept: a via is counted where its origin lies.
    via_cuts = {}
    via_section = re.search(r"^VIAS\b.*?^END VIAS", text, re.S | re.M)
    for statement in (via_section.group(0).split(";") if via_section else []):
        name = re.match(r"\s*-\s*(\S+)", statement)
        cut = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)", statement) or re.search(r"\+\s*RECT\s+(V\d+)", statement)
        if name and cut:
            via_cuts[name.group(1)] = cut.group(1)

    shapes = []
    vias = []
    for statement in statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        for part in re.split(r"\+\s*ROUTED|\+\s*FIXED|\bNEW\b", statement)[1:]:
            words = part.split()
            if len(words) < 2:
                continue
            via = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*$", part)
            if via and via.group(3) in via_cuts:
                vias.append((net, via_cuts[via.group(3)], int(via.group(1)) / DEF_UNITS, int(via.group(2)) / DEF_UNITS))
                continue
            layer = words[0]
            try:
                width = int(words[1]) / DEF_UNITS
            except ValueError:
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                last_x, last_y = points[-1] if points else (0.0, 0.0)
                points.append((last_x if x == "*" else int(x) / DEF_UNITS,
                               last_y if y == "*" else int(y) / DEF_UNITS))
            # Special wires end at their points; only their width spreads across the path.
            half = width / 2
            for start, end in zip(points, points[1:]):
                if start[1] == end[1]:
                    shapes.append((layer, min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half))
                else:
                    shapes.append((layer, start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1])))
            if len(points) == 1:
                shapes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
    design["shapes"] = shapes
    design["vias"] = vias
    return design


def place_rect(rect, component, sizes):
    """Moves a rectangle of a master into the layout, for the orientations the macros use."""
    master, (x, y, orient) = component
    width, height = sizes[master]
    x0, y0, x1, y1 = rect
    if orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient != "N":
        return None
    return (x + x0, y + y0, x + x1, y + y1)


def box_of(component, sizes):
    master, location = component
    width, height = sizes.get(master, (0.0, 0.0))
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# SCAN CHAINS

def trace_chains(design, count):
    """Follows each chain from scan_in[i] through buffers, lockups and flops to scan_out[i], the last
    step through the AND with test_mode that holds the output low in the functional modes."""
    loads = {}
    driven_by = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            driven_by.setdefault((inst, pin), net)
            loads.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            output_net[(inst, pin)] = net
    lengths = []
    chained = set()
    for chain in range(count):
        net = None
        for name, connections in design["nets"].items():
            if ("PIN", "scan_in[%d]" % chain) in connections:
                net = name
        flops = 0
        seen = set()
        ended = False
        while net and net not in seen:
            seen.add(net)
            found = None
            frontier = [net]
            visited = set(frontier)
            while frontier and not found:
                following = []
                for current in frontier:
                    connections = design["nets"].get(current, [])
                    if ("PIN", "scan_out[%d]" % chain) in connections:
                        found = "end"
                        break
                    for inst, pin in connections:
                        master = design["components"].get(inst, ("", None))[0]
                        if master.startswith("SDFH") and pin == "SI":
                            found = ("flop", output_net.get((inst, "QN")), inst)
                        elif master.startswith("DLL") and pin == "D":
                            found = ("lockup", output_net.get((inst, "Q")))
                        elif pin == "A" and (re.match(r"(BUF|HB|INV)", master) or
                                             (master.startswith("AND2") and inst.startswith("scan_out_gate"))):
                            after = output_net.get((inst, "Y"))
                            if after and after not in visited:
                                visited.add(after)
                                following.append(after)
                        if found:
                            break
                    if found:
                        break
                frontier = following
            if found == "end":
                ended = True
                break
            if not found:
                break
            if found[0] == "flop":
                flops += 1
                chained.add(found[2])
            net = found[1]
        lengths.append((flops, ended))
    return lengths, chained


def tied(design, net):
    """True for a net that only a tie cell drives."""
    components = design["components"]
    ties = [inst for inst, pin in design["nets"].get(net, [])
            if components.get(inst, ("", None))[0].startswith(("TIELO", "TIEHI"))]
    return len(ties) == 1


# CHECKS

def check(design, settings, sizes, pin_edges, supply_pins, floorplan, failures, notes):
    x0, y0, width, height = design["die"]
    keepout = settings["keepout_size"]
    components = design["components"]

    # OUTLINE
    aspect = width / height
    if abs(aspect - settings["aspect"]) > 0.02 * settings["aspect"]:
        failures.append("outline %.3f x %.3f um has aspect %.3f, not %.2f wide" % (width, height, aspect, settings["aspect"]))

    # UTILIZATION
    start = floorplan or design
    macro_area = 0.0
    cell_area = 0.0
    for master, location in start["components"].values():
        if master not in sizes:
            failures.append("no LEF size for %s" % master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    die_width, die_height = start["die"][2], start["die"][3]
    formula = (cell_area + macro_area) / settings["utilization"] + settings["keepout_area"]
    actual = die_width * die_height
    utilization = (cell_area + macro_area) / (actual - settings["keepout_area"])
    notes.append("starting utilization %.1f%% (cells %.1f um2, macros %.1f um2, die %.1f um2, formula %.1f um2)"
                 % (100 * utilization, cell_area, macro_area, actual, formula))
    if abs(actual - formula) > 0.01 * formula:
        failures.append("die area %.1f um2 differs from the formula's %.1f um2" % (actual, formula))

    # KEEP-OUT
    region = (0.0, 0.0, keepout, keepout)
    for name, component in components.items():
        if component[1] and overlaps(box_of(component, sizes), region):
            failures.append("cell %s lies in the keep-out" % name)
    for layer, *box in design["shapes"]:
        if overlaps(box, region):
            failures.append("supply shape on %s at (%.2f %.2f) lies in the keep-out" % (layer, box[0], box[1]))
            break
    for layer, *box in design["shapes"]:
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            failures.append("supply shape on %s at (%.2f %.2f) leaves the die" % (layer, box[0], box[1]))
            break

    # MACROS
    macros = {name: component for name, component in components.items() if component[0].startswith("fakeram")}
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    if len(macros) != 9:
        failures.append("%d macros, not 9" % len(macros))
    for name, (master, location) in macros.items():
        box = boxes[name]
        orient = location[2]
        pins_west = all(abs(x) < 0.1 for x in pin_edges.get(master, [])) and pin_edges.get(master)
        if not pins_west:
            failures.append("%s has signal pins off its west edge" % master)
        if "_dn" in name:
            wanted, flush = "N", abs(box[3] - height) <= SIDE_TOLERANCE
        elif "_up" in name:
            wanted, flush = "FS", abs(box[1]) <= SIDE_TOLERANCE
        else:
            wanted = "N"
            flush = abs(box[1]) <= SIDE_TOLERANCE and width - box[2] <= settings["site_width"] + SIDE_TOLERANCE
        if orient != wanted:
            failures.append("macro %s is %s, not %s" % (name, orient, wanted))
        if not flush:
            failures.append("macro %s is not flush with its edge" % name)
        channel = (box[0] - settings["macro_channel"], box[1], box[0], box[3])
        if channel[0] < 0:
            failures.append("macro %s has no %.0f um channel on its pin edge" % (name, settings["macro_channel"]))
        for other, other_box in boxes.items():
            if other != name and overlaps(other_box, channel):
                failures.append("macro %s lies in the pin channel of %s" % (other, name))
            if other < name and overlaps(other_box, box):
                failures.append("macros %s and %s overlap" % (name, other))

    # MACRO SUPPLY PINS
    # Each supply pin of a memory runs across its full width, and must be joined to the grid by vias
    # from the straps above at several places along it.
    wanted = int(settings["macro_pin_vias"])
    vias_by_row = {}
    for net, cut, x, y in design["vias"]:
        vias_by_row.setdefault(round(y, 3), []).append((net, cut, x))
    fewest_overall = None
    for name in sorted(macros):
        master = macros[name][0]
        if not supply_pins.get(master):
            failures.append("%s has no supply pins in its LEF" % master)
            continue
        counts = []
        for net, layer, rect in supply_pins[master]:
            box = place_rect(rect, macros[name], sizes)
            if box is None:
                failures.append("macro %s has an orientation the check does not read" % name)
                break
            cut_layer = "V%d" % int(layer[1:])
            count = 0
            for row, row_vias in vias_by_row.items():
                if box[1] <= row <= box[3]:
                    count += sum(1 for via_net, cut, x in row_vias
                                 if via_net == net and cut == cut_layer and box[0] <= x <= box[2])
            counts.append(count)
        if not counts:
            continue
        short = sum(1 for count in counts if count < wanted)
        if short:
            failures.append("macro %s: %d of its %d supply pins have fewer than %d vias to the grid (fewest %d)"
                            % (name, short, len(counts), wanted, min(counts)))
        fewest_overall = min(counts) if fewest_overall is None else min(fewest_overall, min(counts))
    if fewest_overall is not None:
        notes.append("macro supply pins have at least %d vias each" % fewest_overall)

    # PINS
    trace_top = max((box[3] for name, box in boxes.items() if "u_trace" in name), default=0.0)
    dn_east = max((box[2] for name, box in boxes.items() if "_dn" in name), default=0.0)
    up_west = min((box[0] - settings["macro_channel"] for name, box in boxes.items() if "_up" in name), default=width)
    sides = [
        (r"phy_", "west", lambda x, y: y >= keepout),
        (r"(trace_|trig_)", "east", lambda x, y: y >= trace_top),
        (r"ring_(in|out)_", "north", lambda x, y: x >= dn_east),
        (r"(core_clk|ls_clk|wclk_|ring_clk|rst_n|ring_rst_n|scan_|test_mode)", "south",
         lambda x, y: keepout <= x <= up_west),
    ]
    for name, place in design["pins"].items():
        if place is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y, layer = place
        if x <= SIDE_TOLERANCE:
            side = "west"
        elif x >= width - SIDE_TOLERANCE:
            side = "east"
        elif y <= SIDE_TOLERANCE:
            side = "south"
        elif y >= height - SIDE_TOLERANCE:
            side = "north"
        else:
            side = "inside"
        for pattern, wanted, within in sides:
            if re.match(pattern, name):
                if side != wanted or not within(x, y):
                    failures.append("pin %s at (%.2f %.2f) on the %s side, wanted %s" % (name, x, y, side, wanted))
                break
        else:
            failures.append("pin %s has no side" % name)
        if layer and int(layer[1:]) > 7:
            failures.append("pin %s on %s, above M7" % (name, layer))

    # ROUTING LAYERS
    low, high = [int(layer[1:]) for layer in re.findall(r"M\d+", " ".join(
        settings["signal_layers"] if isinstance(settings["signal_layers"], list) else [settings["signal_layers"]]))]
    if low < 1 or high > 7:
        failures.append("signal layers %s reach beyond M1-M7" % settings["signal_layers"])
    for layer in design["routed_layers"]:
        if int(layer[1:]) > 7:
            failures.append("a signal net is routed on %s" % layer)

    # SCAN CHAINS
    count = int(settings["scan_chains"])
    chains, chained = trace_chains(design, count)
    lengths = [flops for flops, ended in chains]
    for index, (flops, ended) in enumerate(chains):
        if not ended:
            failures.append("chain %d does not reach scan_out[%d]" % (index, index))
    scan_flops = sorted(name for name, (master, location) in components.items() if master.startswith("SDFH"))
    notes.append("scan chains %s, %d of %d scan flops" % (" ".join(str(length) for length in lengths), sum(lengths), len(scan_flops)))
    if lengths and max(lengths) and (max(lengths) - min(lengths)) > settings["scan_balance"] * max(lengths):
        failures.append("chains %s differ by more than %.0f%%" % (lengths, 100 * settings["scan_balance"]))
    if sum(lengths) != len(scan_flops):
        failures.append("%d scan flops, but the chains hold %d" % (len(scan_flops), sum(lengths)))

    # FLOPS OFF THE CHAINS
    # A flop off the chains passes only as a spare: a plain flop with the spare prefix and its clock
    # pin tied, which neither the stitching nor the clock trees see.
    clock_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "CLK":
                clock_net[inst] = net
    faults = ["scan flop %s is on no chain" % name for name in scan_flops if name not in chained]
    spares = 0
    spare_cells = 0
    for name, (master, location) in sorted(components.items()):
        spare = name.startswith(SPARE_PREFIX)
        spare_cells += spare
        if master.startswith("DFFHQN"):
            if not spare:
                faults.append("flop %s (%s) is no scan flop and no spare" % (name, master))
            elif not tied(design, clock_net.get(name)):
                faults.append("spare flop %s has a clock" % name)
            else:
                spares += 1
        elif spare and master.startswith(("SDFH", "DLL")):
            faults.append("spare %s is a %s, not a plain flop" % (name, master))
    notes.append("spare cells %d, of which plain flops with a tied clock %d" % (spare_cells, spares))
    failures.extend(faults[:NAMED])
    if len(faults) > NAMED:
        failures.append("and %d more flops of the kinds above" % (len(faults) - NAMED))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="layout to check")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--floorplan-def", help="floorplan DEF for the starting utilization; "
                        "default floorplan.def beside the layout")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, pin_edges, supply_pins = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_path)
    floorplan_path = arguments.floorplan_def or os.path.join(os.path.dirname(arguments.def_path), "floorplan.def")
    floorplan = read_def(floorplan_path) if os.path.exists(floorplan_path) else None
    if floorplan is None:
        print("check_floorplan: no floorplan DEF, the starting utilization is taken from the layout")

    failures = []
    notes = []
    check(design, settings, sizes, pin_edges, supply_pins, floorplan, failures, notes)
    for note in notes:
        print("check_floorplan: %s" % note)
    for failure in failures:
        print("check_floorplan: FAIL %s" % failure)
    print("check_floorplan: %s, %d failures" % ("PASS" if not failures else "FAIL", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
