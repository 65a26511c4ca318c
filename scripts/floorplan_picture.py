#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402

# COLOURS BY UNIT
UNIT_COLOURS = [
    ("lane front ends (4)", "front ends", 0x1f77b4),
    ("deskew (2)", "deskew", 0x17becf),
    ("elastic buffers (2)", "elastic buffers", 0x9edae5),
    ("clock switches, test muxes, reset synchronizers", "clock switches", 0x8c564b),
    ("line state", "line state", 0xbcbd22),
    ("data-link decoders (2)", "decoders", 0xd62728),
    ("reassembly (2)", "reassembly", 0xff7f0e),
    ("trigger", "trigger", 0xe377c2),
    ("formatter", "formatter", 0x2ca02c),
    (cell_classes.DESCRIPTOR_CLASS, "descriptor queues", 0x98df8a),
    ("ring node and registers", "ring node, registers", 0x9467bd),
    ("SRAM read registers (9)", "SRAM read registers", 0xc5b0d5),
    (cell_classes.UNATTRIBUTED, "not traced", 0xc7c7c7),
]
INK = 0x202020
KEEPOUT = 0x606060
PIN = 0x000000

# Port groups by name, with the label drawn beside them
PIN_GROUPS = [
    (re.compile(r"^phy_dn_"), "PHY dn"),
    (re.compile(r"^phy_up_"), "PHY up"),
    (re.compile(r"^(trace_|trig_)"), "trace, trigger"),
    (re.compile(r"^ring_(in|out)_"), "ring"),
    (re.compile(r"^(core_clk|ls_clk|wclk_|ring_clk|rst_n|ring_rst_n|scan_|test_mode)"), "clocks, resets, scan"),
]


class BadInput(Exception):
    pass


def read_sizes(lef_dir):
    sizes = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as reader:
            for line in reader:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path):
    """Die, placed components, signal pins and the keep-out of a DEF, all in microns."""
    die = None
    units = 1000.0
    components = []
    pins = []
    keepout = []
    section = None
    pin = None
    try:
        reader = open(path)
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")
    with reader:
        for line in reader:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
                match = re.match(r"\s*(COMPONENTS|PINS|BLOCKAGES) \d+ ;", line)
                if match:
                    section = match.group(1)
                elif re.match(r"\s*NETS \d+ ;", line):
                    break
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((cell_classes.unescape(name), master, int(x) / units, int(y) / units, orient))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = None if "SPECIAL" in line else match.group(1)
                match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pins.append((pin, int(match.group(1)) / units, int(match.group(2)) / units))
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER M1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    keepout.append([int(value) / units for value in match.groups()])
    if die is None or not components:
        raise BadInput(f"{path}: no die area or no placed components")
    return die, components, pins, keepout


def unit_of_cells(path, lef_dir, components):
    """Unit of every standard cell: by its name, or traced through the netlist for the rest."""
    outputs = cell_classes.read_directions(lef_dir)
    instances, nets = cell_classes.read_def(path)
    fixed = {name: cell_classes.classify(name, master) for name, master in instances.items()}
    traced = cell_classes.trace_units(instances, nets, outputs, fixed)
    known = {name for name, _, _ in UNIT_COLOURS}
    result = {}
    for name, master, _, _, _ in components:
        group = fixed[name] if fixed[name] in known else traced.get(name)
        if fixed[name] in ("fill", "taps", "macros"):
            continue
        result[name] = group if group in known else cell_classes.UNATTRIBUTED
    return result


