#!/usr/bin/env python3
"""Tabulate two revisions side by side from their sign-off reports, layouts and own reports.

    compact_table.py --rev NAME:REPORT_JSON:DEF:REGIONS_TXT:CLOCK_LOG:ROUTE_LOG ... --pair NAME NAME ...

--pair names two revisions for one table; an underscore in a name is printed as a space. A missing
file or figure stops the script with exit 2.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}


class TableError(Exception):
    pass


# CELL CLASSES
# By instance name and master: spares and their ties from the pool, the clock tree and clock gates,
# hold delay cells, buffers and inverters of the repairs, and the rest as logic. Fill is left out.
def cell_classes(def_path, sizes):
    design = read_def(def_path)
    areas = {"logic": 0.0, "buffers": 0.0, "hold delay cells": 0.0, "clock": 0.0, "spares": 0.0}
    counts = dict.fromkeys(areas, 0)
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master.startswith("RM_IHPSG13"):
            continue
        if master not in sizes:
            raise TableError(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        if name.startswith("spare_"):
            kind = "spares"
        elif name.startswith(("clkbuf", "clkload", "clock_")) or re.match(r"sg13g2_s?lgcp_", master):
            kind = "clock"
        elif master.startswith("sg13g2_dlygate"):
            kind = "hold delay cells"
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
            kind = "buffers"
        else:
            kind = "logic"
        areas[kind] += width * height
        counts[kind] += 1
    areas["counts"] = counts
    return areas


def regions(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"(corridor|band L|band U|east region)\s+\S+\s+\d+\s+\d+\s+([\d.]+)%", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"corridor", "band L", "band U", "east region"}:
        raise TableError(f"{path}: regions {sorted(found)}")
    return found


def clock_figures(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"PASS (slow|typ|fast)\s+clk_core\s+\d+ flops.*insertion ([\d.]+) ns.*skew ([\d.]+) ns", line)
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(found) != {"slow", "typ", "fast"}:
        raise TableError(f"{path}: clock figures for {sorted(found)}")
    return found


# Overflow of the first routes and the total of the final congestion report, of the first global route
def overflow(path):
    first = final = None
    report = False
    with open(path) as text:
        for line in text:
            match = re.search(r"Overflow of the first routes: (\d+) tracks", line)
            if match and first is None:
                first = int(match.group(1))
            if "Final congestion report" in line and first is not None:
                report = True
            match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", line)
            if report and match:
                final = int(match.group(1))
                break
    if first is None or final is None:
        raise TableError(f"{path}: no global route overflow")
    return first, final


def read_revision(spec, sizes):
    parts = spec.split(":")
    if len(parts) != 6:
        raise TableError(f"--rev {spec}: six fields expected")
    name, report_path, def_path, regions_path, clock_path, route_path = parts
    with open(report_path) as text:
        report = json.load(text)
    figures = report["figures"]
    checks = report["checks"]
    return {
        "name": name.replace("_", " "),
        "verdict": report["verdict"],
        "figures": figures,
        "drc": checks["drc"]["status"],
        "lvs": checks["lvs"]["status"],
        "cells": cell_classes(def_path, sizes),
        "regions": regions(regions_path),
        "clock": clock_figures(clock_path),
        "overflow": overflow(route_path),
    }


def figure(revision, key, digits=3, scale=1.0):
    if key not in revision["figures"]:
        raise TableError(f"{revision['name']}: the sign-off report has no {key}")
    return f"{revision['figures'][key] * scale:,.{digits}f}"


def rows(left, right, cell_counts=False):
    table = []

    def add(label, function):
        table.append((label, function(left), function(right)))

    add("sign-off verdict", lambda r: r["verdict"])
    add("die (um)", lambda r: f"{figure(r, 'die_width_um', 2)} x {figure(r, 'die_height_um', 2)}")
    add("core (um)", lambda r: f"{figure(r, 'core_width_um', 2)} x {figure(r, 'core_height_um', 2)}")
    add("utilization", lambda r: f"{figure(r, 'utilisation_pct', 2)}%")
    for region in ("band L", "band U", "east region", "corridor"):
        add(f"density, {region}", lambda r, region=region: f"{r['regions'][region]:.1f}%")
    for kind in ("logic", "buffers", "hold delay cells", "clock", "spares"):
        add(f"cell area, {kind} (um2)", lambda r, kind=kind: f"{r['cells'][kind]:,.0f}")
    if cell_counts:
        for kind in ("logic", "buffers", "hold delay cells", "clock", "spares"):
            add(f"cells, {kind}", lambda r, kind=kind: f"{r['cells']['counts'][kind]:,}")
    add("cell area, sign-off (um2)", lambda r: figure(r, "cell_area_um2", 0))
    add("wire length (m)", lambda r: figure(r, "wire_length_um", 3, 1e-6))
    add("global route overflow, first routes / final (tracks)",
        lambda r: f"{r['overflow'][0]:,} / {r['overflow'][1]:,}")
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            add(f"{mode} {check} slack slow / typ / fast (ns)",
                lambda r, mode=mode, check=check: " / ".join(
                    f"{r['figures'][f'{check}_slack_{mode}_{corner}_ns']:+.3f}" for corner in CORNERS))
    add("clk_core insertion slow / typ / fast (ns, own)",
        lambda r: " / ".join(f"{r['clock'][c][0]:.3f}" for c in ("slow", "typ", "fast")))
    add("clk_core skew slow / typ / fast (ns, own)",
        lambda r: " / ".join(f"{r['clock'][c][1]:.3f}" for c in ("slow", "typ", "fast")))
    add("IR drop", lambda r: f"{figure(r, 'ir_drop_pct', 2)}% ({figure(r, 'ir_drop_mv', 1)} mV)")
    add("power (mW)", lambda r: figure(r, "power_mw", 2))
    add("internal / switching / leakage (mW)",
        lambda r: " / ".join(figure(r, key, 2) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")))
    add("clock / sequential / combinational / SRAM (mW)",
        lambda r: " / ".join(figure(r, key, 2) for key in
                             ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))
    add("DRC (density not checked) / LVS", lambda r: f"{r['drc']} ({figure(r, 'drc_violations', 0)}) / {r['lvs']}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rev", action="append", required=True)
    parser.add_argument("--pair", action="append", nargs=2, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="the run and commit that the build comes from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-counts", action="store_true", help="cell counts by class beside the areas")
    parser.add_argument("--made-by", default="make compact-table", help="the make target named in the table")
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    try:
        sizes, _, _ = read_lef([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])
        revisions = {}
        for spec in args.rev:
            revision = read_revision(spec, sizes)
            revisions[spec.split(":")[0]] = revision
        tables = []
        for left, right in args.pair:
            if left not in revisions or right not in revisions:
                raise TableError(f"pair {left}, {right}: not both given under --rev")
            tables.append((left.replace("_", " "), right.replace("_", " "), rows(revisions[left], revisions[right], args.cell_counts)))
    except (OSError, KeyError, ValueError, TableError) as error:
        print(f"compact-table: {error}")
        return 2
    out = [f".. Generated by flow/compact_table.py ({args.made_by}) from the build of {args.run}; do not edit.",
           "",
           f"{args.title} ({args.run}). Slack, wire length, power, IR drop, DRC and LVS are the sign-off runs'. "
           "Insertion and skew come from the clock figures script on each layout's own extraction, densities "
           "from the region report (flow/compact/regions.tcl), overflow from the routing stage's global route, "
           "and cell areas from the DEF by instance name and master.", ""]
    for left, right, table in tables:
        out += [f".. list-table:: {left} and {right}", "   :header-rows: 1", "",
                "   * - figure", f"     - {left}", f"     - {right}"]
        for label, a, b in table:
            out += [f"   * - {label}", f"     - {a}", f"     - {b}"]
        out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"compact-table: {len(tables)} tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
