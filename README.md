# Sunrise-SRCH

Sunrise-SRCH is the WCDMA multipath path searcher of a 3G/HSPA modem: one
hardened block (level `srch`) on IHP SG13G2 that correlates a one-slot
snapshot of two antennas against the cell's scrambling code at 1,024
half-chip delays, sums the energy over up to ten CPICH symbols and reports
the 16 strongest paths to 1/32 chip. It runs on clk_core at 115.2 MHz with
a 50 MHz APB port, and holds 13 SRAMs. The design is flat, so the one level
`srch` is the block and there is no flat timing across levels to check.

![routed layout, run R06](doc/images/srch_routed.png)

The picture is the routed layout of run R06, which R08 rebuilt unchanged (24 lanes, frozen outline),
drawn by `flow/picture.tcl` with cells as a density map: capture SRAM rows
west, profile SRAM north-east, the two lane bands between the rows, and
the energy, scan and register logic in the east region.

## Status

Both revisions are signed off. `make signoff` from a clean checkout
(run R13, commit c4bf7fe) rebuilds revision A to GDS, takes both ECOs on
its routed database to give revision B, and ends SIGNOFF PASS for `srch`
and for `srch_revb`, with every own script passing (13 of 13 steps). The
pending lists are empty. The RTL and the outline (2,576.64 x 1,610.28 um
core, 2,596.80 x 1,632.96 um die) are frozen, and revision B keeps the
outline, pins, power grid and clock tree.

Revision B adds the threshold floor (ECO 2, THR_FLOOR at 0x01C) and the
merge rule (ECO 1, merge distance 24, smaller delay kept on equal energy).
Its RTL and testbench changes are patches in `eco/`, the ECO scripts
compute each minimal patch on the routed netlist and apply it on the
routed database (R09 to R12). Revision B without the merge rule is the
floor stage's layout; it passed the stage checks but had no whole sign-off
run of its own.

Release 1.0 is commit c4bf7fe: the clean-checkout run R13 ends SIGNOFF
PASS for both revisions there, and `signoff run signoff/srch.toml
--release` on the same build ended `SIGNOFF PASS srch: 30 passed`. Later
commits change only documents and records.

![revision B, run R12](doc/images/srch_revb_routed.png)

The second picture is revision B's routed layout (R12), drawn by
`flow/picture.tcl` (`make revb-picture`); the ECO cells sit in the east
region and among the path-list logic.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| lanes per antenna | 24 to 40, the count nearest the early estimate | 24 | R01 | 8344b59 |
| cells | 34,932 logic cells planned (measured at 24 lanes) | 34,951 logic, 36,571 all (synthesis) | R08 | 9b3aacc |
| pass length | 272 cycles at most | 268 | R08 sign-off bench | 9b3aacc |
| ten-symbol window | 116,736 cycles at most at 24 lanes (87,552 at 32) | 115,271 | R08 sign-off bench | 9b3aacc |
| setup, func, slow / typ / fast, with OCV | met | +1.208 / +3.248 / +3.700 ns | R08 sign-off | 9b3aacc |
| hold, func, slow / typ / fast | met | +0.251 / +0.154 / +0.083 ns | R08 sign-off | 9b3aacc |
| shift mode at 40 ns, setup / hold worst | met | +6.464 / +0.066 ns | R08 sign-off | 9b3aacc |
| clk_core insertion delay, slow / typ / fast | 3.0 ns at most | 1.941 / 1.205 / 0.799 ns | R08 `make clock-figures` | 9b3aacc |
| clk_core skew, slow / typ / fast | 0.6 ns at most | 0.305 / 0.185 / 0.134 ns | R08 `make clock-figures` | 9b3aacc |
| utilization | 46% at RTL freeze | 45.68% routed (cells 788,504 um2) | R08 | 9b3aacc |
| die | fixed at RTL freeze, 4,240,000 to 4,241,000 um2 | 2,596.80 x 1,632.96 um, 4,240,471 um2 | R08 | 9b3aacc |
| static IR drop | 3% per rail | 2.17% (26.0 mV at 38.0 mW), fed at the chip strap crossings | R08 sign-off | 9b3aacc |
| DRC, LVS | clean | clean | R08 sign-off | 9b3aacc |
| routing layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | R08 | 9b3aacc |
| scan chains | 8 on clk_core, 1 on pclk | 780 or 781 flops, 332 on pclk; shift test on the final netlist passes | R08 | 9b3aacc |
| mutants caught | 85% of all, 70% in control | 86.7%, 80.0% | R08 sign-off | 9b3aacc |
| coverage | 90% of lines and branches | 100% lines, 99.1% branches | R08 sign-off | 9b3aacc |
| equivalence and RTL match | proved | proved | R08 sign-off | 9b3aacc |

