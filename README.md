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

All three revisions are signed off. `make signoff` from a clean checkout
(run R14, commit 82637db, 8 threads) rebuilds revision A to GDS, takes
both ECOs on its routed database, runs the three sign-offs side by side
and every own script of each revision, and ends SIGNOFF PASS for `srch`,
`srch_revb_floor` and `srch_revb` (20 of 20 steps). The pending lists are
empty. The RTL and the outline (2,576.64 x 1,610.28 um core,
2,596.80 x 1,632.96 um die) are frozen, and both revisions B keep
revision A's outline, pins, pin order, power grid and clock tree.

| revision | sign-off configuration | layout | views | when it is integrated |
|---|---|---|---|---|
| A | `signoff/srch.toml` | `build/final` | `build/views/A` | stepping A |
| B without the merge rule | `signoff/srch_revb_floor.toml` | `build/revb_floor/final` (the floor stage) | `build/views/B-floor` | stepping B, if the merge rule's field-trial approval is refused or late |
| B | `signoff/srch_revb.toml` | `build/revb/final` | `build/views/B` | stepping B, once the merge rule is approved |

Revision B adds the threshold floor (ECO 2, THR_FLOOR at 0x01C) and the
merge rule (ECO 1, merge distance 24, smaller delay kept on equal energy);
revision B without the merge rule adds the floor alone. Their RTL and
testbench changes are patches in `eco/`; the ECO scripts compute each
minimal patch on the routed netlist and apply it on the routed database
(R09 to R12). Revision B without the merge rule is the floor stage's
database as `make revb` builds it, the same one that the merge stage starts
from, so revision B's final DEF and netlist are byte for byte those of
release 1.0 at 8 threads (`make revb-unchanged`, R14).

Release 1.1 is commit 82637db: the clean-checkout run R14 ends SIGNOFF
PASS for all three revisions there, and `make release` (`signoff run
--release` on each configuration, side by side, on the same build) ends
SIGNOFF PASS for each (R14). Release 1.0 was commit c4bf7fe (R13), with
revisions A and B. Later commits change only documents, records and the
script that wrote R14's table (`flow/signoff_summary.py`).

![revision B, run R12](doc/images/srch_revb_routed.png)

The second picture is revision B's routed layout (R12), drawn by
`flow/picture.tcl` (`make revb-picture`); the ECO cells sit in the east
region and among the path-list logic.

Figures of all three revisions from the clean-checkout run R14 (commit
82637db); revision A's are those of R08 and R13 again. "Own" marks the
project's scripts, the rest is the sign-off command's.

