#!/usr/bin/env python3
"""Compare the hand-off views of the block's revisions.

LEF abstracts: size, pins (direction, use, layers and shapes), obstructions by layer (as regions,
so that a different cut of the same area counts as the same) and the pins' antenna figures.
Liberty models at one corner: every timing arc of every pin, each table evaluated at the first
revision's index points (the others interpolated on their own indices), and every arc whose figure
differs by more than the threshold between any two revisions is listed with its figure in each.

The first revision named is the reference. The script exits 1 when an abstract differs from the
reference in size, pins or obstructions (the chip could then not swap one for another without
touching its floorplan), unless --outlines-differ says that they are different outlines, and 2 when a
view can't be read.

    compare_views.py --rev A=build/views/A --rev B=build/views/B --corner slow --out report.rst
"""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:  # the obstruction regions need it
    kdb = None


class ViewError(Exception):
    pass


# LEF

def read_lef(path):
    """The first MACRO of a LEF file: size, pins and obstructions."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    lines = [line.split('#')[0].strip() for line in text.splitlines()]
    macro = {"size": None, "pins": {}, "obs": {}, "name": None}
    state = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.replace(';', ' ;').split()
        key = words[0]
        if state is None:
            if key == "MACRO":
                macro["name"] = words[1]
                state = "macro"
            continue
        if state == "macro":
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": {}}
                state = "pin"
            elif key == "OBS":
                state = "obs"
                layer = None
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                break
            continue
        if state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key.startswith("ANTENNA"):
                pin["antenna"][" ".join(w for w in words if w != ";" and not re.match(r"^[-0-9.]+$", w))] = \
                    [float(w) for w in words[1:] if re.match(r"^[-0-9.]+$", w)]
            elif key == "PORT":
                state = "port"
            elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                state = "macro"
            elif key in ("SHAPE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"):
                pass
            else:
                raise ViewError(f"{path}:{number}: unread line in pin {pin['name']}: {line}")
            continue
        if state == "port":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin["shapes"].append((layer, tuple(round(float(w), 4) for w in words[1:5])))
            elif key == "END":
                state = "pin"
            elif key in ("CLASS",):
                pass
            else:
                raise ViewError(f"{path}:{number}: unread line in a port of {pin['name']}: {line}")
            continue
        if state == "obs":
            if key == "LAYER":
                layer = words[1]
                macro["obs"].setdefault(layer, [])
            elif key == "RECT":
                macro["obs"][layer].append(tuple(round(float(w), 4) for w in words[1:5]))
            elif key == "END":
                state = "macro"
            else:
                raise ViewError(f"{path}:{number}: unread line in OBS: {line}")
    if macro["name"] is None or macro["size"] is None:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    if not macro["pins"]:
        raise ViewError(f"{path}: no PIN")
    return macro


def region(rects):
    result = kdb.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(kdb.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))
    result.merge()
    return result


def compare_lef(names, lefs):
    """Differences of each revision from the first, as (kind, text) pairs, and the table rows."""
    ref_name, ref = names[0], lefs[0]
    blocking = []   # differences that the chip's floorplan would see
    notes = []      # differences that it would not
    rows = []
    outline = region([(0, 0, ref["size"][0], ref["size"][1])])
    layers = sorted(set().union(*[set(lef["obs"]) for lef in lefs]))
    for name, lef in zip(names[1:], lefs[1:]):
        if lef["size"] != ref["size"]:
            blocking.append(f"{name}: size {lef['size'][0]} x {lef['size'][1]} against {ref['size'][0]} x {ref['size'][1]}")
        missing = sorted(set(ref["pins"]) - set(lef["pins"]))
        extra = sorted(set(lef["pins"]) - set(ref["pins"]))
        if missing:
            blocking.append(f"{name}: pins missing: {', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
        if extra:
            blocking.append(f"{name}: pins added: {', '.join(extra[:8])}{' ...' if len(extra) > 8 else ''}")
        moved, antenna = [], []
        for pin in sorted(set(ref["pins"]) & set(lef["pins"])):
            a, b = ref["pins"][pin], lef["pins"][pin]
            if (a["direction"], a["use"]) != (b["direction"], b["use"]):
                blocking.append(f"{name}: pin {pin} is {b['direction']} {b['use']}, against {a['direction']} {a['use']}")
            if sorted(a["shapes"]) != sorted(b["shapes"]):
                moved.append(pin)
            if a["antenna"] != b["antenna"]:
                antenna.append(pin)
        if moved:
            blocking.append(f"{name}: pin shapes differ on {len(moved)} pins: {', '.join(moved[:8])}")
        if antenna:
            notes.append(f"{name}: antenna figures differ on {len(antenna)} pins: {', '.join(antenna[:12])}"
                         f"{' ...' if len(antenna) > 12 else ''}")
        for layer in layers:
            ra, rb = region(ref["obs"].get(layer, [])), region(lef["obs"].get(layer, []))
            opened = (ra - rb) & outline   # obstructed in the reference, free here
            closed = (rb - ra) & outline   # free in the reference, obstructed here
            free_ref = (outline - ra).area() / 1e6
            free = (outline - rb).area() / 1e6
            rows.append((name, layer, free_ref, free, opened.area() / 1e6, closed.area() / 1e6))
            if closed.area() > 0:
                blocking.append(f"{name}: {layer} obstructs {closed.area() / 1e6:.3f} um2 that {ref_name} leaves free")
            if opened.area() > 0:
                notes.append(f"{name}: {layer} leaves free {opened.area() / 1e6:.3f} um2 that {ref_name} obstructs")
    return blocking, notes, rows


# LIBERTY

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ViewError(f"Liberty: unread text at {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("str", string[1:-1])
        elif punct is not None:
            yield ("p", punct)
        elif word is not None:
            yield ("w", word)


def parse_liberty(path):
    """A tree of groups: (kind, args, attributes, children)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    items = list(tokens(text))
    index = 0

    def value_at(i):
        return items[i][1]

    def group_body(i):
        attrs, children = {}, []
        while True:
            if i >= len(items):
                raise ViewError(f"{path}: a group is not closed")
            if items[i] == ("p", "}"):
                return attrs, children, i + 1
            name = value_at(i)
            i += 1
            if items[i] == ("p", ":"):
                i += 1
                parts = []
                while items[i] != ("p", ";"):
                    parts.append(value_at(i))
                    i += 1
                attrs[name] = " ".join(parts)
                i += 1
            elif items[i] == ("p", "("):
                i += 1
                args = []
                while items[i] != ("p", ")"):
                    if items[i] != ("p", ","):
                        args.append(value_at(i))
                    i += 1
                i += 1
                if i < len(items) and items[i] == ("p", "{"):
                    sub_attrs, sub_children, i = group_body(i + 1)
                    children.append((name, args, sub_attrs, sub_children))
                else:
                    if i < len(items) and items[i] == ("p", ";"):
                        i += 1
                    attrs.setdefault(name, [])
                    if isinstance(attrs[name], list):
                        attrs[name].append(args)
            else:
                raise ViewError(f"{path}: unexpected {items[i]} after {name}")

    if len(items) < 4 or value_at(0) != "library":
        raise ViewError(f"{path}: not a Liberty library")
    i = 1
    while items[i] != ("p", "{"):
        i += 1
    attrs, children, _ = group_body(i + 1)
    return attrs, children


