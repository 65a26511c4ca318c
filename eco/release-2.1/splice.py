#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def sections(path):
    """The DEF as lines, with the NETS section taken out as {name: entry text}."""
    head, tail, nets, order = [], [], {}, []
    where = head
    name = None
    with open(path) as handle:
        for line in handle:
            if where is head and line.startswith("NETS "):
                head.append(line)
                where = nets
                continue
            if where is nets:
                if line.startswith("END NETS"):
                    where = tail
                    tail.append(line)
                    continue
                match = NET_START.match(line)
                if match:
                    name = match.group(1)
                    order.append(name)
                    nets[name] = line
                elif name is None:
                    sys.exit(f"splice: {path}: text before the first net: {line.strip()}")
                else:
                    nets[name] += line
                continue
            where.append(line)
    if where is not tail:
        sys.exit(f"splice: {path}: no complete NETS section")
    return head, nets, order, tail


def split_entry(text):
    """Connections and wiring of a net entry; the wiring starts at its first + ROUTED."""
    index = text.find("+ ROUTED")
    if index < 0:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:index].rstrip(), text[index:].rstrip().rstrip(";").rstrip()


def wiring_layers(wirings):
    """Layers with wires or patches, and the vias, that the wiring uses."""
    layers, vias = set(), set()
    for wiring in wirings:
        for element in re.split(r"\b(?:ROUTED|NEW)\s+", wiring)[1:]:
            tokens = element.split()
            points = element.count("(") - element.count("RECT")
            if points >= 2 or "RECT" in tokens:
                layers.add(tokens[0])
            if tokens[-1] not in (")",) and re.match(r"^[A-Za-z]\w*$", tokens[-1]) and tokens[-1] != tokens[0]:
                vias.add(tokens[-1])
    return sorted(layers), sorted(vias)


def blocks(head):
    """The head's lines with the COMPONENTS and SPECIALNETS sections taken out."""
    rest, components, specials = [], [], []
    where = rest
    for line in head:
        if line.startswith("COMPONENTS "):
            where = components
            continue
        if line.startswith("SPECIALNETS "):
            where = specials
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END SPECIALNETS"):
            where = rest
            continue
        if line.startswith("NETS "):
            continue
        where.append(line)
    return rest, components, specials


