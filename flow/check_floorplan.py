#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

# TARGETS
CORE_UM = (2576.64, 1610.28)
ASPECT = 1.6
# Cells and SRAMs over the core. The plan sizes the core for 46% with 0.75 mm2 of cells. Two points
# either side are 0.08 mm2 of cells, a tenth of that estimate. Beyond that the netlist has left the
# estimate, and the outline must be fixed again from the measured area, as the plan does at RTL freeze.
UTILIZATION_PCT = (44.0, 48.0)
HALO_UM = 10.0
ROW_GAP_UM = 20.0
CORRIDOR_UM = (60.0, 120.0)
# The compact derivative states its own core, aspect band, utilization band, corridor and slot in a
# targets file (--targets), so that revision A's outline keeps the targets above.
SLOT_UM = None
ASPECT_BAND = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]

# SRAM rows from south to north, with the orientation that faces the pins to the band
MACRO_ROWS = [
    ("south", "FS", ["u_sram_a1_s1_b0", "u_sram_a1_s1_b1", "u_sram_a1_s1_b2"]),
    ("lower centre", "N", ["u_sram_a1_s0_b0", "u_sram_a1_s0_b1", "u_sram_a1_s0_b2"]),
    ("upper centre", "FS", ["u_sram_a0_s0_b0", "u_sram_a0_s0_b1", "u_sram_a0_s0_b2"]),
    ("north", "N", ["u_sram_a0_s1_b0", "u_sram_a0_s1_b1", "u_sram_a0_s1_b2", "u_sram_profile"]),
]

PIN_EDGES = {
    "west": ["smp_data[*]", "smp_valid", "smp_slot"],
    "east": ["rpt_data[*]", "rpt_valid", "rpt_ready"],
    "south": ["clk_core", "rst_core_n", "pclk", "presetn", "paddr[*]", "psel", "penable", "pwrite",
              "pwdata[*]", "prdata[*]", "pready", "pslverr", "irq_done", "scan_en", "test_mode",
              "scan_in[*]", "scan_out[*]"],
}
APB_PINS = ["paddr[*]", "psel", "penable", "pwrite", "pwdata[*]", "prdata[*]", "pready", "pslverr"]
SUPPLY_NETS = ["VDD", "VSS"]


# LEF
def read_lef(paths):
    sizes = {}
    sites = {}
    directions = {}
    for path in paths:
        kind = name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                # A block opens without a semicolon, unlike a macro's SITE reference
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and words[-1] != ";":
                    kind, name = words[0], words[1]
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    (sizes if kind == "MACRO" else sites)[name] = size
                elif words[0] == "PIN" and kind == "MACRO" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions.setdefault(name, {})[pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = pin = None
    return sizes, sites, directions


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "special_layers": set(),
              "wire_layers": set(), "nets": {}}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = ""
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            body = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                read_component(design, body)
            elif section == "PINS":
                read_pin(design, body)
            elif section == "BLOCKAGES":
                if body.startswith("- PLACEMENT"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", body)]
                    design["blockages"].append(numbers[:4])
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\w+)", body))
            elif section == "NETS":
                design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body))
                read_net(design, body)
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path} has no {key.upper()} line")
    return design


def read_component(design, body):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", body)
    if not match:
        raise ValueError(f"component not understood: {body}")
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
    halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
    design["components"][name.replace("\\", "")] = {
        "master": master,
        "placed": bool(place),
        "x": float(place.group(2)) if place else 0.0,
        "y": float(place.group(3)) if place else 0.0,
        "orient": place.group(4) if place else None,
        "halo": [float(value) for value in halo.groups()] if halo else None,
    }


def read_pin(design, body):
    match = re.match(r"-\s+(\S+)", body)
    if not match:
        raise ValueError(f"pin not understood: {body}")
    name = match.group(1).replace("\\", "")
    net = re.search(r"\+\s+NET\s+(\S+)", body)
    layers = re.findall(r"\+\s+LAYER\s+(\w+)", body)
    places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
    pin = design["pins"].setdefault(name, {"net": net.group(1) if net else name, "layers": [], "places": [],
                                           "direction": direction.group(1) if direction else None})
    pin["layers"] += layers
    pin["places"] += [(float(x), float(y)) for x, y in places]


