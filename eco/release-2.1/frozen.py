#!/usr/bin/env python3
import argparse
import re
import sys

VIA_CUT = re.compile(r"^VIA(\d)(\d)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--splice", required=True, help="the splice report of the ECO run")
    parser.add_argument("--start", required=True, help="the start DEF as the sign-off configuration names it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = {}
    removed, added = [], []
    for line in open(arguments.splice):
        key, _, value = line.strip().partition(" ")
        if key == "removed":
            removed.append(value)
        elif key == "added":
            added.append(value)
        elif key == "failure":
            sys.exit(f"eco-frozen: the splice report holds a failure: {value}")
        else:
            report[key] = value.split()
    # Pin access puts the lowest cut's bottom enclosure on M1 as well.
    if any(VIA_CUT.match(via) and VIA_CUT.match(via).group(1) == "1" for via in report.get("vias", [])):
        report.setdefault("wiring_layers", []).append("M1")
    layers = set(report.get("wiring_layers", []))
    for via in report.get("vias", []):
        match = VIA_CUT.match(via)
        if not match:
            sys.exit(f"eco-frozen: via {via} names no cut layer")
        layers.add(f"V{match.group(1)}")
        layers.add(f"M{match.group(2)}")
    if not layers:
        sys.exit("eco-frozen: the splice report names no wiring layer")
    order = {name: index for index, name in enumerate(
        ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"])}
    unknown = sorted(layers - set(order))
    if unknown:
        sys.exit(f"eco-frozen: unknown layers {', '.join(unknown)}")

    keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
    if not added and not removed:
        keep.append("base_layers")
    # The frozen layers are those whose wires, vias and fill must be unchanged: every routing and
    # cut layer outside the ECO nets' wiring.
    held = [name for name in order if name not in layers]
    lines = [f"# written by eco/frozen.py from the splice report of the ECO run ({arguments.splice})",
             "[frozen]",
             f'start = "{arguments.start}"',
             "keep = [" + ", ".join(f'"{name}"' for name in keep) + "]",
             "layers = [" + ", ".join(f'"{name}"' for name in held) + "]"]
    changed = ", ".join(sorted(layers, key=lambda name: order[name]))
    if added:
        lines.append(f'reason = "ECO 03 adds {len(added)} cells (prefix eco03_) over fillers, and its nets\' wiring '
                     f'changes only {changed}"')
    else:
        lines.append(f'reason = "ECO 03 is metal-only, and its nets\' wiring changes only {changed}"')
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"eco-frozen: {arguments.out} keeps {', '.join(keep)} and every layer but {changed}")


if __name__ == "__main__":
    main()
