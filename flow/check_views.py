#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOP = "srch"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CLOCKS = ["clk_core", "pclk"]

VIEWS = (["srch.gds", "srch.lef", "srch.v", "srch_power.v"]
         + [f"srch_{corner}.lib" for corner in CORNERS]
         + [f"{corner}.spef" for corner in CORNERS]
         + [f"srch_{mode}.sdc" for mode in MODES])


def read(path):
    with open(path, errors="replace") as file:
        return file.read()


# NETLIST PORTS
def netlist_ports(text):
    header = re.search(rf"^module {TOP}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {TOP} header")
    body = text[header.end():]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    listed = [word.strip() for word in header.group(1).split(",")]
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise ValueError(f"ports without a declaration: {' '.join(undeclared[:5])}")
    return ports


# LEF ABSTRACT
def lef_macro(text):
    macro = re.search(rf"^MACRO {TOP}\b(.*?)^END {TOP}\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {TOP}")
    body = macro.group(1)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
        layers = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                    layers.add(layer)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}
    obstructions = set()
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        obstructions.update(re.findall(r"^\s*LAYER (\S+)", block, re.M))
    return pins, obstructions


# LIBERTY MODEL
def liberty_pins(text):
    cell = re.search(rf'^\s*cell\s*\(\s*"?{TOP}"?\s*\)', text, re.M)
    if not cell:
        raise ValueError(f"no cell {TOP}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M))


# Body of the group that opens at a brace, up to its matching brace.
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("a group is not closed")


# Clock-to-output delays of each output pin: the least and greatest value of its cell_rise and
# cell_fall tables under edge-triggered arcs.
def output_delays(text):
    delays = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        body = group_body(text, match.end() - 1)
        if not re.search(r"direction\s*:\s*output", body):
            continue
        values = []
        for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc_body = group_body(body, arc.end() - 1)
            if not re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)", arc_body):
                continue
            for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", arc_body, re.S):
                values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table)]
        if values:
            delays[match.group(1)] = (min(values), max(values))
    return delays