def draw(args):
    sizes = read_sizes(args.lef_dir)
    die, components, pins, keepout = read_layout(args.def_file)
    units = unit_of_cells(args.def_file, args.lef_dir, components)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))

    def text(label, x, y, size, key="ink", rotate=False, halign=db.HAlign.HAlignCenter):
        shape = db.Text(label, db.Trans(db.Trans.R90 if rotate else db.Trans.R0,
                                        db.Vector(round(x * 1000), round(y * 1000))))
        shape.size = round(size * 1000)
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer(key)).insert(shape)

    # STANDARD CELLS IN BINS
    # Each bin takes the unit with the most cell area in it, which keeps the picture small.
    step = args.bin
    area = collections.defaultdict(collections.Counter)
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise BadInput(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if cell_classes.MACRO.match(master):
            macros.append((name, x, y, width, height))
            continue
        if name not in units:
            continue
        area[(int(x // step), int(y // step))][units[name]] += width * height
    for (column, row), shares in area.items():
        group = shares.most_common(1)[0][0]
        top.shapes(layer(group)).insert(box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for group in list(layers):
        region = db.Region(top.shapes(layers[group]))
        top.shapes(layers[group]).clear()
        top.shapes(layers[group]).insert(region.merged())

    # OUTLINE, KEEP-OUT AND MACROS
    x0, y0, x1, y1 = die
    outline = db.Region(box(x0, y0, x1, y1)) - db.Region(box(x0 + 0.4, y0 + 0.4, x1 - 0.4, y1 - 0.4))
    top.shapes(layer("ink")).insert(outline)
    for kx0, ky0, kx1, ky1 in keepout:
        top.shapes(layer("keepout")).insert(box(kx0, ky0, kx1, ky1))
        text("PLL keep-out", (kx0 + kx1) / 2, (ky0 + ky1) / 2, 2.6, key="keepout_text")
    for name, x, y, width, height in macros:
        frame = db.Region(box(x, y, x + width, y + height)) - \
            db.Region(box(x + 0.5, y + 0.5, x + width - 0.5, y + height - 0.5))
        top.shapes(layer("macro")).insert(box(x, y, x + width, y + height))
        top.shapes(layer("ink")).insert(frame)
        label = name.split(".")[0].removeprefix("u_")
        length = max(width, height)
        text(label, x + width / 2, y + height / 2, min(2.6, 0.9 * length / len(label) / 0.75), rotate=height > width)

    # PINS AND THEIR GROUPS
    groups = collections.defaultdict(list)
    for name, x, y in pins:
        for pattern, label in PIN_GROUPS:
            if pattern.match(name):
                groups[label].append((x, y))
                break
        else:
            raise BadInput(f"pin {name} belongs to no group")
        tick = 1.4
        if x <= x0 + 0.5 or x >= x1 - 0.5:
            inner = x0 if x <= x0 + 0.5 else x1
            top.shapes(layer("pin")).insert(box(inner - tick, y - 0.25, inner + tick, y + 0.25))
        else:
            inner = y0 if y <= y0 + 0.5 else y1
            top.shapes(layer("pin")).insert(box(x - 0.25, inner - tick, x + 0.25, inner + tick))
    for label, points in groups.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        middle_x = (min(xs) + max(xs)) / 2
        middle_y = (min(ys) + max(ys)) / 2
        if max(xs) <= x0 + 0.5:
            text(label, x0 - 4, middle_y, 3.2, rotate=True)
        elif min(xs) >= x1 - 0.5:
            text(label, x1 + 4, middle_y, 3.2, rotate=True)
        elif max(ys) >= y1 - 0.5:
            text(label, middle_x, y1 + 4, 3.2)
        else:
            text(label, middle_x, y0 - 4, 3.2)

    # LEGEND
    legend_y = y0 - 11
    columns = 4
    column_width = (x1 - x0) / columns
    shown = [entry for entry in UNIT_COLOURS if entry[0] in layers]
    for index, (group, label, _) in enumerate(shown):
        column = index % columns
        row = index // columns
        x = x0 + column * column_width
        y = legend_y - row * 5.5
        top.shapes(layer(group)).insert(box(x, y - 1.5, x + 3, y + 1.5))
        text(label, x + 4.5, y, 3.0, halign=db.HAlign.HAlignLeft)
    legend_bottom = legend_y - ((len(shown) - 1) // columns) * 5.5 - 4

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "3")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {group: colour for group, _, colour in UNIT_COLOURS}
    colours.update({"ink": INK, "macro": 0xffffff, "keepout": 0xd0d0d0, "keepout_text": KEEPOUT, "pin": PIN})
    order = ["macro", "keepout"] + [group for group, _, _ in UNIT_COLOURS] + ["pin", "ink", "keepout_text"]
    for key in order:
        if key not in layers:
            continue
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layers[key]
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 1 if key == "keepout" else 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    frame = db.DBox(x0 - 9, legend_bottom, x1 + 9, y1 + 7)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed or final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--bin", type=float, default=1.08, help="side of a colour bin, um")
    args = parser.parse_args()
    try:
        draw(args)
    except (BadInput, cell_classes.BadInput) as error:
        print(f"floorplan-picture: FAIL {error}")
        return 1
    print(f"floorplan-picture: wrote {args.out} ({os.path.getsize(args.out)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
