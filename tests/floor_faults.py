#!/usr/bin/env python3
"""Faults planted in the threshold-floor logic of revision B without the merge rule.

Each fault is one textual change of the floor-only RTL (build/revb_floor/src), applied to a copy,
and the floor-only bench runs below are run on that copy. A fault counts as caught when a run
fails. The unchanged RTL must pass the same runs first. The script exits 1 when a fault survives
or the unchanged RTL fails, and 2 when a change can't be applied or a run can't be judged.

--control adds a change that alters nothing, which must then be reported as a survivor: the
script is seen to fail on a fault that its runs cannot catch.
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

# (name, file, old text, new text); old must occur exactly once in the file.
FAULTS = [
    ("compare with <=", "srch_profile.sv",
     "(scaled_mean[19:12] < thr_floor)", "(scaled_mean[19:12] <= thr_floor)"),
    ("no test of bits 35:20", "srch_profile.sv",
     "(scaled_mean[35:20] == 16'd0) && ", ""),
    ("low bits kept from the noise threshold", "srch_profile.sv",
     "floor_wins ? 12'd0 : noise_threshold[11:0]", "noise_threshold[11:0]"),
    ("floor bits not selected", "srch_profile.sv",
     "floor_wins ? thr_floor : noise_threshold[19:12]", "noise_threshold[19:12]"),
    ("floor not taken at the window start", "srch_ctrl.sv",
     "thr_floor   <= settings_thr_floor;", "thr_floor   <= thr_floor;"),
    ("THR_FLOOR written from pwdata[8:1]", "srch_apb.sv",
     "THR_FLOOR: thr_floor <= pwdata[7:0];", "THR_FLOOR: thr_floor <= pwdata[8:1];"),
    ("THR_FLOOR reads 0", "srch_apb.sv",
     "THR_FLOOR: read_word[7:0] = thr_floor;", "THR_FLOOR: read_word[7:0] = '0;"),
    ("THR_FLOOR not a setting", "srch_apb.sv",
     "(word <= THR_FLOOR)", "(word < THR_FLOOR)"),
    ("floor bits shifted in the transfer", "srch.sv",
     "(settings[89:82])", "({settings[88:82], 1'b0})"),
]
CONTROL = ("control: no change", "srch_profile.sv", "logic floor_wins;", "logic floor_wins; ")

RUNS = ["+test=floor", "+test=apb", "+test=resetmin +reset=pclk,core,both +case=revb_floor_above"]


def run_bench(root, source, rtl_dir, work, simulator, design):
    rtl = sorted(os.path.join(rtl_dir, f) for f in os.listdir(rtl_dir) if f.endswith(".sv"))
    env = dict(os.environ, TB_ROOT=root, TB_DESIGN=design, TB_JOBS="1", TB_WORK=work,
               TB_RTL=" ".join(rtl),
               TB_BENCH=f"{source}/tb/srch_tb_pkg.sv {source}/tb/srch_tb.sv")
    result = subprocess.run(["bash", f"{source}/tb/run_bench.sh", simulator] + RUNS, env=env,
                            capture_output=True, text=True, timeout=1800)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.split()[:1] == [simulator]]
    summary = [line for line in lines if line.endswith("failed") and "passed" in line]
    if len(verdicts) < len(RUNS) or not summary:
        return None, result.stdout[-2000:] + result.stderr[-2000:]
    failed = [line.split()[1] for line in verdicts if len(line.split()) > 2 and line.split()[2] == "FAIL"]
    return failed, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", default="build/revb_floor/src", help="floor-only RTL and bench")
    parser.add_argument("--work", default="build/revb_floor/floor_faults")
    parser.add_argument("--design", default="designs/srch_revb_floor.json")
    parser.add_argument("--simulator", default="team", choices=["verilator", "team"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--control", action="store_true")
    args = parser.parse_args()
    root = os.getcwd()
    source = os.path.abspath(args.source)
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    faults = [("none", None, None, None)] + FAULTS + ([CONTROL] if args.control else [])
    jobs = []
    for index, (name, file, old, new) in enumerate(faults):
        rtl_dir = os.path.join(work, f"f{index:02d}", "rtl")
        shutil.copytree(os.path.join(source, "rtl"), rtl_dir)
        if file:
            path = os.path.join(rtl_dir, file)
            text = open(path).read()
            if text.count(old) != 1:
                print(f"floor-faults: '{name}': {old!r} occurs {text.count(old)} times in {file}")
                return 2
            open(path, "w").write(text.replace(old, new))
        jobs.append((index, name, rtl_dir, os.path.join(work, f"f{index:02d}", "bench")))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_bench, root, source, rtl_dir, bench, args.simulator, args.design): (index, name)
                   for index, name, rtl_dir, bench in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    status = 0
    for (index, name), (failed, detail) in sorted(results.items()):
        if failed is None:
            print(f"UNJUDGED {name}: the bench gave no verdict for every run\n{detail}")
            status = max(status, 2)
        elif index == 0:
            if failed:
                print(f"FAIL unchanged RTL: {', '.join(failed)} failed")
                status = max(status, 1)
            else:
                print(f"ok   unchanged RTL passes {len(RUNS)} runs")
        elif failed:
            print(f"ok   {name}: caught by {', '.join(failed)}")
        else:
            print(f"MISS {name}: every run passed")
            status = max(status, 1)
    caught = sum(1 for (i, _), (f, _d) in results.items() if i > 0 and f)
    print(f"floor-faults: {caught} of {len(faults) - 1} faults caught on the floor-only build")
    return status


if __name__ == "__main__":
    sys.exit(main())