| target | specification | revision A | B without the merge rule | revision B | run, commit |
|---|---|---|---|---|---|
| lanes per antenna | 24 to 40, the count nearest the early estimate | 24 | 24 | 24 | R01, 8344b59 |
| cells | 34,932 logic cells planned (measured at 24 lanes) | 36,571 synthesized (sign-off count) | 36,682 | 36,605 | R14 sign-off |
| pass length | 272 cycles at most | 268 | 268 | 268 | R14 sign-off bench |
| ten-symbol window | 116,736 cycles at most at 24 lanes (87,552 at 32) | 115,271 | 115,271 | 115,271 | R14 sign-off bench |
| setup, func, slow / typ / fast, with OCV | met | +1.208 / +3.248 / +3.700 ns | +1.208 / +3.248 / +3.700 ns | +0.587 / +3.247 / +3.699 ns | R14 sign-off |
| hold, func, slow / typ / fast | met | +0.251 / +0.154 / +0.083 ns | +0.251 / +0.154 / +0.083 ns | +0.251 / +0.154 / +0.083 ns | R14 sign-off |
| setup, shift (40 ns), slow / typ / fast | met | +6.464 / +7.329 / +7.819 ns | +6.445 / +7.320 / +7.814 ns | +6.445 / +7.320 / +7.814 ns | R14 sign-off |
| hold, shift, slow / typ / fast | met | +0.251 / +0.130 / +0.066 ns | +0.251 / +0.131 / +0.067 ns | +0.251 / +0.131 / +0.067 ns | R14 sign-off |
| clk_core insertion, slow / typ / fast | 3.0 ns at most | 1.941 / 1.205 / 0.799 ns | 1.942 / 1.205 / 0.799 ns | 1.942 / 1.205 / 0.799 ns | R14 own `clock-figures`, `eco-checks-*` |
| clk_core skew, slow / typ / fast | 0.6 ns at most | 0.305 / 0.185 / 0.134 ns | 0.305 / 0.185 / 0.134 ns | 0.305 / 0.185 / 0.134 ns | R14 own, as above |
| static IR drop, worst rail | 3% per rail | 2.17% (26.0 mV) at 38.0 mW | 2.17% (26.0 mV) at 38.2 mW | 2.17% (26.0 mV) at 38.2 mW | R14 sign-off |
| utilization | 46% at RTL freeze | 45.68% (788,504 um2) | 45.76% (791,944 um2) | 45.82% (794,433 um2) | R14 sign-off |
| cells added / removed / moved against A | 1% of the start per ECO | - | 170 / 0 / 0 (budget 452) | 446 / 38 / 0 (floor 170 of 452, merge rule 276 of 453) | R14 sign-off, own `eco-checks-*` |
| outline, pins, pin order, clock tree | as revision A | frozen | unchanged | unchanged | R14 sign-off (frozen) |
| die | fixed at RTL freeze, 4,240,000 to 4,241,000 um2 | 4,240,471 um2 | the same | the same | R14 sign-off |
| DRC | clean | clean; density not checked, no metal fill | the same | the same | R14 sign-off |
| LVS | clean | clean | clean | clean | R14 sign-off |
| scan chains | 8 on clk_core, 1 on pclk | 780 or 781 flops, 332 on pclk | 782 or 783, 348 on pclk | as B without the merge rule | R14 own `scan-shift-final`, `eco-checks-*` |
| mutants caught, all / control | 85% / 70% | 86.7% / 80.0% | 90.0% / 85.0%, and 9 of 9 planted floor faults | 86.7% / 85.0% | R14 sign-off, own `floor-faults` |
| coverage, lines / branches | 90% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | R14 sign-off |
| routed netlist equal to the RTL | proved | own proof of the routed netlist; sign-off RTL match (see below) | the same | the same | R14 own `eq-routed`, `eco-eq-floor`, `eco-eq` |

Equivalence and RTL match. The sign-off command's RTL check compares each
revision's synthesized netlist with its RTL, and the equivalence check its
final netlist with the synthesized one. The RTL check rests 49 of its
compare points (22,005 in revision A, 22,101 in both revisions B:
u_report.paths_found[1], u_energy.square[87], u_energy.square[88] and 46
more) on 20,000 random cycles only, so by itself it is not a full proof. For each revision the project's own proof
(`eq-routed` for revision A, `eco-eq-floor` and `eco-eq` for the two
revisions B, R14) takes the final routed netlist against the RTL and ends
EQUIVALENT, with a checked certificate, for all 100 outputs and every pin
of the 13 SRAMs, with scan_en held at 0. It leaves registers unpaired, so
it covers those 49 registers through everything that they reach at the
outputs and SRAM pins, from a start state matched to the RTL's; it does
not prove them one to one. Before release 1.1 revision A's own proof took
the placed netlist only.

Metal density. No revision has been run against the kit's density rules
(the sign-off DRC check says "density was not checked"), and the block has
filler cells but no metal or active fill. "DRC clean" above covers the
other rules only. The integration notes say what the chip's fill may do
over the block.