# Only the connections ahead of the first option are read, because routing points also sit in parentheses
def read_net(design, body):
    head = body.split(" + ", 1)[0].rstrip(" ;")
    match = re.match(r"-\s+(\S+)", head)
    if not match:
        raise ValueError(f"net not understood: {body[:200]}")
    name = match.group(1).replace("\\", "")
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"][name] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in pairs]


# CHECKS
class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_core(report, design, sites):
    units = design["units"]
    boxes = []
    for words in design["rows"]:
        site = sites.get(words[2])
        if site is None:
            raise ValueError(f"row {words[1]} uses site {words[2]}, which no LEF has")
        x, y = float(words[3]) / units, float(words[4]) / units
        count, step = int(words[7]), float(words[11]) / units
        boxes.append((x, y, x + count * step, y + site[1]))
    if not boxes:
        raise ValueError("the DEF has no rows")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    width, height = core[2] - core[0], core[3] - core[1]
    site_width = min(site[0] for site in sites.values())
    row_height = min(site[1] for site in sites.values())
    report.check("core size", abs(width - CORE_UM[0]) <= site_width and abs(height - CORE_UM[1]) <= row_height,
                 f"{width:.2f} x {height:.2f} um against {CORE_UM[0]:.0f} x {CORE_UM[1]:.0f} within a site and a row")
    ratio = width / height
    report.check("aspect", abs(ratio - ASPECT) <= ASPECT_BAND and width > height,
                 f"{ratio:.3f}, long edge east-west, against {ASPECT} +- {ASPECT_BAND}")
    if SLOT_UM is not None:
        units = design["units"]
        die = [value / units for value in design["die"]]
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        report.check("slot", die_width <= SLOT_UM[0] and die_height <= SLOT_UM[1],
                     f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:,.0f} um2) "
                     f"in a slot of {SLOT_UM[0]:.0f} x {SLOT_UM[1]:.0f} um")
    return core


def macro_boxes(design, sizes):
    units = design["units"]
    macros = {}
    for name, component in design["components"].items():
        match = re.match(r"(u_sram_[a-z0-9_]+)[./]u_macro$", name)
        if not match:
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] / units, component["y"] / units
        macros[match.group(1)] = dict(component, box=(x, y, x + width, y + height))
    return macros