def compare_cells(start_head, patched_head, prefix):
    """Placed cells of the prefix may be added over removed fillers; nothing else may change."""
    failures = []
    start_rest, start_components, start_specials = blocks(start_head)
    patched_rest, patched_components, patched_specials = blocks(patched_head)
    if start_rest != patched_rest:
        failures.append("the patched DEF differs from the start outside its cells and nets")

    def cells(lines):
        result, name = {}, None
        for line in lines:
            match = re.match(r"^    - (\S+) (\S+)", line)
            if match:
                name = match.group(1)
                result[name] = [match.group(2), line]
            elif name:
                result[name][1] += line
        return result

    before, after = cells(start_components), cells(patched_components)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    for name in added:
        if not name.startswith(prefix):
            failures.append(f"cell {name} was added without the prefix {prefix}")
    for name in removed:
        if not before[name][0].startswith("FILLER"):
            failures.append(f"cell {name} ({before[name][0]}) was removed and is not a filler")
    for name in set(before) & set(after):
        if before[name] != after[name]:
            failures.append(f"cell {name} changed its master or place")

    touched = set(added) | set(removed)

    def without_touched(lines):
        text = "".join(lines)
        text = re.sub(r"\( (\S+) (\S+) \)", lambda match: "" if match.group(1) in touched else match.group(0), text)
        return " ".join(text.split())

    if without_touched(start_specials) != without_touched(patched_specials):
        failures.append("the supply nets differ beyond the connections of added and removed cells")
    return failures, added, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--patched", required=True, help="DEF written after the netlist change")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="the ECO nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--branches", help="branch nets of the scratch session: BRANCH NET LOAD PIN a line")
    parser.add_argument("--placed", metavar="PREFIX",
                        help="cells of this prefix may be added, over fillers that are removed")
    arguments = parser.parse_args()

    eco_nets = set(open(arguments.nets).read().split())
    branches = {}
    if arguments.branches:
        for line in open(arguments.branches):
            if line.strip():
                branch, net = line.split()[:2]
                branches[branch] = net
    start_head, start_nets, _, start_tail = sections(arguments.start)
    patched_head, patched_nets, patched_order, patched_tail = sections(arguments.patched)
    _, scratch_nets, _, _ = sections(arguments.scratch)
    failures = []

    # SCRATCH WIRING
    # Only ECO nets may come out of the scratch session with regular wiring. Any other net there has
    # been routed again, and its wiring would no longer be the start's.
    # A net that kept its wiring gains the wiring of its branches; a via that the old wiring holds
    # already is not put in twice.
    extended = {}
    for name, text in scratch_nets.items():
        wiring = split_entry(text)[1]
        if wiring and name in branches:
            extended.setdefault(branches[name], []).append(wiring)
        elif wiring and name not in eco_nets:
            failures.append(f"net {name} was routed in the scratch session but is not an ECO net")
    for branch, net in branches.items():
        if net not in extended:
            failures.append(f"branch {branch} of {net} has no wiring from the scratch session")
    for name in sorted(eco_nets):
        if name not in patched_nets:
            failures.append(f"ECO net {name} is not in the patched DEF")
        elif name in extended:
            continue
        elif name not in scratch_nets or not split_entry(scratch_nets[name])[1]:
            failures.append(f"ECO net {name} has no wiring from the scratch session")

    # SPLICE
    lines = []
    branch_wiring = {}
    for name in patched_order:
        text = patched_nets[name]
        if name in extended:
            connections = split_entry(text)[0]
            wiring = split_entry(start_nets[name])[1]
            held = set(element.strip() for element in re.split(r"\bNEW\b|\+ ROUTED", wiring))
            added = []
            for branch in extended[name]:
                for element in re.split(r"\bNEW\b|\+ ROUTED", branch):
                    element = element.strip()
                    if element and element not in held:
                        added.append(element)
            branch_wiring[name] = "\n      ".join(f"NEW {element}" for element in added)
            text = f"{connections}\n      {wiring}\n      {branch_wiring[name]} ;\n"
        elif name in eco_nets and name in scratch_nets:
            connections = split_entry(text)[0]
            wiring = split_entry(scratch_nets[name])[1]
            text = f"{connections}\n      {wiring} ;\n"
        lines.append(text)

    # COMPARISON WITH THE START
    # Outside the NETS section only the net count may differ, and inside it only ECO nets.
    def without_count(head):
        return [line for line in head if not line.startswith("NETS ")]

    if arguments.placed:
        cell_failures, added_cells, removed_cells = compare_cells(start_head, patched_head, arguments.placed)
        failures += cell_failures
    elif without_count(patched_head) != without_count(start_head) or patched_tail != start_tail:
        failures.append("the patched DEF differs from the start outside its nets (cells, pins, special nets or fill)")
    spliced = dict(zip(patched_order, lines))
    changed = sorted(name for name in spliced if start_nets.get(name) != spliced[name])
    removed = sorted(set(start_nets) - set(spliced))
    others = [name for name in changed + removed if name not in eco_nets]
    for name in others:
        failures.append(f"net {name} differs from the start and is not an ECO net")

    with open(arguments.report, "w") as report:
        report.write(f"eco_nets {len(eco_nets)}\n")
        report.write(f"nets_changed {len(changed)}\n")
        report.write(f"nets_added {len(set(spliced) - set(start_nets))}\n")
        report.write(f"nets_removed {len(removed)}\n")
        report.write(f"other_nets_changed {len(others)}\n")
        # The masks that change hold the ECO nets' new wiring and what their old wiring leaves.
        # A net with branches keeps its old wiring, so only the branches count for it.
        rebuilt = [name for name in sorted(eco_nets) if name in spliced and name not in extended]
        layers, vias = wiring_layers([split_entry(spliced[name])[1] for name in rebuilt] +
                                     ["+ ROUTED " + branch_wiring[name].replace("NEW ", "", 1) for name in extended])
        old_layers, old_vias = wiring_layers([split_entry(start_nets[name])[1] for name in rebuilt if name in start_nets])
        report.write(f"nets_with_branches {len(extended)}\n")
        report.write(f"wiring_layers {' '.join(sorted(set(layers) | set(old_layers)))}\n")
        report.write(f"vias {' '.join(sorted(set(vias) | set(old_vias)))}\n")
        report.write(f"new_wiring_layers {' '.join(layers)}\n")
        report.write(f"new_vias {' '.join(vias)}\n")
        if arguments.placed:
            report.write(f"cells_added {len(added_cells)}\n")
            report.write(f"fillers_removed {len(removed_cells)}\n")
            for name in added_cells:
                report.write(f"added {name}\n")
            for name in removed_cells:
                report.write(f"removed {name}\n")
        for name in changed:
            report.write(f"changed {name}\n")
        for line in failures:
            report.write(f"failure {line}\n")
    if failures:
        for line in failures:
            print(f"splice: {line}")
        sys.exit(f"splice: stopped, {len(failures)} failures; nothing written")

    with open(arguments.out, "w") as out:
        out.writelines(patched_head)
        out.writelines(lines)
        out.writelines(patched_tail)
    print(f"splice: {len(changed)} nets changed, all ECO nets; no other net's wiring changed")


if __name__ == "__main__":
    main()
