#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")

# CAPTURED REGISTERS
# Each new flop captures the Q of an existing register of its own clock, and its Q feeds a spare
# gate whose output is left open. Three clk_core flops (one of them behind the gate of antenna 0,
# side 0) and two pclk flops.
CAPTURES = [
    ("eco_test_core_0", "u_ctrl.lane_first$_DFF_PP0_", "clk_core"),
    ("eco_test_core_1", "u_ctrl.lane_load$_DFF_PP0_", "clk_core"),
    ("eco_test_gated_0", None, "u_gate_a0_s0.u_cell"),
    ("eco_test_apb_0", "u_apb.chip[0]$_DFFE_PP0P_", "pclk"),
    ("eco_test_apb_1", "u_apb.chip[11]$_DFFE_PP0P_", "pclk"),
]

# BUFFER PAIRS
# Two buffers in series go in front of the first load of each of these registers' Q nets.
PAIRS = ["u_apb.chip[10]$_DFFE_PP0P_", "u_apb.chip[12]$_DFFE_PP0P_"]


def odb_name(name):
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def net_name(text):
    text = text.strip()
    return odb_name(text) if text.startswith("\\") else text


# EDITS FORMAT
# As flow/eco_patch.py writes it: names in braces, and each input with its list of candidate nets.
def word(text):
    return "{" + text + "}"


def connection(owner, pin, nets):
    return f"  {{{word(owner)} {word(pin)} {{{' '.join(word(net) for net in nets)}}}}}"


def cell(name, master, inputs, pin, net):
    return f"  {{{word(name)} {master} {{{inputs}}} {pin} {word(net)}}}"


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[odb_name(name)] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the database that the edits apply to")
    parser.add_argument("out", help="edits file")
    arguments = parser.parse_args()
    cells = read_netlist(arguments.netlist)

    drivers = {}
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                drivers[net] = name
            else:
                readers.setdefault(net, []).append((name, pin))

    def root(net):
        while net in drivers and BUFFER.match(cells[drivers[net]][0]):
            net = cells[drivers[net]][1]["A"]
        return drivers.get(net, net)

    def register(name):
        if name not in cells:
            sys.exit(f"{arguments.netlist}: no register {name}")
        return cells[name]

    # Every buffered copy of a reset net, as the patch lists equal nets, with the register's own first.
    def copies(net):
        others = sorted(other for other, loads in readers.items() if other != net and root(other) == root(net)
                        and any(pin == "RESET_B" for _, pin in loads))
        return [net] + others[:23]

    gate_net = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_slgcp"):
            gate_net[name] = pins["GCLK"]

    registers = []
    connections = []
    spare_inputs = {"clk_core": [], "pclk": []}
    for new_name, source, clock in CAPTURES:
        if source is None:
            # The first flop, by name, whose clock comes from the gate.
            gated = sorted(name for name, (master, pins) in cells.items()
                           if master.startswith("sg13g2_sdf") and root(pins["CLK"]) == odb_name(clock))
            if not gated:
                sys.exit(f"no flop behind {clock}")
            source = gated[0]
            clock_net = gate_net[odb_name(clock)]
            domain = "clk_core"
        else:
            source = odb_name(source)
            clock_net = clock
            domain = clock
        master, pins = register(source)
        q_net = f"{new_name}_q"
        registers.append(f"  {{{word(new_name)} sg13g2_dfrbpq_1 {{Q {word(q_net)}}}}}")
        connections.append(connection(new_name, "D", [pins["Q"]]))
        connections.append(connection(new_name, "CLK", [clock_net]))
        connections.append(connection(new_name, "RESET_B", copies(pins["RESET_B"])))
        spare_inputs[domain].append(q_net)

    new_cells = []
    for domain, master, pins in (("clk_core", "sg13g2_nand3_1", "ABC"), ("pclk", "sg13g2_nand2_1", "AB")):
        inputs = " ".join(f"{pin} {{{word(net)}}}" for pin, net in zip(pins, spare_inputs[domain]))
        new_cells.append(cell(f"eco_test_spare_{domain}", master, inputs, "Y", f"eco_test_spare_{domain}_y"))

    for index, name in enumerate(PAIRS):
        net = register(odb_name(name))[1]["Q"]
        load, pin = sorted(readers[net])[0]
        first = f"eco_test_pair_{index}_a"
        second = f"eco_test_pair_{index}_b"
        new_cells.append(cell(first, "sg13g2_buf_1", f"A {{{word(net)}}}", "X", f"{first}_x"))
        new_cells.append(cell(second, "sg13g2_buf_1", f"A {{{word(first + '_x')}}}", "X", f"{second}_x"))
        connections.append(connection(load, pin, [f"{second}_x"]))

    with open(arguments.out, "w") as handle:
        handle.write("# generated by tests/eco_mechanics.py from revision A's routed netlist\n")
        for variable, lines in (("eco_registers", registers), ("eco_cells", new_cells),
                                ("eco_connections", connections), ("eco_removed", [])):
            handle.write(f"set {variable} {{\n")
            handle.write("".join(line + "\n" for line in lines))
            handle.write("}\n")
    print(f"{arguments.out}: {len(registers)} registers, {len(new_cells)} cells, {len(connections)} connections")


if __name__ == "__main__":
    main()