Open: the merge rule halves the list loop's slack (+0.587 ns in revision B
against +1.208 ns); the surviving mutants listed in
[tb/README.rst](tb/README.rst) (reasoned, not proved, unreachable); scan
detours of up to 2.3 mm for the floor's clk_core flops (R12); joined leaf
clock nets at 8 loads, with no spare for a later ECO; density rules not run
and no metal fill; the 49 RTL-match points proved through the outputs only.

## Using it

Required tools: the sign-off command `signoff`, and the synthesis, layout,
equivalence and simulation tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Verilator and Python 3 with NumPy. The IHP SG13G2 PDK is read
from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the model's self-check, `signoff run signoff/srch.toml --only
lock,design,bench,mutants,coverage`, the same checks on revision B
(`make bench-revb`), the bench of revision B without the merge rule in
Verilator and the simulator (`make tb-revb-floor`), the planted floor
faults on that build (`make floor-faults`), the four-state reset run, the
flow through placement with its floorplan check, the equivalence proof of
the placed netlist, `signoff run --early` on the placed DEF, the fault
test of the floorplan check, and the scan shift test on the placed netlist
with its own fault test. It took 16 to 20 minutes here (at 82637db and ad2e59e).

`make` builds the routed GDS of revision A in `build/final/`. `make
signoff` builds all three layouts (`make layouts`: revision A to GDS, then
`make revb`, both ECOs in order on the routed database, and the folder of
revision B without the merge rule, `revb-floor-final`), then runs, each
step even when an earlier one failed:

- `signoff-runs`: the three sign-offs side by side, each on
  `SIGNOFF_JOBS=5` cores, in `build/signoff/srch`, `srch_revb_floor` and
  `srch_revb`;
- revision A's own scripts: `clock-figures` (insertion and skew of
  clk_core per corner, each corner with its own extracted RC, and per
  region), `scan-shift-final` (every chain of the final netlist),
  `four-state` (the reset run from an unknown start),
  `check-floorplan-routed`, `eq-routed` (the routed netlist against the
  RTL) and `views-A`;
- revision B without the merge rule: `eco-checks-floor` (cell budget,
  frozen macros, pins, grid and clock tree, floorplan and scan targets,
  shift test, clock figures per corner and region on the stage's own
  extraction), `eco-eq-floor`, `four-state-revb-floor`, `floor-faults`
  and `views-B-floor`;
- revision B: `eco-checks-merge`, `eco-eq`, `four-state-revb` and
  `views-B`;
- `revb-unchanged` (revision B's final DEF and netlist, and the floor
  stage's, against release 1.0's hashes in `runs/release-1.0.sha256`,
  at `THREADS=8` only), `compare-views` (the three revisions' abstracts
  and slow models, report in `build/views/compare`), `views-fault` and
  `compare-views-fault`.

It fails unless all three sign-offs end SIGNOFF PASS and every script
passes. From a clean checkout with `THREADS=8` it took 52 minutes (R14),
about 15 cores while the three sign-offs run. `make release` then runs the
three `signoff run --release` side by side on the same build. The views
(`build/views/A`, `B-floor` and `B`) are GDS, LEF abstract, Liberty at
slow, typical and fast, netlists, SPEF per corner and a standalone SDC per
mode. Other targets: `synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `gds`, `picture`, `eq`, `early`, `scan-shift`, `shift-timing`,
`sram-branches`, the single sign-off runs `signoff-run`,
`signoff-revb-floor` and `signoff-revb`, the fault tests
`floorplan-fault`, `floorplan-fault-routed`, `clock-figures-fault`,
`views-fault` and `compare-views-fault`, and for the revisions B
`revb-sources`, `revb-synth`, `revb-floor-sources`, `revb-floor-synth`,
`bench-revb-floor`, `tb-revb` and `tb-revb-floor` (`LANES=24|32|40`,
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
| `signoff/` | sign-off configurations of the three revisions, locked limits |
| `eco/` | revision B's RTL and testbench patches |
| `designs/` | the revisions B's design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, integration notes, the revisions' views compared (generated) |
| `runs/` | run table and records |
