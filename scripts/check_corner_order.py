#!/usr/bin/env python3
"""Corner order of the hand-off timing models.

A timing model written in a session with several corners loaded can take some of its values from
the slow corner: the fast model then carries slow delays or periods and hides hold misses at the
top. For every mode, this compares the fast, typical and slow models of the block table by table
and requires fast < typical < slow at every common index point of every delay table: the
clock-to-output arcs (rising_edge, falling_edge), the clock insertion (min_clock_tree_path,
max_clock_tree_path) and the minimum period. Setup, hold and pulse-width constraints are not
compared, since they need not grow from fast to slow.

Exit status: 0 pass, 1 a table out of order, 2 the check cannot run (a missing model, a table
that is in one corner's model and not in another's, an unparsed line or no table compared).
"""
import argparse
import os
import re
import sys

CHECK = "check-corner-order"
TOP = "unipro_lce"
MODES = ["func_hs", "func_ls", "scan_shift", "scan_capture"]
CORNERS = ["fast", "typ", "slow"]
ORDERED_TYPES = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path", "minimum_period"}
TABLE_KINDS = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
TOKEN = re.compile(r'\s*(?:(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class CannotRun(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise CannotRun("%s:%d: unparsed text %r" % (path, line, text[position:position + 40]))
        line += text.count("\n", position, match.end())
        position = match.end()
        if match.group(1):
            continue
        value = match.group(2) or match.group(3) or match.group(4)
        if value is None:
            continue
        yield value, line


def parse(path):
    """The library as nested groups: (kind, arguments, attributes, children)."""
    if not os.path.isfile(path):
        raise CannotRun("no model %s" % path)
    with open(path) as reader:
        text = re.sub(r"/\*.*?\*/", "", reader.read(), flags=re.S)
    stream = list(tokens(text, path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][0] != value:
            found = stream[index] if index < len(stream) else ("end of file", "?")
            raise CannotRun("%s:%s: expected %r, found %r" % (path, found[1], value, found[0]))
        index += 1

    def group_body():
        nonlocal index
        attributes = []
        children = []
        while True:
            if index >= len(stream):
                raise CannotRun("%s: unexpected end of file" % path)
            word, line = stream[index]
            if word == "}":
                index += 1
                return attributes, children
            index += 1
            if index < len(stream) and stream[index][0] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index][0] != ";":
                    if stream[index][0] in "{}":
                        raise CannotRun("%s:%d: unparsed attribute %s" % (path, line, word))
                    value.append(stream[index][0])
                    index += 1
                expect(";")
                attributes.append((word, " ".join(value).strip('"')))
            elif index < len(stream) and stream[index][0] == "(":
                index += 1
                arguments = []
                while index < len(stream) and stream[index][0] != ")":
                    if stream[index][0] != ",":
                        arguments.append(stream[index][0].strip('"'))
                    index += 1
                expect(")")
                if index < len(stream) and stream[index][0] == "{":
                    index += 1
                    inner_attributes, inner_children = group_body()
                    children.append((word, arguments, inner_attributes, inner_children))
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        index += 1
                    attributes.append((word, arguments))
            else:
                raise CannotRun("%s:%d: unparsed statement at %r" % (path, line, word))

    word, _ = stream[0] if stream else ("", 0)
    if word != "library":
        raise CannotRun("%s: no library group" % path)
    index = 1
    expect("(")
    while index < len(stream) and stream[index][0] != ")":
        index += 1
    expect(")")
    expect("{")
    attributes, children = group_body()
    return attributes, children


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip() != ""]
    except ValueError:
        raise CannotRun("%s: unparsed numbers %r" % (where, text[:40]))