def check_macros(report, design, macros, core):
    expected = [name for _, _, names in MACRO_ROWS for name in names]
    missing = [name for name in expected if name not in macros]
    extra = [name for name in macros if name not in expected]
    report.check("SRAM instances", not missing and not extra,
                 f"{len(macros)} found" + (f", missing {missing}" if missing else "") + (f", unplanned {extra}" if extra else ""))
    if missing:
        return

    # Orientation and row of each SRAM
    bottoms = []
    for row, orient, names in MACRO_ROWS:
        heights = {round(macros[name]["box"][1], 3) for name in names}
        wrong = [f"{name} {macros[name]['orient']}" for name in names if macros[name]["orient"] != orient]
        report.check(f"{row} row orientation", not wrong, f"{orient} expected" + (f", found {wrong}" if wrong else ""))
        report.check(f"{row} row line", len(heights) == 1 and all(macros[name]["placed"] for name in names),
                     f"{', '.join(names)} with lower edges at {sorted(heights)} um")
        bottoms.append((row, min(heights), max(macros[name]["box"][3] for name in names)))
    order = [row for row, _, _ in sorted(bottoms, key=lambda entry: entry[1])]
    report.check("row order", order == [row for row, _, _ in MACRO_ROWS], f"south to north {order}")

    south, lower, upper, north = bottoms
    slack = 3.78
    report.check("south row at the core edge", south[1] - core[1] <= slack, f"{south[1] - core[1]:.2f} um above it")
    report.check("north row at the core edge", core[3] - north[2] <= slack, f"{core[3] - north[2]:.2f} um below it")
    # The centre rows keep one empty row between them, since the kit wants 1.8 um between their wells
    # (NW.b1), and no more.
    report.check("centre rows back to back", 1.8 <= upper[1] - lower[2] <= 2 * slack,
                 f"{upper[1] - lower[2]:.2f} um between them")
    band_lower = lower[1] - south[2]
    band_upper = north[1] - upper[2]
    report.check("bands equal", abs(band_lower - band_upper) <= slack + 0.01,
                 f"band L {band_lower:.2f} um, band U {band_upper:.2f} um")

    # West corridor and gaps within each row
    for row, _, names in MACRO_ROWS:
        boxes = [macros[name]["box"] for name in names]
        corridor = boxes[0][0] - core[0]
        report.check(f"{row} row corridor", CORRIDOR_UM[0] <= corridor <= CORRIDOR_UM[1],
                     f"first SRAM {corridor:.2f} um from the west core edge, {CORRIDOR_UM} allowed")
        gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        report.check(f"{row} row gaps", all(ROW_GAP_UM <= gap <= ROW_GAP_UM + 1 for gap in gaps),
                     f"{', '.join(f'{gap:.2f}' for gap in gaps)} um west to east, {ROW_GAP_UM} um planned")

    # Halos and overlaps
    units = design["units"]
    wrong = [name for name, macro in macros.items()
             if not macro["halo"] or any(abs(value / units - HALO_UM) > 1e-6 for value in macro["halo"])]
    report.check("halos", not wrong, f"{HALO_UM} um on every side" + (f", not on {wrong}" if wrong else ""))
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(macros[a]["box"], macros[b]["box"])]
    inside = all(core[0] <= m["box"][0] and core[1] <= m["box"][1] and m["box"][2] <= core[2] and m["box"][3] <= core[3]
                 for m in macros.values())
    report.check("SRAMs inside the core, apart", inside and not clashes, f"overlaps {clashes}" if clashes else "none overlap")


def check_keepouts(report, design, sizes, macros):
    units = design["units"]
    keepouts = [(name, (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM))
                for name, box in ((name, macro["box"]) for name, macro in macros.items())]
    keepouts += [(f"blockage {i}", tuple(value / units for value in box)) for i, box in enumerate(design["blockages"])]
    gaps_blocked = sum(1 for name, _ in keepouts if name.startswith("blockage"))
    macro_names = {name for name, component in design["components"].items() if re.search(r"[./]u_macro$", name)}
    intruders = []
    unplaced = 0
    for name, component in design["components"].items():
        if name in macro_names:
            continue
        if not component["placed"]:
            unplaced += 1
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] / units, component["y"] / units
        box = (x, y, x + width, y + height)
        for keepout, area in keepouts:
            if overlaps(box, area):
                intruders.append(f"{name} in {keepout}")
                break
    report.check("placed cells", unplaced == 0, f"{unplaced} cells unplaced")
    report.check("keep-outs", not intruders and gaps_blocked > 0,
                 f"{len(intruders)} cells inside a halo or a gap blockage ({gaps_blocked} gap blockages)"
                 + (f", such as {intruders[:5]}" if intruders else ""))


def check_utilization(report, design, sizes, core):
    units = design["units"]
    area = 0.0
    for component in design["components"].values():
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    report.check("utilization", UTILIZATION_PCT[0] <= percent <= UTILIZATION_PCT[1],
                 f"{percent:.2f}% (cells and SRAMs {area / 1e6:.3f} mm2 over {core_area / 1e6:.3f} mm2), "
                 f"band {UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%")


# Nearest die edge of each signal pin, or None where a pin is not placed exactly once
def pin_edges(design):
    units = design["units"]
    die = [value / units for value in design["die"]]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["net"] in SUPPLY_NETS:
            continue
        if len(pin["places"]) != 1:
            edges[name] = None
            continue
        x, y = (value / units for value in pin["places"][0])
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[name] = (min(distance, key=distance.get), x, y)
    return edges