def numbers(text):
    return [float(x) for x in re.split(r"[,\s]+", text.strip()) if x]


def liberty_arcs(path):
    """{(pin, related, type, sense, early/late, table): (index_1, index_2, values)} of the first cell."""
    attrs, children = parse_liberty(path)
    templates = {}
    cells = []
    for kind, args, group_attrs, sub in children:
        if kind == "lu_table_template":
            indices = {k: numbers(v[0][0]) for k, v in group_attrs.items() if k.startswith("index_")}
            indices.update({k: v for k, v in group_attrs.items() if k.startswith("variable_")})
            templates[args[0]] = indices
        elif kind == "cell":
            cells.append((args[0], group_attrs, sub))
    if not cells:
        raise ViewError(f"{path}: no cell")
    arcs = {}

    def walk(groups, scope):
        for kind, args, group_attrs, sub in groups:
            if kind in ("pin", "bus", "bundle"):
                walk(sub, args[0] if args else scope)
            elif kind == "timing":
                related = group_attrs.get("related_pin", "")
                ttype = group_attrs.get("timing_type", "combinational")
                sense = group_attrs.get("timing_sense", "")
                early = "early" if "sdf_cond" in group_attrs else "late"
                for table, targs, tattrs, _ in sub:
                    template = targs[0] if targs else "scalar"
                    indices = dict(templates.get(template, {}))
                    for k, v in tattrs.items():
                        if k.startswith("index_"):
                            indices[k] = numbers(v[0][0])
                    if "values" not in tattrs:
                        raise ViewError(f"{path}: table {table} of {scope} has no values")
                    rows = [numbers(r) for r in tattrs["values"][0]]
                    key = (scope, related, ttype, sense, early, table)
                    if key in arcs:
                        raise ViewError(f"{path}: two tables for {key}")
                    arcs[key] = (indices.get("index_1"), indices.get("index_2"), rows,
                                 (indices.get("variable_1"), indices.get("variable_2")))
    walk(cells[0][2], cells[0][0])
    if not arcs:
        raise ViewError(f"{path}: no timing arc")
    return arcs


