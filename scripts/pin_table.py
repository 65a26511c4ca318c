#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET.*?\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_pins(path):
    units = None
    pins = []
    current = None
    inside = False
    with open(path) as reader:
        for line in reader:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = PIN.match(line)
            if match:
                current = {"name": match.group(1), "use": match.group(2)}
                continue
            if current is None or current["use"] in ("POWER", "GROUND"):
                continue
            match = LAYER.search(line)
            if match and "layer" not in current:
                current["layer"] = match.group(1)
                current["box"] = [int(value) for value in match.groups()[1:]]
            match = PLACED.search(line)
            if match:
                current["x"], current["y"] = int(match.group(1)), int(match.group(2))
                current["orient"] = match.group(3)
                pins.append(current)
                current = None
    if units is None or not pins:
        sys.exit(f"pin_table: no units or no signal pins in {path}")
    return units, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", required=True, help="name of the layout for the table's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, pins = read_pins(args.def_path)
    with open(args.out, "w") as writer:
        writer.write(f"# written by scripts/pin_table.py from {args.source}\n")
        writer.write("# pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for pin in sorted(pins, key=lambda item: item["name"]):
            if pin["orient"] != "N":
                sys.exit(f"pin_table: {pin['name']} has orientation {pin['orient']}")
            x0, y0, x1, y1 = pin["box"]
            writer.write("\t".join([
                pin["name"], pin["layer"],
                f"{(pin['x'] + (x0 + x1) / 2) / units:.3f}", f"{(pin['y'] + (y0 + y1) / 2) / units:.3f}",
                f"{(x1 - x0) / units:.3f}", f"{(y1 - y0) / units:.3f}",
            ]) + "\n")
    print(f"pin_table: {len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()
