#!/usr/bin/env python3
"""Faults planted for the enable bench's missed-count and held-clock runs (tests/enable_tb.sv).

Each fault is one textual change of revision A's RTL, applied to a copy, and the three runs of the
enable bench are run on that copy in Verilator. A fault counts as caught when the run named for it
fails. The unchanged RTL must pass all three runs first. The faults are the two survivors of the
sign-off's mutant draw of revision A that the main bench leaves (mutants 6 and 98, testbench notes,
Revision A's draw), written by hand.

--control adds a change that alters nothing, which must then be reported as a survivor: the script
is seen to fail on a fault that its runs cannot catch.

Exit status: 0 when every fault is caught and the unchanged RTL passes, 1 when a fault survives or
the unchanged RTL fails, 2 when a change can't be applied or a run gives no verdict.
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

# (name, edits, run that must catch it); each edit is (file, old text, new text, times old occurs).
FAULTS = [
    ("mutant 6: COMMIT_WAITING without the COMMIT_BUSY term",
     [("srch_apb.sv", "assign commit_waiting_bit = (commit_waiting | commit_busy) & !core_in_reset;",
       "assign commit_waiting_bit = commit_waiting & !core_in_reset;", 1)],
     "+seed=1 +held"),
    # The missed count leaves the status snapshot's block and is loaded from the crossing's held
    # word in every cycle outside a reset, as the sign-off's mutant 98 has it.
    ("mutant 98: missed count loaded in every cycle",
     [("srch_apb.sv", "      missed_slots <= '0;\n", "", 2),
      ("srch_apb.sv", "      missed_slots <= stat_data[27:20];\n", "", 1),
      ("srch_apb.sv", "  // INTERRUPT\n",
       "  always_ff @(posedge pclk or negedge rst_n) begin\n"
       "    if (!rst_n) missed_slots <= '0;\n"
       "    else if (core_in_reset) missed_slots <= '0;\n"
       "    else missed_slots <= stat_data[27:20];\n"
       "  end\n\n  // INTERRUPT\n", 1)],
     "+seed=1 +missed"),
]
CONTROL = ("control: no change",
           [("srch_apb.sv", "logic commit_waiting_bit;", "logic commit_waiting_bit; ", 1)],
           "+seed=1 +held")

RUNS = ["+seed=1", "+seed=1 +missed", "+seed=1 +held"]

SRAM_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              "RM_IHPSG13_1P_512x64_c2_bm_bist.v"]


def apply_edit(rtl_dir, file, old, new, times, name):
    path = os.path.join(rtl_dir, file)
    text = open(path).read()
    if text.count(old) != times:
        raise ValueError(f"enable-faults: '{name}': {old!r} occurs {text.count(old)} times in {file}, not {times}")
    open(path, "w").write(text.replace(old, new))


def build_and_run(root, rtl_dir, work, threads):
    """Builds the enable bench on rtl_dir and runs every run; returns {run: 'PASS'|'FAIL'|None}."""
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    rtl = sorted(os.path.join(rtl_dir, f) for f in os.listdir(rtl_dir) if f.endswith(".sv"))
    files = ([os.path.join(sram, f) for f in SRAM_FILES] + [os.path.join(root, "tb/models/sg13g2_slgcp_1.v")] + rtl
             + [os.path.join(root, "tb/srch_tb_pkg.sv"), os.path.join(root, "tests/enable_tb.sv")])
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "enable_tb", "--Mdir", obj, "-o", "bench", "-j", str(threads),
               f"-I{rtl_dir}"] + files
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if built.returncode != 0:
        return {run: None for run in RUNS}, f"build failed, see {work}/build.log"
    verdicts = {}
    for run in RUNS:
        result = subprocess.run([os.path.join(obj, "bench"), "+verilator+seed+1", "+period_ns=8.68"] + run.split(),
                                capture_output=True, text=True, timeout=600)
        name = run.replace(" ", "_").replace("+", "").replace("=", "")
        open(os.path.join(work, f"{name}.log"), "w").write(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
        if lines and lines[-1] == "BENCH PASS" and result.returncode == 0:
            verdicts[run] = "PASS"
        elif lines and lines[-1].startswith("BENCH FAIL"):
            verdicts[run] = "FAIL"
        else:
            verdicts[run] = None
    return verdicts, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", default="rtl", help="revision A's RTL folder")
    parser.add_argument("--work", default="build/enable_faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--control", action="store_true")
    args = parser.parse_args()
    root = os.getcwd()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    faults = [("unchanged RTL", [], None)] + FAULTS + ([CONTROL] if args.control else [])
    jobs = []
    try:
        for index, (name, edits, _run) in enumerate(faults):
            rtl_dir = os.path.join(work, f"f{index:02d}", "rtl")
            shutil.copytree(os.path.abspath(args.rtl), rtl_dir)
            for file, old, new, times in edits:
                apply_edit(rtl_dir, file, old, new, times, name)
            jobs.append((index, rtl_dir, os.path.join(work, f"f{index:02d}")))
    except ValueError as error:
        print(error)
        return 2

    threads = max(1, 8 // max(1, args.jobs))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(build_and_run, root, rtl_dir, bench, threads): index for index, rtl_dir, bench in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    status = 0
    for index, (name, _edits, target) in enumerate(faults):
        verdicts, detail = results[index]
        text = ", ".join(f"{run}: {verdicts[run] or 'no verdict'}" for run in RUNS)
        if any(verdict is None for verdict in verdicts.values()):
            print(f"UNJUDGED {name}: {text} {detail}")
            status = max(status, 2)
        elif index == 0:
            if "FAIL" in verdicts.values():
                print(f"FAIL {name}: {text}")
                status = max(status, 1)
            else:
                print(f"ok   {name} passes {len(RUNS)} runs")
        elif verdicts[target] == "FAIL":
            print(f"ok   {name}: caught by {target} ({text})")
        else:
            print(f"MISS {name}: {target} passed ({text})")
            status = max(status, 1)
    caught = sum(1 for index in range(1, len(faults))
                 if results[index][0].get(faults[index][2]) == "FAIL")
    print(f"enable-faults: {caught} of {len(faults) - 1} faults caught")
    return status


if __name__ == "__main__":
    sys.exit(main())