def interpolate(axis, values, x):
    """Linear inter- and extrapolation on one axis."""
    if len(axis) == 1:
        return values[0]
    for k in range(len(axis) - 1):
        if x <= axis[k + 1] or k == len(axis) - 2:
            x0, x1 = axis[k], axis[k + 1]
            return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def evaluate(table, x, y):
    index_1, index_2, rows = table[:3]
    if index_1 is None:                      # scalar
        return rows[0][0]
    if index_2 is None:                      # one axis: values in one row
        return interpolate(index_1, rows[0] if len(rows) == 1 else [r[0] for r in rows], x)
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


def grid(table):
    index_1, index_2 = table[:2]
    if index_1 is None:
        return [(None, None)]
    if index_2 is None:
        return [(x, None) for x in index_1]
    return [(x, y) for x in index_1 for y in index_2]


def compare_liberty(names, arc_sets, threshold):
    ref = arc_sets[0]
    listed, missing = [], []
    keys = sorted(set().union(*[set(a) for a in arc_sets]))
    for key in keys:
        present = [key in arcs for arcs in arc_sets]
        if not all(present):
            missing.append((key, [n for n, p in zip(names, present) if not p]))
            continue
        base = ref[key]
        worst = None
        for x, y in grid(base):
            figures = [evaluate(arcs[key], x, y) for arcs in arc_sets]
            spread = max(figures) - min(figures)
            if worst is None or spread > worst[0]:
                worst = (spread, x, y, figures)
        if worst[0] > threshold:
            listed.append((key, worst, base[3]))
    return listed, missing, len(keys)


# REPORT

SHORT = {"input_net_transition": "slew", "total_output_net_capacitance": "load",
         "related_pin_transition": "clock slew", "constrained_pin_transition": "data slew"}

