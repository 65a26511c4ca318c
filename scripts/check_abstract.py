#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHECK = "check-abstract"
NM = 1000  # nm per um


class CannotRun(Exception):
    pass


def nm(value):
    return int(round(float(value) * NM))


# GEOMETRY
def area(rects):
    """Area of the union of rectangles (x0, y0, x1, y1), by a sweep over the distinct edges."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(rects, box):
    clipped = []
    for rect in rects:
        x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
        x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    return clipped


def same_region(first, second):
    return area(first) == area(second) == area(first + second)


def side(rect, width, height):
    sides = [name for name, touches in (("west", rect[0] == 0), ("east", rect[2] == width),
                                         ("south", rect[1] == 0), ("north", rect[3] == height)) if touches]
    return sides[0] if len(sides) == 1 else "none" if not sides else "+".join(sides)


def um(rect):
    return "(%s)" % " ".join("%g" % (value / NM) for value in rect)


# LEF
def read_abstract(path):
    if not os.path.isfile(path):
        raise CannotRun("no abstract %s" % path)
    macro = {"pins": {}, "obs": {}}
    state = None
    pin = None
    layer = None
    with open(path) as reader:
        for number, raw in enumerate(reader, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "FOREIGN", "CLASS",
                       "ORIGIN", "SYMMETRY", "SITE", "PORT", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if key == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                    pin = None
                    state = None
                elif key == "END" and len(words) == 1 and state == "obs":
                    state = None
                continue
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif key == "PIN":
                pin = words[1]
                state = "pin"
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": {}}
            elif key == "DIRECTION" and state == "pin":
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and state == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif key == "OBS":
                state = "obs"
            elif key == "LAYER" and state in ("pin", "obs"):
                layer = words[1]
            elif key == "RECT" and state in ("pin", "obs"):
                rect = tuple(nm(value) for value in words[1:5])
                target = macro["pins"][pin]["rects"] if state == "pin" else macro["obs"]
                target.setdefault(layer, []).append(rect)
            else:
                raise CannotRun("%s:%d: unparsed line: %s" % (path, number, raw.strip()))
    if "size" not in macro:
        raise CannotRun("%s: no SIZE" % path)
    return macro


def read_tech_layers(path):
    if not os.path.isfile(path):
        raise CannotRun("no technology LEF %s" % path)
    layers = []
    name = None
    with open(path) as reader:
        for line in reader:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*TYPE\s+(ROUTING|CUT)\s*;", line)
            if match and name:
                layers.append(name)
                name = None
    if not layers:
        raise CannotRun("%s: no routing or cut layers" % path)
    return layers


# DEF
def read_layout(path):
    if not os.path.isfile(path):
        raise CannotRun("no DEF %s" % path)
    layout = {"pins": {}, "blockages": {}, "keepout": [], "straps": {}}
    section = None
    entry = ""
    net = None
    with open(path) as reader:
        for raw in reader:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise CannotRun("%s: DIEAREA is not a rectangle" % path)
                    layout["die"] = numbers
                elif re.match(r"(PINS|BLOCKAGES|SPECIALNETS) \d+ ;", line):
                    section = line.split()[0]
                continue
            if line == "END " + section:
                section = None
                continue
            if section == "PINS":
                entry += " " + line
                if line.endswith(";"):
                    read_pin(path, entry, layout)
                    entry = ""
            elif section == "BLOCKAGES":
                entry += " " + line
                if line.endswith(";"):
                    read_blockage(path, entry, layout)
                    entry = ""
            elif section == "SPECIALNETS":
                match = re.match(r"- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and int(match.group(2)) > 0:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    elif x0 == x1:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        raise CannotRun("%s: diagonal strap of %s: %s" % (path, net, line))
                    layout["straps"].setdefault((net, layer), []).append(rect)
    for key in ("dbu", "die"):
        if key not in layout:
            raise CannotRun("%s: no %s" % (path, key))
    scale = NM / layout["dbu"]
    for table in (layout["blockages"], layout["straps"]):
        for key in table:
            table[key] = [tuple(int(round(value * scale)) for value in rect) for rect in table[key]]
    for pin in layout["pins"].values():
        pin["rects"] = [(layer, tuple(int(round(value * scale)) for value in rect)) for layer, rect in pin["rects"]]
    layout["keepout"] = [tuple(int(round(value * scale)) for value in rect) for rect in layout["keepout"]]
    layout["die"] = [int(round(value * scale)) for value in layout["die"]]
    return layout


def read_pin(path, entry, layout):
    name = re.match(r"\s*- (\S+)", entry)
    if not name:
        raise CannotRun("%s: unparsed pin: %s" % (path, entry.strip()))
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not place:
        raise CannotRun("%s: pin %s is not placed" % (path, name.group(1)))
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    if orient != "N":
        raise CannotRun("%s: pin %s has orientation %s, which this check does not read" % (path, name.group(1), orient))
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    rects = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        rects.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    if not rects:
        raise CannotRun("%s: pin %s has no shape" % (path, name.group(1)))
    layout["pins"][name.group(1)] = {"direction": direction.group(1) if direction else None,
                                     "use": use.group(1) if use else "SIGNAL", "rects": rects}


def read_blockage(path, entry, layout):
    match = re.match(r"\s*- (?:LAYER (\S+)|(PLACEMENT))(.*)", entry)
    if not match:
        raise CannotRun("%s: unparsed blockage: %s" % (path, entry.strip()))
    rects = [tuple(int(value) for value in rect)
             for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))]
    if not rects:
        raise CannotRun("%s: blockage without a rectangle: %s" % (path, entry.strip()))
    if match.group(2):
        layout["keepout"].extend(rects)
    else:
        layout["blockages"].setdefault(match.group(1), []).extend(rects)


# GDS
def read_gds(path, layer_map):
    if not os.path.isfile(path):
        raise CannotRun("no GDS %s" % path)
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout module is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * NM
    found = {"top": top.name, "pins": {}, "shapes": {}}
    for name, (number, datatype) in layer_map.items():
        if not name.endswith(".PIN"):
            continue
        metal = name[:-4]
        if metal + ".LABEL" not in layer_map:
            continue
        index = layout.find_layer(number, datatype)
        shapes = []
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                shapes.append((int(round(box.left * scale)), int(round(box.bottom * scale)),
                               int(round(box.right * scale)), int(round(box.top * scale))))
        found["shapes"][metal] = shapes
        label_index = layout.find_layer(*layer_map[metal + ".LABEL"])
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            text = shape.text
            x, y = text.x * scale, text.y * scale
            hits = [rect for rect in shapes if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            found["pins"].setdefault(text.string, []).append((metal, hits))
    return found


def read_layer_map(path):
    if not os.path.isfile(path):
        raise CannotRun("no KLayout technology %s" % path)
    with open(path) as reader:
        text = reader.read()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise CannotRun("%s: no layer map" % path)
    return {name: (int(number), int(datatype)) for name, number, datatype in entries}


# CHECKS
def check(abstract, tech_layers, layout, gds):
    problems = []
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    if layout["die"][:2] != [0, 0]:
        problems.append("the DEF die does not start at the origin")
    if abstract["size"] != (width, height):
        problems.append("abstract size %s differs from the DEF die %s" % (um(abstract["size"]), um((width, height))))

    # SIGNAL PINS
    supply = {name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    lef_signals = {name for name in abstract["pins"] if name not in supply}
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    gds_signals = {name for name in gds["pins"] if name not in supply and name not in ("VDD", "VSS")}
    for name in sorted(def_signals - lef_signals):
        problems.append("pin %s of the DEF is missing from the abstract" % name)
    for name in sorted(lef_signals - def_signals):
        problems.append("pin %s of the abstract is not in the DEF" % name)
    for name in sorted(lef_signals - gds_signals):
        problems.append("pin %s of the abstract has no label in the GDS" % name)
    for name in sorted(gds_signals - lef_signals):
        problems.append("label %s of the GDS is not a pin of the abstract" % name)
    sides = {}
    for name in sorted(lef_signals & def_signals):
        lef_pin = abstract["pins"][name]
        shapes = [(layer, rect) for layer, rects in lef_pin["rects"].items() for rect in rects]
        if len(shapes) != 1:
            problems.append("pin %s has %d shapes in the abstract, not one" % (name, len(shapes)))
            continue
        layer, rect = shapes[0]
        sides[name] = side(rect, width, height)
        if sides[name] not in ("west", "east", "south", "north"):
            problems.append("pin %s %s is on no single edge (%s)" % (name, um(rect), sides[name]))
        def_pin = layout["pins"][name]
        if def_pin["direction"] != lef_pin["direction"]:
            problems.append("pin %s is %s in the abstract and %s in the DEF" % (name, lef_pin["direction"],
                                                                               def_pin["direction"]))
        if def_pin["rects"] != [(layer, rect)]:
            def_layer, def_rect = def_pin["rects"][0]
            problems.append("pin %s is %s %s on the %s side in the abstract, %s %s on the %s side in the DEF"
                            % (name, layer, um(rect), sides[name], def_layer, um(def_rect),
                               side(def_rect, width, height)))
        if name in gds["pins"]:
            hits = [(metal, hit) for metal, found in gds["pins"][name] for hit in found]
            if (layer, rect) not in hits:
                where = ", ".join("%s %s" % (metal, um(hit)) for metal, hit in hits) or "no pin shape under its label"
                problems.append("pin %s is %s %s in the abstract, %s in the GDS" % (name, layer, um(rect), where))

    # PLL KEEP-OUT
    keepout = layout["keepout"]
    if not keepout:
        problems.append("the DEF has no placement blockage for the keep-out")
    for box in keepout:
        for name, pin in sorted(abstract["pins"].items()):
            for layer, rects in pin["rects"].items():
                for rect in clip(rects, box):
                    problems.append("pin %s has a %s shape %s in the keep-out %s" % (name, layer, um(rect), um(box)))
        for layer in tech_layers:
            covered = area(clip(abstract["obs"].get(layer, []), box))
            full = (box[2] - box[0]) * (box[3] - box[1])
            if covered != full:
                problems.append("the keep-out %s is open on %s in the abstract (%.1f of %.1f um2 blocked)"
                                % (um(box), layer, covered / NM ** 2, full / NM ** 2))

    # SUPPLY PINS
    strap_layers = sorted({layer for (net, layer) in layout["straps"]}, key=tech_layers.index)[-2:]
    if len(strap_layers) != 2:
        problems.append("the DEF grid has no two top strap layers")
    for name in sorted(supply):
        for layer in sorted(abstract["pins"][name]["rects"]):
            if layer not in strap_layers:
                problems.append("supply pin %s has shapes on %s, outside the grid's top layers %s"
                                % (name, layer, " and ".join(strap_layers)))
    for layer in strap_layers:
        gds_union = gds["shapes"].get(layer, [])
        lef_union = []
        for name in ("VDD", "VSS"):
            straps = layout["straps"].get((name, layer), [])
            lef_rects = abstract["pins"].get(name, {"rects": {}})["rects"].get(layer, [])
            lef_union += lef_rects
            if not straps:
                problems.append("the DEF has no %s strap on %s" % (name, layer))
            elif not same_region(straps, lef_rects):
                problems.append("supply pin %s on %s covers %.1f um2 in the abstract and the grid's straps %.1f um2 "
                                "(%.1f um2 shared)" % (name, layer, area(lef_rects) / NM ** 2, area(straps) / NM ** 2,
                                                       (area(straps) + area(lef_rects) - area(straps + lef_rects))
                                                       / NM ** 2))
        if not same_region(gds_union, lef_union):
            problems.append("supply pins on %s cover %.1f um2 in the abstract and %.1f um2 in the GDS"
                            % (layer, area(lef_union) / NM ** 2, area(gds_union) / NM ** 2))
    return problems, sides, strap_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    try:
        abstract = read_abstract(arguments.lef)
        tech_layers = read_tech_layers(os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef"))
        layout = read_layout(arguments.def_path)
        layer_map = read_layer_map(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
        gds = read_gds(arguments.gds, layer_map)
        if gds["top"] != abstract.get("name"):
            raise CannotRun("the GDS top cell %s is not the abstract's macro %s" % (gds["top"], abstract.get("name")))
        problems, sides, strap_layers = check(abstract, tech_layers, layout, gds)
    except CannotRun as error:
        print("%s: cannot run: %s" % (CHECK, error))
        return 2
    except (OSError, ValueError, IndexError) as error:
        print("%s: cannot run: %s: %s" % (CHECK, type(error).__name__, error))
        return 2

    counts = {name: sum(1 for value in sides.values() if value == name) for name in ("west", "east", "south", "north")}
    print("%s: %d signal pins (west %d, east %d, south %d, north %d), keep-out %s, supply on %s"
          % (CHECK, len(sides), counts["west"], counts["east"], counts["south"], counts["north"],
             " ".join(um(box) for box in layout["keepout"]), " and ".join(strap_layers)))
    for problem in problems:
        print("%s: %s" % (CHECK, problem))
    if problems:
        print("%s: FAIL (%d problems)" % (CHECK, len(problems)))
        return 1
    print("%s: PASS" % CHECK)
    return 0


if __name__ == "__main__":
    sys.exit(main())