Revision B, from the same run:

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells added per ECO | 1% of the start | floor 170 of 452, merge rule 276 of 453 (38 removed), none moved | R13 `eco-checks-*` | c4bf7fe |
| setup, func, slow / typ / fast | met | +0.587 / +3.247 / +3.699 ns | R13 sign-off | c4bf7fe |
| hold, func, slow / typ / fast | met | +0.251 / +0.154 / +0.083 ns | R13 sign-off | c4bf7fe |
| shift mode, setup / hold worst | met | +6.445 / +0.067 ns | R13 sign-off | c4bf7fe |
| clk_core insertion, slow / typ / fast | 3.0 ns at most | 1.942 / 1.205 / 0.799 ns | R13 `eco-checks-merge` | c4bf7fe |
| clk_core skew, slow / typ / fast | 0.6 ns at most | 0.305 / 0.185 / 0.134 ns | R13 `eco-checks-merge` | c4bf7fe |
| outline, pins, clock tree | as revision A | unchanged (frozen check) | R13 sign-off | c4bf7fe |
| static IR drop | 3% per rail | 2.17% (26.0 mV at 38.2 mW) | R13 sign-off | c4bf7fe |
| utilization | - | 45.82% (cells 794,433 um2) | R13 sign-off | c4bf7fe |
| DRC, LVS | clean | clean | R13 sign-off | c4bf7fe |
| mutants caught | 85% of all, 70% in control | 86.7%, 85.0% | R13 sign-off | c4bf7fe |
| equivalence, routed netlist to revision B's RTL | proved | proved | R13 `eco-eq` | c4bf7fe |

Revision A's figures are R08's; R13 rebuilt the same layout and gave the
same sign-off figures.

Open: a whole sign-off of revision B without the merge
rule; the merge rule halves the list loop's slack (+0.587 ns); the
surviving mutants listed in [tb/README.rst](tb/README.rst); scan detours
of up to 2.3 mm for the floor's clk_core flops (R12).

## Using it

Required tools: the sign-off command `signoff`, and the synthesis, layout,
equivalence and simulation tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Verilator and Python 3 with NumPy. The IHP SG13G2 PDK is read
from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the model's self-check, `signoff run signoff/srch.toml --only
lock,design,bench,mutants,coverage`, the same checks on revision B
(`make bench-revb`), the flow through placement with its floorplan check,
the equivalence proof of the placed netlist, `signoff run --early` on the
placed DEF, the fault test of the floorplan check, and the scan shift
test on the placed netlist with its own fault test.

`make` builds the routed GDS of revision A in `build/final/`. `make
signoff` rebuilds it, runs the whole sign-off command on it and then the
own scripts: `clock-figures` (insertion and skew of clk_core per corner,
each corner with its own extracted RC, and per region), `scan-shift-final`
(every chain of the final netlist), `four-state` (the reset run from an
unknown start), `check-floorplan-routed` and `views-A`. It then builds
revision B with `make revb` (both ECOs in order on the routed database:
`eco-floor-edits`, `eco-floor`, `eco-merge-edits`, `eco-merge`,
`revb-final`), runs `eco-checks-floor` and `eco-checks-merge` (cell budget,
frozen macros, pins, grid and clock tree, floorplan and scan targets,
shift test, clock figures), `eco-eq`, the sign-off of
`signoff/srch_revb.toml`, `four-state-revb` and `views-B`. It fails
unless both sign-offs end SIGNOFF PASS and every script passes. The views
(`build/views/A` and `B`) are GDS, LEF abstract, Liberty at slow, typical
and fast, netlists, SPEF per corner and a standalone SDC per mode. Other targets: `synth`,
`floorplan`, `place`, `cts`, `route`, `final`, `gds`, `picture`, `eq`,
`early`, `scan-shift`, `shift-timing`, `sram-branches`, the fault tests
`floorplan-fault`, `floorplan-fault-routed`, `clock-figures-fault` and
`views-fault`, and for revision B `revb-sources`, `revb-synth`,
`revb-eq-synth`, `tb-revb` and `tb-revb-floor` (`LANES=24|32|40`,
`THREADS=4`). Every stage writes under `build/` and reruns only when the
content of its inputs changes. `make` in a clean clone gave the same
final DEF byte for byte at four and at eight threads (R06).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `srch` |
| `tb/` | self-checking testbench and its run script |
| `model/` | reference model; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, extraction, views and own checks |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configurations of revisions A and B, locked limits |
| `eco/` | revision B's RTL and testbench patches |
| `designs/` | revision B's design description for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
