#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 9
CORE_CHAINS = 8
SWAPPED_CHAIN = 3
CUT_CHAIN = 6
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) not in chains:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chains[int(fields[0])].append(fields[2])
    return chains


# Instance names as the netlist writes them: escaped, without the backslashes of the database.
def netlist_name(name):
    name = name.replace("\\", "")
    return "\\" + name if re.search(r"[^\w]", name) else name


TIE_OUTPUT = re.compile(r"\.L_(?:LO|HI)\((.*?)\)")
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def scan_flops(text):
    """Scan flops of the netlist, without the spare flops of a pool: those named spare_ with every
    input held by a tie cell and Q unconnected."""
    ties = set()
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("sg13g2_tielo", "sg13g2_tiehi"):
            ties.update(net.strip() for net in TIE_OUTPUT.findall(match.group(3)))
    flops = {}
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith("sg13g2_sdf"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if (match.group(2).startswith("spare_") and not pins.get("Q")
                and all(pins.get(pin) in ties for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"))):
            continue
        flops[match.group(2)] = match
    return flops


def set_scd(text, match, net):
    body = re.sub(r"\.SCD\((.*?)\)(?=\s*[,)]|\s*$)", lambda _: f".SCD({net})", match.group(3), count=1, flags=re.S)
    return text[:match.start(3)] + body + text[match.end(3):]


def scd_net(match):
    found = re.search(r"\.SCD\((.*?)\)\s*(?:,|$)", match.group(3), re.S)
    if not found:
        sys.exit(f"{match.group(2)} has no SCD connection")
    return found.group(1)


# FAULTS
# Two neighbours in one chain trade places (prev -> b -> a -> c), and another chain is cut by tying
# one SCD low. Both must fail, and only those two chains.
def faulty_netlist(text, chains):
    order = chains[SWAPPED_CHAIN]
    middle = len(order) // 2
    names = [netlist_name(name) for name in order[middle:middle + 3]]
    flops = scan_flops(text)
    nets = {name: scd_net(flops[name]) for name in names}
    changes = {names[1]: nets[names[0]], names[0]: nets[names[2]], names[2]: nets[names[1]]}
    cut = netlist_name(chains[CUT_CHAIN][len(chains[CUT_CHAIN]) // 2])
    changes[cut] = "1'b0"
    for name, net in changes.items():
        text = set_scd(text, scan_flops(text)[name], net)
    print(f"fault: chain {SWAPPED_CHAIN} swaps {names[0]} and {names[1]}, chain {CUT_CHAIN} cut at {cut}")
    return text


def write_taps(chains, path):
    lines = [f"localparam int MAX_FLOPS = {max(len(order) for order in chains.values())};",
             "wire tap [CHAINS][MAX_FLOPS];"]
    for chain, order in chains.items():
        for position, name in enumerate(order):
            lines.append(f"assign tap[{chain}][{position}] = dut.{netlist_name(name)} .Q;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(label, netlist, lengths, work, simulator, cells):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    files = [
        "+define+FUNCTIONAL",
        f"+incdir+{work}",
        cells,
        os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        netlist,
        os.path.join(HERE, "scan_shift_tb.sv"),
    ]
    filelist = os.path.join(work, f"{label}.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(simulator) + ["-f", filelist] + [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    log = os.path.join(work, f"{label}.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
    with open(log) as handle:
        output = handle.read()
    passed = {int(chain) for chain in re.findall(r"^chain (\d+): \d+ flops, \d+ cycles, pattern out", output, re.M)}
    failed = {int(chain) for chain in re.findall(r"chain (\d+): (?:scan_out never|\d+ flops measured|\d+ flop values)", output)}
    verdict = re.search(r"^SHIFT (PASS|FAIL)", output, re.M)
    print(f"{label}: exit {status}, {time.time() - start:.0f} s, log {log}")
    for line in re.findall(r"^.*chain \d+: .*$", output, re.M):
        print(f"  {line.strip()}")
    if verdict is None or passed | failed != set(range(CHAINS)):
        print(f"{label}: the run did not judge every chain")
        print("\n".join(output.splitlines()[-15:]))
        return None
    return status, verdict.group(1), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    faults = []

    # CHAIN LENGTHS
    chains = read_chains(args.chains)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    with open(args.netlist) as handle:
        text = handle.read()
    flops = scan_flops(text)
    print("chain lengths: " + ", ".join(f"{chain}: {lengths[chain]}" for chain in range(CHAINS)))
    print(f"scan flops in the netlist: {len(flops)}, on chains: {sum(lengths)}")
    if sum(lengths) != len(flops):
        faults.append("the chains do not hold every scan flop of the netlist")
    missing = [name for chain in chains.values() for name in chain if netlist_name(name) not in flops]
    if missing:
        faults.append(f"{len(missing)} chained flops are not in the netlist, such as {missing[0]}")
    # A synchronizer's first stage must stay off the chains, so no chain can end on it.
    first_stages = [name for chain in chains.values() for name in chain if "first_stage" in name]
    if first_stages:
        faults.append(f"{len(first_stages)} synchronizer first stages are chained, such as {first_stages[0]}")
    core = lengths[:CORE_CHAINS]
    if max(core) - min(core) > 1:
        faults.append(f"chains 0 to 7 range from {min(core)} to {max(core)} flops")

    # CELL MODELS
    # The kit's own cell models update Q without delay, so a flop behind a clock gate can see its
    # neighbour's new value. Models written from the Liberty functions update flops with nonblocking
    # assignments. The clock gate has no function there and takes the testbench's model.
    liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = os.path.join(work, "cells.v")
    status = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                            env=dict(os.environ, TMPDIR="/tmp"), cwd=work).returncode
    if status or not os.path.exists(cells):
        sys.exit("cell models could not be written from the Liberty file")

    write_taps(chains, os.path.join(work, "scan_taps.svh"))

    # GOOD NETLIST
    good = simulate("shift", os.path.abspath(args.netlist), lengths, work, args.simulator, cells)
    if good is None:
        faults.append("the shift run ended without a verdict on every chain")
    elif good[0] != 0 or good[1] != "PASS" or good[2]:
        faults.append(f"the shift run failed on chains {sorted(good[2])}")

    # FAULT TEST
    broken = os.path.join(work, "srch_broken.v")
    with open(broken, "w") as handle:
        handle.write(faulty_netlist(text, chains))
    bad = simulate("fault", broken, lengths, work, args.simulator, cells)
    if bad is None:
        faults.append("the fault run ended without a verdict on every chain")
    elif bad[0] == 0 or bad[1] != "FAIL" or bad[2] != {SWAPPED_CHAIN, CUT_CHAIN}:
        faults.append(f"the fault run did not fail on exactly chains {SWAPPED_CHAIN} and {CUT_CHAIN} "
                      f"(exit {bad[0]}, {bad[1]}, failed {sorted(bad[2])})")
    else:
        print(f"fault run failed as it must, on chains {SWAPPED_CHAIN} and {CUT_CHAIN} alone")

    for fault in faults:
        print(f"SCAN SHIFT FAULT: {fault}")
    print("scan shift: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