def check_pins(report, design, macros):
    sides = {}
    wrong = []
    for name, place in pin_edges(design).items():
        if place is None:
            wrong.append(f"{name} placed {len(design['pins'][name]['places'])} times")
            continue
        edge, x, y = place
        sides[name] = place
        planned = [side for side, patterns in PIN_EDGES.items() if matches(name, patterns)]
        if not planned:
            wrong.append(f"{name} is not in the plan")
        elif edge != planned[0]:
            wrong.append(f"{name} on the {edge} edge, planned {planned[0]}")
    for side, patterns in PIN_EDGES.items():
        count = sum(1 for edge, _, _ in sides.values() if edge == side)
        print(f"     {side}: {count} pins")
    north = [name for name, (edge, _, _) in sides.items() if edge == "north"]
    report.check("pin sides", not wrong, f"{len(sides) - len(wrong)} of {len(sides)} signal pins on their planned edges"
                 + (f"; {wrong[:8]}" if wrong else ""))
    report.check("no north pins", not north, f"{len(north)} on the north edge" + (f": {north[:8]}" if north else ""))
    if wrong:
        return

    # Samples beside the centre rows, clk_core just east of the south row, pclk beside the APB pins
    lower = macros["u_sram_a1_s0_b0"]["box"]
    upper = macros["u_sram_a0_s0_b0"]["box"]
    samples = [y for name, (_, _, y) in sides.items() if matches(name, PIN_EDGES["west"])]
    report.check("sample pins at mid-height", all(lower[1] <= y <= upper[3] for y in samples),
                 f"{min(samples):.2f} to {max(samples):.2f} um, centre rows {lower[1]:.2f} to {upper[3]:.2f} um")
    south_end = macros["u_sram_a1_s1_b2"]["box"][2]
    clock_x = sides["clk_core"][1]
    report.check("clk_core east of the south row", 0 <= clock_x - south_end <= 3 * HALO_UM,
                 f"{clock_x - south_end:.2f} um east of it")
    apb = [x for name, (_, x, _) in sides.items() if matches(name, APB_PINS)]
    pclk_x = sides["pclk"][1]
    nearest = min(abs(x - pclk_x) for x in apb)
    report.check("pclk beside the APB pins", nearest <= 3 * HALO_UM, f"{nearest:.2f} um from the nearest")


# Order of the signal pins along each edge against another layout of the block, whose outline may
# differ: west and east from south to north, south from west to east.
def check_pin_order(report, design, reference_path):
    reference = read_def(reference_path)
    orders = []
    for layout in (design, reference):
        edges = {}
        for name, place in pin_edges(layout).items():
            if place is not None:
                edge, x, y = place
                edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
        orders.append({edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()})
    own, theirs = orders
    differ = []
    for edge in sorted(set(own) | set(theirs)):
        mine, other = own.get(edge, []), theirs.get(edge, [])
        if mine != other:
            position = next((i for i, (a, b) in enumerate(zip(mine, other)) if a != b), min(len(mine), len(other)))
            differ.append(f"{edge}: {len(mine)} pins against {len(other)}, first difference at {position}"
                          + (f" ({mine[position]} against {other[position]})" if position < min(len(mine), len(other)) else ""))
    report.check("pin order", not differ,
                 f"{sum(len(pins) for pins in own.values())} signal pins in the order of {reference_path} along each edge"
                 + (f"; {differ}" if differ else ""))