# Clock insertion of each clock port: the rising min and max clock tree paths at the smallest input slew.
def clock_insertion(text):
    found = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        body = group_body(text, match.end() - 1)
        for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc_body = group_body(body, arc.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", arc_body)
            table = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*(-?[\d.]+)", arc_body)
            if kind and table:
                found.setdefault(match.group(1), {})[kind.group(1)] = float(table.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="views folder of one revision")
    args = parser.parse_args()
    results = []
    notes = {}

    def record(name, faults):
        results.append((name, faults))

    # PRESENCE
    missing = []
    for view in VIEWS:
        path = os.path.join(args.views, view)
        if not os.path.isfile(path):
            missing.append(f"{view} is missing")
        elif os.path.getsize(path) == 0:
            missing.append(f"{view} is empty")
    record("every view present", missing)
    present = [view for view in VIEWS if os.path.isfile(os.path.join(args.views, view))
               and os.path.getsize(os.path.join(args.views, view)) > 0]

    def view_path(name):
        return os.path.join(args.views, name)

    ports = {}
    if "srch.v" in present:
        try:
            ports = netlist_ports(read(view_path("srch.v")))
            record("netlist ports", [] if ports else ["the netlist declares no ports"])
        except ValueError as error:
            record("netlist ports", [str(error)])
    else:
        record("netlist ports", ["no netlist to read the ports from"])

    # LEF PINS
    if "srch.lef" in present and ports:
        faults = []
        try:
            pins, obstructions = lef_macro(read(view_path("srch.lef")))
        except ValueError as error:
            pins, obstructions = {}, set()
            faults.append(str(error))
        for port in ports:
            if port not in pins:
                faults.append(f"no LEF pin {port}")
            elif not pins[port]["layers"]:
                faults.append(f"LEF pin {port} has no shape on a layer")
        for port in pins:
            if port not in ports and port not in SUPPLY_PINS:
                faults.append(f"LEF pin {port} is no port of the netlist")
        record("LEF pins", faults)

        faults = []
        for name, use in SUPPLY_PINS.items():
            if name not in pins:
                faults.append(f"no supply pin {name}")
                continue
            if pins[name]["use"] != use:
                faults.append(f"{name} has USE {pins[name]['use']}, not {use}")
            if pins[name]["layers"] != {SUPPLY_LAYER}:
                faults.append(f"{name} is on {' '.join(sorted(pins[name]['layers'])) or 'no layer'}, not {SUPPLY_LAYER} alone")
        record("LEF supply pins", faults)

        faults = []
        expected = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", SUPPLY_LAYER}
        if expected - obstructions:
            faults.append(f"no obstruction on {' '.join(sorted(expected - obstructions))}")
        used = obstructions | set().union(*(pin["layers"] for pin in pins.values())) if pins else obstructions
        if CHIP_LAYER in used:
            faults.append(f"the abstract takes {CHIP_LAYER}, which belongs to the chip")
        body = read(view_path("srch.lef"))
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            faults.append("the abstract has no SIZE")
        else:
            width, height = float(size.group(1)), float(size.group(2))
            covered = set()
            for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
                for layer, rects in re.findall(r"^\s*LAYER (\S+) ;(.*?)(?=^\s*LAYER |\Z)", block, re.S | re.M):
                    for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
                        x1, y1, x2, y2 = (float(v) for v in rect)
                        if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height:
                            covered.add(layer)
            if expected - covered:
                faults.append(f"obstructions leave part of the outline free on {' '.join(sorted(expected - covered))}")
        record("LEF obstructions", faults)
    else:
        record("LEF pins", ["no LEF or no netlist ports to compare"])

    # LIBERTY PORTS
    delays = {}
    for corner in CORNERS:
        name = f"srch_{corner}.lib"
        if name not in present or not ports:
            record(f"Liberty {corner} ports", [f"no {name} or no netlist ports to compare"])
            continue
        text = read(view_path(name))
        try:
            lib_pins = liberty_pins(text)
        except ValueError as error:
            record(f"Liberty {corner} ports", [str(error)])
            continue
        record(f"Liberty {corner} ports", [f"{name} lacks port {port}" for port in ports if port not in lib_pins])
        delays[corner] = output_delays(text)
        for clock, times in sorted(clock_insertion(text).items()):
            print(f"clock tree {clock} {corner}: min {times.get('min', float('nan')):.3f} ns, "
                  f"max {times.get('max', float('nan')):.3f} ns at zero input slew")

    # CORNER ORDER
    # Each output's clock-to-output delay must fall from slow to typical to fast. A model written with
    # several corners loaded gets the slow delays at every corner.
    if len(delays) == len(CORNERS):
        # Constant outputs, and the scan outputs held low in the functional mode, have no arc at all.
        faults = []
        outputs = [port for port, direction in ports.items() if direction == "output"]
        compared = 0
        for port in outputs:
            found = [corner for corner in CORNERS if port in delays[corner]]
            if not found:
                continue
            if len(found) < len(CORNERS):
                faults.append(f"{port} has a clock-to-output arc at {' '.join(found)} only")
                continue
            compared += 1
            slow, typ, fast = (delays[corner][port] for corner in CORNERS)
            if not (fast[0] < typ[0] < slow[0] and fast[1] < typ[1] < slow[1]):
                faults.append(f"{port} clock-to-output slow {slow}, typ {typ}, fast {fast} ns")
        if not compared:
            faults.append("no output has a clock-to-output arc")
        notes["clock-to-output by corner"] = f"{compared} of {len(outputs)} outputs have arcs, each faster at fast than at slow"
        record("clock-to-output by corner", faults)
    else:
        record("clock-to-output by corner", ["not every corner's model could be read"])

    # SPEF
    for corner in CORNERS:
        name = f"{corner}.spef"
        if name not in present:
            record(f"SPEF {corner}", [f"no {name}"])
            continue
        with open(view_path(name), errors="replace") as file:
            head = file.read(2000)
        record(f"SPEF {corner}", [] if re.search(rf'^\*DESIGN "{TOP}"', head, re.M) else [f"{name} is not a SPEF of {TOP}"])

    # STANDALONE SDC
    # A mode file must hold no sourced file and no procs, define both clocks and give every port but
    # the clocks a delay. Its written copy must read back to the same clocks, port times and slacks.
    for mode in MODES:
        name = f"srch_{mode}.sdc"
        if name not in present:
            record(f"SDC {mode}", [f"no {name}"])
            continue
        text = read(view_path(name))
        faults = [f"{name} line {number}: {line.split()[0]}"
                  for number, line in enumerate(text.splitlines(), 1)
                  if re.match(r"\s*(source|proc|package|namespace)\b", line)]
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock} .*\[get_ports \{{{clock}\}}\]", text, re.M):
                faults.append(f"{name} defines no clock {clock}")
        delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]\s*$", text, re.M))
        for port in ports:
            if port not in CLOCKS and port not in delayed:
                faults.append(f"{name} gives {port} no delay")
        source = view_path(f"reports/srch_{mode}_source.txt")
        readback = view_path(f"reports/srch_{mode}_readback.txt")
        if not (os.path.isfile(source) and os.path.isfile(readback)):
            faults.append(f"no read-back summary of {name}")
        elif read(source) != read(readback) or not read(source).strip():
            faults.append(f"{name} reads back to other clocks, port times or slacks than its mode file")
        record(f"SDC {mode}", faults)

    failed = 0
    for name, faults in results:
        if faults:
            failed += 1
            print(f"FAIL {name}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
            for fault in faults[1:10]:
                print(f"  {fault}")
        else:
            print(f"PASS {name}:" + (f" {notes[name]}" if name in notes else ""))
    print(f"views {args.views}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
