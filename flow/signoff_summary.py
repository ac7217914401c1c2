#!/usr/bin/env python3
"""Main figures of the five revisions side by side, as an RST table, from one build.

Reads the sign-off command's report.json of each revision and the own clock-figure logs of the
layout each revision is signed off on. A figure that is missing stops the script (exit 2): the
table is never written with a gap.

    signoff_summary.py [--build build] > table.rst
"""

import argparse
import json
import re
import sys

REVISIONS = [
    ("revision A", "srch", "clock_figures/clock_figures.log"),
    ("revision B without the merge rule", "srch_revb_floor", "eco_floor/clock_figures.log"),
    ("revision B", "srch_revb", "eco_merge/clock_figures.log"),
    ("B base", "srch_revb_spare", "spare_base/clock_figures.log"),
    ("B metal", "srch_revb_metal", "spare_metal/clock_figures.log"),
]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


class Missing(Exception):
    pass


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise Missing(f"{report.get('name', '?')}: no figure {name} in check {check}")


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise Missing(f"{report.get('name', '?')}: no item {name} in check {check}")


def clock_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    found = {}
    for corner, _ in CORNERS:
        match = re.search(rf"^PASS {corner} +clk_core +(\d+) flops +(\d+) SRAMs +insertion ([0-9.]+) ns.*?skew ([0-9.]+) ns",
                          text, re.M)
        if not match:
            raise Missing(f"{path}: no passing clk_core line for {corner}")
        found[corner] = (float(match.group(3)), float(match.group(4)), int(match.group(1)))
    return found


def row_values(build, name, clock_log):
    try:
        report = json.load(open(f"{build}/signoff/{name}/report.json"))
    except (OSError, ValueError) as error:
        raise Missing(f"{build}/signoff/{name}/report.json: {error}")
    values = {"verdict": report.get("verdict")}
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            values[f"{kind} {mode}"] = " / ".join(
                f"{figure(report, 'slack', f'{kind}_slack_{mode}_{corner}_ns'):+.3f}" for _, corner in CORNERS)
    clocks = clock_figures(f"{build}/{clock_log}")
    values["insertion"] = " / ".join(f"{clocks[c][0]:.3f}" for c, _ in CORNERS)
    values["skew"] = " / ".join(f"{clocks[c][1]:.3f}" for c, _ in CORNERS)
    values["flops"] = f"{clocks['slow'][2]:,}"
    values["latency"] = (f"{figure(report, 'clocks', 'clock_latency_ns'):.3f} / "
                         f"{figure(report, 'clocks', 'clock_skew_ns'):.3f}")
    values["ir"] = (f"{figure(report, 'ir', 'ir_drop_pct'):.2f}% ({figure(report, 'ir', 'ir_drop_mv'):.1f} mV) "
                    f"at {figure(report, 'power', 'power_mw'):.1f} mW")
    values["cells"] = (f"{figure(report, 'placement', 'placed_cells'):,.0f}, "
                       f"{figure(report, 'placement', 'cell_area_um2'):,.0f} um2, "
                       f"{figure(report, 'placement', 'utilisation_pct'):.2f}%")
    if "frozen" in report["checks"] and report["checks"]["frozen"].get("figures"):
        values["changed"] = " / ".join(f"{figure(report, 'frozen', f'cells_{k}'):.0f}"
                                       for k in ("added", "removed", "moved"))
        values["rerouted"] = f"{figure(report, 'frozen', 'nets_rerouted'):,.0f}"
    else:
        values["changed"] = "-"
        values["rerouted"] = "-"
    drc = figure(report, "drc", "drc_violations")
    lvs = report["checks"]["lvs"]["status"]
    values["drc"] = f"{'clean' if drc == 0 else f'{drc} markers'}, LVS {lvs}"
    values["mutants"] = (f"{figure(report, 'mutants', 'mutants_percent'):.1f}% / "
                         f"{figure(report, 'mutants', 'control_mutants_percent'):.1f}%; "
                         f"{figure(report, 'coverage', 'lines_percent'):.1f}% / "
                         f"{figure(report, 'coverage', 'branches_percent'):.1f}%")
    return values


ROWS = [
    ("verdict", "sign-off verdict"),
    ("setup func", "setup, func, slow / typ / fast (ns)"),
    ("hold func", "hold, func, slow / typ / fast (ns)"),
    ("setup shift", "setup, shift, slow / typ / fast (ns)"),
    ("hold shift", "hold, shift, slow / typ / fast (ns)"),
    ("insertion", "clk_core insertion, own figures, slow / typ / fast (ns)"),
    ("skew", "clk_core skew, own figures, slow / typ / fast (ns)"),
    ("flops", "clk_core flops in the own figures (and 13 SRAM clock pins)"),
    ("latency", "sign-off clock latency / skew, slow (ns)"),
    ("ir", "static IR drop, worst rail"),
    ("cells", "cells placed, cell area, utilization"),
    ("changed", "cells added / removed / moved against the start of the [frozen] table"),
    ("rerouted", "nets rerouted against that start (frozen check)"),
    ("drc", "DRC (density not checked), LVS"),
    ("mutants", "mutants all / control; coverage lines / branches"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    try:
        columns = [row_values(args.build, name, log) for _, name, log in REVISIONS]
    except Missing as error:
        print(f"signoff-summary: {error}", file=sys.stderr)
        return 2
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - figure"]
    lines += [f"     - {title}" for title, _, _ in REVISIONS]
    for key, label in ROWS:
        lines.append(f"   * - {label}")
        lines += [f"     - {column[key]}" for column in columns]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
