#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def parse_def(text):
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("the DEF has no PINS section")
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = [(layer, [int(value) for value in box]) for layer, *box in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            raise ValueError(f"pin {name} has no placed shape")
        if place.group(3) != "N":
            raise ValueError(f"pin {name} has orientation {place.group(3)}, which this table does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes]
        pins.append({"name": name, "direction": direction.lower(), "use": use.group(1) if use else "SIGNAL",
                     "boxes": boxes})
    return units, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def micron(value, units):
    return f"{value / units:.2f}"


def signal_rows(pins, die, units):
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise ValueError(f"pin {pin['name']} has {len(pin['boxes'])} shapes, the table expects one")
        layer, box = pin["boxes"][0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        base, bit = split_name(pin["name"])
        buses[base].append((bit, pin["direction"], edge, layer, along))

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        groups = []
        for item in bits:
            last = groups[-1][-1] if groups else None
            if last and last[0] is not None and item[0] == last[0] + 1 and item[1:4] == last[1:4]:
                groups[-1].append(item)
            else:
                groups.append([item])
        for group in groups:
            first, final = group[0], group[-1]
            name = base if first[0] is None else (
                f"{base}[{first[0]}]" if len(group) == 1 else f"{base}[{final[0]}:{first[0]}]")
            steps = {round(abs(b[4] - a[4])) for a, b in zip(group, group[1:])}
            pitch = micron(steps.pop(), units) if len(steps) == 1 else ("" if not steps else "varies")
            rows.append((first[2], min(first[4], final[4]), name, first[1], first[3],
                         micron(first[4], units), micron(final[4], units) if len(group) > 1 else "", pitch))
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


def pin_rows(pins, die, units):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["boxes"][0]
        edge = edge_of(box, die)
        rows.append((edge, pin["name"], pin["direction"], layer,
                     micron((box[0] + box[2]) / 2, units), micron((box[1] + box[3]) / 2, units)))
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
    rows.sort(key=lambda row: (order[row[0]], float(row[5]) if row[0] in ("west", "east") else float(row[4])))
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["boxes"]})
        centres = sorted({(box[0] + box[2]) / 2 for _, box in pin["boxes"]})
        widths = sorted({box[2] - box[0] for _, box in pin["boxes"]})
        steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        rows.append((pin["name"], " ".join(layers), str(len(centres)), str(len(pin["boxes"])),
                     "/".join(micron(width, units) for width in widths),
                     micron(centres[0], units), micron(centres[-1], units),
                     "/".join(micron(step, units) for step in steps)))
    return rows


# reStructuredText simple table
def table(header, rows):
    rows = [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.def_file) as file:
        units, die, pins = parse_def(file.read())

    signals = signal_rows(pins, die, units)
    inside = [row[2] for row in signals if row[0] == "inside"]
    if inside:
        sys.exit(f"pins off the die edge: {' '.join(inside)}")
    supplies = supply_rows(pins, units)

    lines = [f".. Generated by flow/pin_table.py from the routed DEF ({die[2] / units:.2f} x {die[3] / units:.2f} um).",
             ".. Rebuild it with make pin-table rather than editing it.", ""]
    lines += ["Signal pins", "^^^^^^^^^^^", "",
              "Positions are pin centres in um from the die's lower left corner, along the edge: y on the",
              "west and east edges, x on the south edge. Bits of one bus that share an edge and a layer form",
              "one row. Other pins can lie between them, as smp_valid and smp_slot do in smp_data.", ""]
    lines += table(("edge", "port", "dir", "layer", "first bit", "last bit", "pitch"),
                   [(row[0], row[2], row[3], row[4], row[5], row[6], row[7]) for row in signals])
    lines += ["", "Supply pins", "^^^^^^^^^^^", "",
              "The supply pins are the vertical TopMetal1 straps of the grid. The strap nearest the west",
              "edge is cut into several shapes, so a net has more shapes than straps.", ""]
    lines += table(("net", "layer", "straps", "shapes", "width", "first x", "last x", "pitch"), supplies)
    lines += ["", "Every signal pin", "^^^^^^^^^^^^^^^^", ""]
    lines += table(("edge", "pin", "dir", "layer", "x", "y"), pin_rows(pins, die, units))
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pin table: {len(signals)} signal rows, {len(supplies)} supply rows written to {args.output}")


if __name__ == "__main__":
    main()
