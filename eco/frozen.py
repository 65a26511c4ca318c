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
    layers = set(report.get("wiring_layers", []))
    for via in report.get("vias", []):
        match = VIA_CUT.match(via)
        if not match:
            sys.exit(f"eco-frozen: via {via} names no cut layer")
        layers.add(f"V{match.group(1)}")
    if not layers:
        sys.exit("eco-frozen: the splice report names no wiring layer")
    order = {name: index for index, name in enumerate(
        ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"])}

    keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
    if not added and not removed:
        keep.append("base_layers")
    lines = [f"# written by eco/frozen.py from the splice report of the ECO run ({arguments.splice})",
             "[frozen]",
             f'start = "{arguments.start}"',
             "keep = [" + ", ".join(f'"{name}"' for name in keep) + "]",
             "layers = [" + ", ".join(f'"{name}"' for name in sorted(layers, key=lambda name: order.get(name, 99))) + "]"]
    if removed:
        lines.append("except = [")
        lines += [f'  "{name}",' for name in removed]
        lines.append("]")
        lines.append(f'reason = "the {len(added)} cells of the ECO (prefix eco03_) stand over fillers, which were '
                     'removed; the masks of the ECO nets\' wiring are the layers listed"')
    else:
        lines.append('reason = "a metal-only ECO: the masks of the ECO nets\' wiring are the layers listed"')
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"eco-frozen: {arguments.out} keeps {', '.join(keep)}; layers {', '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