def arc_name(key):
    """Arc, type, early or late, table. Constraint tables have no early and late groups."""
    pin, related, ttype, sense, early, table = key
    kind = f"{ttype}{(' ' + sense) if sense else ''}"
    if early == "late" and (table.endswith("_constraint") or ttype.startswith(("setup", "hold", "min"))):
        return f"{related or '-'} -> {pin}", kind, "", table
    return f"{related or '-'} -> {pin}", kind, early, table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rev", action="append", required=True, help="NAME=VIEWS_FOLDER, reference first")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--threshold-ns", type=float, default=0.010)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Views of the revisions compared")
    parser.add_argument("--made-by", default="make compare-views", help="the make target named in the report")
    parser.add_argument("--outlines-differ", action="store_true",
                        help="revisions of different outlines: abstract differences are listed and do not fail")
    args = parser.parse_args()
    if len(args.rev) < 2:
        parser.error("give two revisions or more")
    names = [r.split("=", 1)[0] for r in args.rev]
    folders = [r.split("=", 1)[1] for r in args.rev]
    try:
        if kdb is None:
            raise ViewError("the klayout module is missing, so obstructions can't be compared")
        lefs = [read_lef(f"{folder}/srch.lef") for folder in folders]
        arc_sets = [liberty_arcs(f"{folder}/srch_{args.corner}.lib") for folder in folders]
    except ViewError as error:
        print(f"compare-views: {error}")
        return 2
    blocking, notes, rows = compare_lef(names, lefs)
    listed, missing, total = compare_liberty(names, arc_sets, args.threshold_ns)

    out = []
    out.append(args.title)
    out.append("=" * len(args.title))
    out.append("")
    out.append(f"Generated by flow/compare_views.py ({args.made_by}) from the views folders "
               f"{', '.join(f'{n} ({f})' for n, f in zip(names, folders))}; do not edit.")
    out.append("")
    out.append("LEF abstracts")
    out.append("-------------")
    out.append("")
    ref = lefs[0]
    out.append(f"Size {ref['size'][0]} x {ref['size'][1]} um, {len(ref['pins'])} pins in {names[0]}. "
               f"Against {names[0]}, each revision's size, pin names, directions, uses, layers and "
               f"shapes, and its obstructions on each layer (compared as merged regions) were read.")
    out.append("")
    if blocking and args.outlines_differ:
        out.append(f"The revisions have different outlines, so their abstracts are not interchangeable. "
                   f"Differences against {names[0]}:")
        out.append("")
        out.extend(f"- {line}" for line in blocking)
    elif blocking:
        out.append("Differences that the chip's floorplan would see:")
        out.append("")
        out.extend(f"- {line}" for line in blocking)
    else:
        out.append(f"Size, pins and obstructions are the same in {', '.join(names)}: the chip can swap one "
                   f"abstract for another without touching its floorplan.")
    out.append("")
    if notes:
        out.append("Other differences:")
        out.append("")
        out.extend(f"- {line}" for line in notes)
        out.append("")
    out.append(".. list-table:: Free area by layer inside the outline (um2), and the change against "
               f"{names[0]}")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - revision")
    out.append("     - layer")
    out.append(f"     - free in {names[0]}")
    out.append("     - free here")
    out.append(f"     - freed against {names[0]}")
    out.append(f"     - newly obstructed")
    for name, layer, free_ref, free, opened, closed in rows:
        out.append(f"   * - {name}")
        out.append(f"     - {layer}")
        out.append(f"     - {free_ref:.3f}")
        out.append(f"     - {free:.3f}")
        out.append(f"     - {opened:.3f}")
        out.append(f"     - {closed:.3f}")
    out.append("")
    out.append(f"Liberty models, {args.corner} corner")
    out.append("-" * len(out[-1]))
    out.append("")
    out.append(f"{total} tables of timing arcs were read in each model and evaluated at {names[0]}'s "
               f"index points. {len(listed)} differ by more than {args.threshold_ns * 1000:.0f} ps between "
               f"two revisions; each is listed at the point of its largest difference, in ns. "
               f"Early tables are those that the models give with an sdf_cond.")
    out.append("")
    if missing:
        out.append("Tables not in every model:")
        out.append("")
        for key, absent in missing:
            arc, kind, early, table = arc_name(key)
            out.append(f"- {arc}, {kind}{', ' + early if early else ''}, {table}: not in {', '.join(absent)}")
        out.append("")
    if listed:
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - arc")
        out.append("     - type")
        out.append("     - table")
        out.append("     - at")
        for name in names:
            out.append(f"     - {name}")
        out.append("     - spread")
        for key, (spread, x, y, figures), variables in listed:
            arc, kind, early, table = arc_name(key)
            out.append(f"   * - {arc}")
            out.append(f"     - {kind}{', ' + early if early else ''}")
            out.append(f"     - {table}")
            point = ", ".join(f"{SHORT.get(v, v)} {p:g}" for v, p in zip(variables, (x, y)) if p is not None) or "-"
            out.append(f"     - {point}")
            for figure in figures:
                out.append(f"     - {figure:.3f}")
            out.append(f"     - {spread * 1000:.0f} ps")
        out.append("")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"compare-views: {len(blocking)} floorplan differences, {len(notes)} other abstract differences, "
          f"{len(listed)} of {total} {args.corner} arc tables differ by more than {args.threshold_ns * 1000:.0f} ps, "
          f"{len(missing)} tables not in every model; report in {args.out}")
    return 1 if blocking and not args.outlines_differ else 0


if __name__ == "__main__":
    sys.exit(main())
