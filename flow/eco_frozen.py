#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_PORTS = ["clk_core", "pclk"]
# Clock tree cells and the pin that passes the clock through each
TREE_CELLS = [(re.compile(r"^sg13g2_buf_\d+$"), "A", "X"), (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y"),
              (re.compile(r"^sg13g2_\w*lgcp_\d+$"), "CLK", "GCLK")]
FLOP = re.compile(r"^sg13g2_s?df\w+$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# DEF
# Statements of each section, joined into one line each. The special nets are kept as text, since
# the grid must stay exactly as it was.
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "die": None}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    design["die"] = stripped
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            body = " ".join(statement.split())
            statement = ""
            if section == "COMPONENTS":
                name, master, rest = COMPONENT.match(body).groups()
                place = PLACE.search(rest)
                design["components"][name] = (master, place.groups() if place else None)
            elif section == "PINS":
                design["pins"][body.split()[1]] = body
            elif section == "SPECIALNETS":
                design["special"].append(body)
            elif section == "NETS":
                name = body.split()[1]
                head = body.split(" + ")[0]
                design["nets"][name] = set(CONNECTION.findall(head))
    for key in ("die",):
        if design[key] is None:
            sys.exit(f"{path}: no {key} line")
    if not design["components"] or not design["nets"] or not design["special"]:
        sys.exit(f"{path}: a COMPONENTS, NETS or SPECIALNETS section is missing or empty")
    return design


# CLOCK TREE
# From each clock port through buffers, inverters and clock gates: the cells of the tree and the
# nets that they drive.
def clock_tree(design):
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    cells = set()
    nets = set()
    pending = [net_of[("PIN", port)] for port in CLOCK_PORTS if ("PIN", port) in net_of]
    if len(pending) != len(CLOCK_PORTS):
        sys.exit(f"a clock port of {CLOCK_PORTS} is on no net")
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for owner, pin in design["nets"][net]:
            master = design["components"].get(owner, (None,))[0]
            for pattern, input_pin, output_pin in TREE_CELLS:
                if master and pattern.match(master) and pin == input_pin:
                    cells.add(owner)
                    if (owner, output_pin) in net_of:
                        pending.append(net_of[(owner, output_pin)])
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the database that the ECO started from")
    parser.add_argument("changed", help="DEF after the ECO")
    arguments = parser.parse_args()
    before = read_def(arguments.start)
    after = read_def(arguments.changed)
    failed = False

    def check(name, faults, detail):
        nonlocal failed
        if faults:
            failed = True
            print(f"FAIL {name}: {len(faults)} differences, such as {faults[0]}")
        else:
            print(f"PASS {name}: {detail}")

    # MACROS
    macros = sorted(name for name, (master, _) in before["components"].items() if not master.startswith("sg13g2_"))
    check("macros", [name for name in macros if after["components"].get(name) != before["components"][name]]
          + [name for name, (master, _) in after["components"].items()
             if not master.startswith("sg13g2_") and name not in before["components"]],
          f"{len(macros)} macros in the same places")

    # OUTLINE AND PINS
    check("outline", [] if before["die"] == after["die"] else [after["die"]], before["die"])
    check("pins", [name for name in sorted(set(before["pins"]) | set(after["pins"]))
                   if before["pins"].get(name) != after["pins"].get(name)],
          f"{len(before['pins'])} pins with the same shapes and places")

    # POWER GRID
    grid = [f"statement {index}" for index, (old, new) in enumerate(zip(before["special"], after["special"])) if old != new]
    if len(before["special"]) != len(after["special"]):
        grid.append(f"{len(before['special'])} special nets before, {len(after['special'])} after")
    check("power grid", grid, f"{len(before['special'])} special nets unchanged")

    # CLOCK TREE
    # The tree's cells keep master and place. Its nets keep every pin, and only flops that the ECO
    # added may join them, by their clock pins.
    cells, nets = clock_tree(before)
    new_cells, new_nets = clock_tree(after)
    faults = [f"tree cell {name} added" for name in sorted(new_cells - cells)]
    faults += [f"tree cell {name} removed" for name in sorted(cells - new_cells)]
    faults += [f"tree cell {name} changed" for name in sorted(cells & new_cells)
               if before["components"][name] != after["components"][name]]
    faults += [f"tree net {name} added" for name in sorted(new_nets - nets)]
    faults += [f"tree net {name} removed" for name in sorted(nets - new_nets)]
    joined = 0
    for net in sorted(nets & new_nets):
        old = before["nets"][net]
        new = after["nets"][net]
        faults += [f"{owner}/{pin} left {net}" for owner, pin in sorted(old - new)]
        for owner, pin in sorted(new - old):
            master = after["components"].get(owner, ("",))[0]
            if owner in before["components"] or pin != "CLK" or not FLOP.match(master):
                faults.append(f"{owner}/{pin} ({master}) joined {net}")
            else:
                joined += 1
    check("clock tree", faults, f"{len(cells)} cells and {len(nets)} nets unchanged, {joined} new flops on leaf nets")

    if failed:
        print("frozen: FAIL")
        sys.exit(1)
    print("frozen: PASS")


if __name__ == "__main__":
    main()