def tables(path):
    """{key: {(index_1, index_2): value}} for every table of an ordered timing type."""
    _, children = parse(path)
    templates = {}
    for kind, arguments, attributes, _ in children:
        if kind != "lu_table_template":
            continue
        axes = {}
        for attribute in attributes:
            if attribute[0] in ("index_1", "index_2") and isinstance(attribute[1], list):
                axes[attribute[0]] = numbers(",".join(attribute[1]), "%s template %s" % (path, arguments[0]))
        templates[arguments[0]] = axes
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1:
        raise CannotRun("%s: %d cells, expected one" % (path, len(cells)))
    found = {}
    groups = {}

    def walk(group, names):
        kind, arguments, attributes, children = group
        if kind == "timing":
            values = dict(attribute for attribute in attributes if isinstance(attribute[1], str))
            timing_type = values.get("timing_type", "combinational")
            if timing_type not in ORDERED_TYPES:
                return
            # A pin can have several groups of one type from one clock (with and without a condition).
            group_key = (names, values.get("related_pin", ""), timing_type,
                         values.get("when", "") + "|" + values.get("sdf_cond", ""))
            groups[group_key] = groups.get(group_key, 0) + 1
            counts = {}
            for table in children:
                if table[0] not in TABLE_KINDS:
                    continue
                counts[table[0]] = counts.get(table[0], 0) + 1
                key = (names, values.get("related_pin", ""), timing_type, table[0],
                       counts[table[0]] + 100 * (groups[group_key] - 1), group_key[3])
                where = "%s %s" % (path, "/".join(name for _, name in names))
                template = table[1][0] if table[1] else "scalar"
                value_lists = [attribute[1] for attribute in table[2] if attribute[0] == "values"]
                if len(value_lists) != 1:
                    raise CannotRun("%s: %s %s without one values list" % (where, timing_type, table[0]))
                rows = [numbers(row, where) for row in value_lists[0]]
                axes = templates.get(template, {}) if template != "scalar" else {}
                if template != "scalar" and template not in templates:
                    raise CannotRun("%s: unknown template %s" % (where, template))
                first = axes.get("index_1", [0.0])
                second = axes.get("index_2")
                points = {}
                if second is None:
                    flat = [value for row in rows for value in row]
                    if len(flat) != len(first):
                        raise CannotRun("%s: %d values for %d index points" % (where, len(flat), len(first)))
                    for position, value in zip(first, flat):
                        points[(round(position, 6), None)] = value
                else:
                    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
                        raise CannotRun("%s: table shape differs from template %s" % (where, template))
                    for one, row in zip(first, rows):
                        for two, value in zip(second, row):
                            points[(round(one, 6), round(two, 6))] = value
                found[key] = points
            return
        for child in children:
            walk(child, names + ((child[0], child[1][0] if child[1] else ""),) if child[0] in ("pin", "bus") else names)

    for child in cells[0][3]:
        walk(child, ((child[0], child[1][0] if child[1] else ""),) if child[0] in ("pin", "bus") else ())
    return found


def describe(key):
    names, related, timing_type, kind, count, condition = key
    pin = names[-1][1] if names else "?"
    return "%s %s%s%s %s%s" % (pin, "from %s " % related if related else "", timing_type,
                               " (%s)" % condition.strip("|") if condition.strip("|") else "", kind,
                               "" if count == 1 else " #%d" % count)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the models, TOP_MODE_CORNER.lib")
    parser.add_argument("--modes", nargs="+", default=MODES)
    arguments = parser.parse_args()

    problems = []
    try:
        for mode in arguments.modes:
            models = {corner: tables(os.path.join(arguments.views, "%s_%s_%s.lib" % (TOP, mode, corner)))
                      for corner in CORNERS}
            keys = set(models[CORNERS[0]])
            for corner in CORNERS[1:]:
                if set(models[corner]) != keys:
                    extra = sorted(set(models[corner]) ^ keys)
                    raise CannotRun("%s: the %s and %s models differ in their tables, first %s"
                                    % (mode, CORNERS[0], corner, describe(extra[0])))
            compared = 0
            points = 0
            bad = []
            for key in sorted(keys):
                common = set(models["fast"][key]) & set(models["typ"][key]) & set(models["slow"][key])
                if not common:
                    raise CannotRun("%s: %s has no index point common to the three corners"
                                    % (mode, describe(key)))
                compared += 1
                points += len(common)
                for point in sorted(common, key=lambda item: (item[0], item[1] or 0.0)):
                    fast, typ, slow = (models[corner][key][point] for corner in CORNERS)
                    if not fast < typ < slow:
                        bad.append("%s: %s at %s: fast %.2f, typ %.2f, slow %.2f"
                                   % (mode, describe(key), "scalar" if point == (0.0, None) and len(common) == 1 else
                                      "/".join("%g" % value for value in point if value is not None),
                                      fast, typ, slow))
                        break
            if compared == 0:
                raise CannotRun("%s: no ordered table in the models" % mode)
            print("%s: %s: %d tables, %d index points compared, %d out of order"
                  % (CHECK, mode, compared, points, len(bad)))
            problems += bad
    except CannotRun as error:
        print("%s: cannot run: %s" % (CHECK, error))
        return 2
    for problem in problems:
        print("%s: %s" % (CHECK, problem))
    if problems:
        print("%s: FAIL (%d tables not in the order fast < typ < slow)" % (CHECK, len(problems)))
        return 1
    print("%s: PASS (every table in the order fast < typ < slow)" % CHECK)
    return 0


if __name__ == "__main__":
    sys.exit(main())