def check_layers(report, design, settings):
    pin_layers = {layer for name, pin in design["pins"].items() if pin["net"] not in SUPPLY_NETS for layer in pin["layers"]}
    supply_layers = {layer for name, pin in design["pins"].items() if pin["net"] in SUPPLY_NETS for layer in pin["layers"]}
    low, high = settings["signal_layers"]
    in_range = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    report.check("signal routing layers", in_range, f"{low} to {high} set, {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} allowed")
    report.check("signal pin layers", pin_layers <= set(SIGNAL_LAYERS), f"{sorted(pin_layers)}")
    report.check("signal wire layers", design["wire_layers"] <= set(SIGNAL_LAYERS),
                 f"{sorted(design['wire_layers']) or 'no wires yet'}")
    report.check("supply layers", design["special_layers"] <= set(SUPPLY_LAYERS) and supply_layers == {"TopMetal1"},
                 f"grid on {sorted(design['special_layers'])}, supply pins on {sorted(supply_layers)}")


# SCAN
class Netlist:
    def __init__(self, design, directions):
        self.masters = {name: component["master"] for name, component in design["components"].items()}
        self.directions = directions
        self.ports = design["pins"]
        self.nets = design["nets"]
        self.net_of = {}
        for net, pairs in self.nets.items():
            for pair in pairs:
                self.net_of[pair] = net
        self.sources = {}

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"]) if port else None
        return self.directions.get(self.masters.get(owner), {}).get(pin)

    def pins(self, owner):
        return self.directions.get(self.masters.get(owner), {})

    def driver(self, net):
        drivers = [pair for pair in self.nets.get(net, []) if self.direction(*pair) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    # Driver of a net behind buffers and inverters: (owner, pin, inverted), owner "PIN" for a port
    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        inverted = 0
        seen = set()
        start = net
        while True:
            driver = self.driver(net)
            if driver is None or net in seen:
                result = (None, net, inverted)
                break
            seen.add(net)
            kind = buffer_kind(self.masters.get(driver[0], ""))
            if driver[0] == "PIN" or not kind:
                result = (driver[0], driver[1], inverted)
                break
            inverted ^= kind == "inv"
            net = self.net_of.get((driver[0], "A"))
        self.sources[start] = result
        return result

    # Clock net back through the clock tree and the clock gates to its port
    def clock_root(self, net, cache):
        path = []
        root = None
        for _ in range(64):
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            driver = self.driver(net)
            if driver is None:
                root = f"undriven net {net}"
                break
            owner, pin = driver
            master = self.masters.get(owner, "")
            if owner == "PIN":
                root = pin
                break
            if buffer_kind(master):
                net = self.net_of.get((owner, "A"))
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.net_of.get((owner, "CLK"))
            else:
                root = f"{owner} ({master})"
                break
        else:
            root = f"loop at net {net}"
        for step in path:
            cache[step] = root
        return root

    # Scan data pins and scan outputs that a net reaches through buffers, inverters, hold delays and
    # the test-mode AND in front of each scan output: (owner, pin, inverted, cells passed)
    def scan_loads(self, net):
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            net, inverted, cells = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.nets.get(net, []):
                if self.direction(owner, pin) != "INPUT":
                    continue
                if owner == "PIN":
                    if SCAN_OUT.match(pin):
                        found.append((owner, pin, inverted, cells))
                    continue
                master = self.masters[owner]
                kind = buffer_kind(master)
                if pin == "SCD":
                    found.append((owner, pin, inverted, cells))
                elif kind:
                    output = "Y" if kind == "inv" else "X"
                    stack.append((self.net_of.get((owner, output)), inverted ^ (kind == "inv"), cells + [master]))
                elif TEST_GATE.match(master) and pin in ("A", "B"):
                    other = self.source(self.net_of.get((owner, "B" if pin == "A" else "A")))
                    if other == ("PIN", "test_mode", 0):
                        stack.append((self.net_of.get((owner, "X")), inverted, cells + [master]))
        return found


BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TEST_GATE = re.compile(r"sg13g2_and2_\d+$")
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")
# A synchronizer's first stage is the register first_stage of the synchronizer module, which the
# reset synchronizer also holds. Synthesis names the flop after the register, bit and cell type.
FIRST_STAGE = re.compile(r"(^|\.)first_stage(\[\d+\])?\$")
CHAIN_CLOCKS = ["clk_core"] * 8 + ["pclk"]
CLOCKS = ["clk_core", "pclk"]


def buffer_kind(master):
    match = BUFFER.match(master)
    return match and ("inv" if match.group(1) == "inv" else "buf")


def read_chain_record(path):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 3 or not words[0].isdigit():
                raise ValueError(f"{path}:{number} not understood: {line.strip()}")
            chains.setdefault(int(words[0]), []).append((words[1], words[2].replace("\\", "")))
    return chains


def check_scan(report, design, directions, record_path):
    netlist = Netlist(design, directions)
    registers = sorted(name for name, master in netlist.masters.items()
                       if {"CLK", "Q"} <= set(netlist.pins(name)) and netlist.direction(name, "Q") == "OUTPUT")
    scan_flops = {name for name in registers if "SCD" in netlist.pins(name)}

    # Spare flip-flops of a pool: named spare_, every input held by a tie cell and Q unloaded. They
    # join no clock and no chain until a metal change connects them.
    cache = {}
    spares = set()
    for name in scan_flops:
        if not name.startswith("spare_"):
            continue
        inputs_tied = all(netlist.clock_root(netlist.net_of.get((name, pin)), cache).endswith(("(sg13g2_tielo)", "(sg13g2_tiehi)"))
                          for pin, direction in netlist.pins(name).items() if direction == "INPUT")
        q_net = netlist.net_of.get((name, "Q"))
        if inputs_tied and (q_net is None or len(netlist.nets.get(q_net, [])) <= 1):
            spares.add(name)
    if spares:
        print(f"     spare flip-flops with every input tied, left out: {len(spares)}")
    registers = [name for name in registers if name not in spares]
    scan_flops -= spares

    # Clock of every register
    clock_of = {name: netlist.clock_root(netlist.net_of.get((name, "CLK")), cache) for name in registers}
    strays = sorted(f"{name} from {root}" for name, root in clock_of.items() if root not in CLOCKS)
    counts = ", ".join(f"{sum(1 for root in clock_of.values() if root == clock)} on {clock}" for clock in CLOCKS)
    report.check("register clocks", not strays and registers,
                 f"{len(registers)} registers traced to their clock port, {counts}" + (f"; {strays[:5]}" if strays else ""))

    # Synchronizer first stages
    first_stages = {name for name in registers if FIRST_STAGE.search(name)}
    plain = set(registers) - scan_flops
    domains = {clock_of[name] for name in first_stages}
    report.check("synchronizer first stages", first_stages and first_stages == plain and domains == set(CLOCKS),
                 f"{len(first_stages)} found by name, {len(plain)} registers without scan, first stages on {sorted(domains)}"
                 + (f"; scanned {sorted(first_stages - plain)[:5]}" if first_stages - plain else "")
                 + (f"; plain but no first stage {sorted(plain - first_stages)[:5]}" if plain - first_stages else ""))

    # Scan ports
    inputs = {int(SCAN_IN.match(name).group(1)): name for name in design["pins"] if SCAN_IN.match(name)}
    outputs = {int(SCAN_OUT.match(name).group(1)): name for name in design["pins"] if SCAN_OUT.match(name)}
    expected = set(range(len(CHAIN_CLOCKS)))
    report.check("scan ports", set(inputs) == expected and set(outputs) == expected,
                 f"scan_in {sorted(inputs)}, scan_out {sorted(outputs)}, chains 0 to {len(CHAIN_CLOCKS) - 1} planned")
    edges = pin_edges(design)
    off_south = sorted(name for name in list(inputs.values()) + list(outputs.values())
                       if not edges.get(name) or edges[name][0] != "south")
    report.check("scan ports on the south edge", not off_south,
                 f"{len(inputs) + len(outputs) - len(off_south)} of {len(inputs) + len(outputs)}"
                 + (f"; not {off_south}" if off_south else ""))

    # Chains from scan_in to scan_out
    chain_of = {}
    chains = {}
    breaks = []
    through = {}
    for chain in sorted(inputs):
        flops = []
        net = netlist.net_of.get(("PIN", inputs[chain]))
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                kind = "stops" if not loads else f"forks to {[owner if owner != 'PIN' else pin for owner, pin, _, _ in loads][:4]}"
                breaks.append(f"chain {chain} {kind} after {len(flops)} flops at net {net}")
                break
            owner, pin, inverted, cells = loads[0]
            for cell in cells:
                through[cell] = through.get(cell, 0) + 1
            if inverted:
                breaks.append(f"chain {chain} inverts before {owner if owner != 'PIN' else pin}")
            if owner == "PIN":
                if pin != outputs.get(chain):
                    breaks.append(f"chain {chain} ends on {pin}")
                break
            if owner in chain_of:
                breaks.append(f"chain {chain} runs into {owner} of chain {chain_of[owner]}")
                break
            chain_of[owner] = chain
            flops.append(owner)
            net = netlist.net_of.get((owner, "Q"))
        chains[chain] = flops
    report.check("scan chains continuous", not breaks and len(chains) == len(CHAIN_CLOCKS),
                 f"{len(chains)} chains traced from scan_in to scan_out through "
                 + (", ".join(f"{count} {cell}" for cell, count in sorted(through.items())) or "no cells")
                 + (f"; {breaks[:4]}" if breaks else ""))
    unchained = sorted(scan_flops - set(chain_of))
    report.check("scan flops on one chain each", not unchained and set(chain_of) == scan_flops,
                 f"{len(chain_of)} of {len(scan_flops)} scan flops on a chain" + (f"; not {unchained[:5]}" if unchained else ""))

    for chain, flops in sorted(chains.items()):
        clocks = sorted({clock_of[name] for name in flops})
        ends = f"{flops[0]} -> {flops[-1]}" if flops else "empty"
        print(f"     chain {chain}: {len(flops)} flops on {', '.join(clocks) or 'no clock'}, {ends}")
    mixed = [f"chain {chain} on {sorted({clock_of[name] for name in flops})}" for chain, flops in sorted(chains.items())
             if chain < len(CHAIN_CLOCKS) and {clock_of[name] for name in flops} != {CHAIN_CLOCKS[chain]}]
    report.check("scan chain clocks", not mixed and len(chains) == len(CHAIN_CLOCKS),
                 f"chains 0 to 7 on clk_core, chain 8 on pclk" + (f"; {mixed}" if mixed else ""))
    core_lengths = [len(chains.get(chain, [])) for chain, clock in enumerate(CHAIN_CLOCKS) if clock == "clk_core"]
    report.check("clk_core chains balanced", max(core_lengths) - min(core_lengths) <= 1,
                 f"{min(core_lengths)} to {max(core_lengths)} flops, one flop apart allowed")
    apb_scan = {name for name in scan_flops if clock_of[name] == "pclk"}
    apb_chain = set(chains.get(len(CHAIN_CLOCKS) - 1, []))
    report.check("pclk chain complete", apb_scan == apb_chain and apb_chain,
                 f"chain 8 holds {len(apb_chain)} of {len(apb_scan)} pclk scan flops")
    on_chain = sorted(name for name in first_stages if name in chain_of)
    ending = sorted(f"chain {chain}" for chain, flops in chains.items() if flops and flops[-1] in first_stages)
    report.check("no chain ends on a first stage", not on_chain and not ending,
                 f"{len(first_stages)} first stages against {len(chains)} chains"
                 + (f"; first stages on chains {on_chain[:5]}" if on_chain else "") + (f"; {ending}" if ending else ""))

    # Chain record of the stitch
    if record_path is None:
        print("SKIP scan chain record: no scan_chains.txt given or beside the DEF, chains judged from the DEF alone")
        return
    record = read_chain_record(record_path)
    differ = []
    for chain in sorted(set(record) | set(chains)):
        listed = record.get(chain, [])
        traced = chains.get(chain, [])
        if [name for _, name in listed] != traced:
            position = next((i for i, (a, b) in enumerate(zip([name for _, name in listed], traced)) if a != b),
                            min(len(listed), len(traced)))
            differ.append(f"chain {chain} ({len(listed)} listed, {len(traced)} traced, first difference at {position})")
        elif any(clock != clock_of[name] for clock, name in listed):
            differ.append(f"chain {chain} clocks")
    report.check("scan chain record", not differ,
                 f"order and clocks of {sum(len(flops) for flops in record.values())} flops in {record_path} against the DEF"
                 + (f"; {differ[:4]}" if differ else ""))


def read_targets(path):
    global CORE_UM, ASPECT, ASPECT_BAND, UTILIZATION_PCT, CORRIDOR_UM, SLOT_UM
    with open(path) as text:
        targets = json.load(text)
    known = {"core_um", "aspect", "aspect_band", "utilization_pct", "corridor_um", "slot_um"}
    if set(targets) != known:
        raise ValueError(f"keys {sorted(targets)}, expected {sorted(known)}")
    pairs = [tuple(float(value) for value in targets[key]) for key in ("core_um", "utilization_pct", "corridor_um", "slot_um")]
    if any(len(pair) != 2 for pair in pairs):
        raise ValueError("core_um, utilization_pct, corridor_um and slot_um take two numbers each")
    CORE_UM, UTILIZATION_PCT, CORRIDOR_UM, SLOT_UM = pairs
    ASPECT, ASPECT_BAND = float(targets["aspect"]), float(targets["aspect_band"])
    print(f"     targets from {path}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", help="the flow's settings record (default: srch_settings.json beside the DEF)")
    parser.add_argument("--chains", help="the stitch's chain record (default: scan_chains.txt beside the DEF, if there)")
    parser.add_argument("--order-of", help="another layout's DEF whose pin order along each edge this one must keep")
    parser.add_argument("--targets", help="a layout's own targets (JSON: core_um, aspect, aspect_band, utilization_pct, "
                        "corridor_um, slot_um), in place of revision A's")
    args = parser.parse_args()
    if args.targets:
        try:
            read_targets(args.targets)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL input: targets {args.targets}: {error}")
            return 2

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef")
             for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]
    folder = os.path.dirname(os.path.abspath(args.def_file))
    settings_file = args.settings or os.path.join(folder, "srch_settings.json")
    record = args.chains
    if record is None and os.path.exists(os.path.join(folder, "scan_chains.txt")):
        record = os.path.join(folder, "scan_chains.txt")
    try:
        sizes, sites, directions = read_lef(lefs)
        design = read_def(args.def_file)
        with open(settings_file) as text:
            settings = json.load(text)
        if record is not None and not os.path.exists(record):
            raise ValueError(f"no chain record {record}")
        unknown = sorted({c["master"] for c in design["components"].values()} - set(sizes))
        if unknown:
            raise ValueError(f"masters without a LEF size: {unknown}")
        if not design["nets"]:
            raise ValueError(f"{args.def_file} has no NETS")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"     {args.def_file}: {len(design['components'])} components, {len(design['nets'])} nets")
    report = Report()
    core = check_core(report, design, sites)
    macros = macro_boxes(design, sizes)
    check_macros(report, design, macros, core)
    check_utilization(report, design, sizes, core)
    check_keepouts(report, design, sizes, macros)
    if all(name in macros for name in ("u_sram_a1_s0_b0", "u_sram_a0_s0_b0", "u_sram_a1_s1_b2")):
        check_pins(report, design, macros)
    else:
        report.check("pin sides", False, "SRAMs missing, pin positions not judged")
    if args.order_of:
        try:
            check_pin_order(report, design, args.order_of)
        except (OSError, ValueError, KeyError) as error:
            report.check("pin order", False, f"stopped on {error!r}")
    check_layers(report, design, settings)
    try:
        check_scan(report, design, directions, record)
    except (OSError, ValueError, KeyError) as error:
        report.check("scan checks", False, f"stopped on {error!r}")
    print(f"{'FAIL' if report.misses else 'PASS'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
