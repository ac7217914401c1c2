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

All five revisions of the mission's outline and the two of the compact
derivative are signed off. `make signoff` from a clean checkout (run R22,
commit 9d8c22e, 8 threads) rebuilds revision A to GDS, takes both ECOs on
its routed database, adds the spare pool and takes the merge rule on it
by metal, lays the compact derivative out anew with its own pool and
metal step, runs the seven sign-offs (three at a time) and every own
script of each revision, and ends SIGNOFF PASS for `srch`,
`srch_revb_floor`, `srch_revb`, `srch_revb_spare`, `srch_revb_metal`,
`srch_compact` and `srch_compact_metal`. The pending lists are empty. The
RTL and the mission's outline (2,576.64 x 1,610.28 um core, 2,596.80 x
1,632.96 um die) are frozen, and every revision in that outline keeps
revision A's outline, pins, pin order, power grid and clock tree.

| revision | sign-off configuration | layout | views | when it is integrated |
|---|---|---|---|---|
| A | `signoff/srch.toml` | `build/final` | `build/views/A` | stepping A |
| B without the merge rule | `signoff/srch_revb_floor.toml` | `build/revb_floor/final` (the floor stage) | `build/views/B-floor` | stepping B made without spare cells, if the merge rule is refused or late |
| B | `signoff/srch_revb.toml` | `build/revb/final` | `build/views/B` | stepping B made without spare cells, once the merge rule is approved |
| B base | `signoff/srch_revb_spare.toml` | `build/revb_spare/final` | `build/views/B-spare` | stepping B's base masks; all of stepping B if the merge rule is refused or late |
| B metal | `signoff/srch_revb_metal.toml` | `build/revb_metal/final` | `build/views/B-metal` | stepping B's metal and via masks once the merge rule is approved |
| compact base | `signoff/srch_compact.toml` | `build/compact/base` | `build/views/compact` | the cost-down chip's base masks, and all of it if the merge rule is refused or late |
| compact metal | `signoff/srch_compact_metal.toml` | `build/compact_metal/final` | `build/views/compact-metal` | the cost-down chip's metal and via masks once the merge rule is approved |

Revision B adds the threshold floor (ECO 2, THR_FLOOR at 0x01C) and the
merge rule (ECO 1, merge distance 24, smaller delay kept on equal energy);
revision B without the merge rule adds the floor alone. Their RTL and
testbench changes are patches in `eco/`; the ECO scripts compute each
minimal patch on the routed netlist and apply it on the routed database
(R09 to R12). Revision B without the merge rule is the floor stage's
database as `make revb` builds it, the same one that the merge stage starts
from, so revision B's final DEF and netlist are byte for byte those of
release 1.0 at 8 threads (`make revb-unchanged`, R19).

B base and B metal carry stepping B when its base masks must go out
before the field trial decides the merge rule. B base is the floor stage
with a pool of 449 spare cells (356 spares and 93 tie cells, within the
merge rule's 1% of 453): the merge rule's own 276 cells with their masters
at their places beside the path list, 8 antenna diodes, and nine clusters
of eight common gates at the units that exist once and the lane bands
(R16). B metal takes the merge rule on B base by rewiring 276 of those
spares, with no cell added, removed, resized or moved (R17). Metal1 to
Metal5 and Via1 to Via4 change, nine masks, because the router lays every
net whose pins change anew as a whole; every base layer and TopVia1 and
TopMetal1 stay. The integration notes give the masks, the pool by region
and type, and what the pool left can and cannot carry.

The compact derivative carries B base's and B metal's function into a
slot of 2,200 x 1,400 um of a cost-down chip: a die of 2,199.84 x
1,398.60 um (3,076,696 um2, against 4,240,471 um2), at 63.4% utilization
against 45.9%. It is the floor-only netlist laid out anew by its own
floorplan, grid and placement scripts (`flow/compact/`, R20), with the
lane bands 51 and 54% dense against 29 and 34%, and a TopMetal1 pitch of
70 um per net that holds the drop at 1.77% against 2.17%. Its pool is the
merge rule's targeted part alone, 356 spares and 94 ties (450 of its 1%
budget of 452), and compact metal takes the merge rule on it by rewiring
348 spares, nine masks again (R21). The merge rule's patch on this netlist
needed 306 cells against 237 on revision A's, which left no room in the
budget for clusters of general gates.

Release 1.3 is commit 9d8c22e: the clean-checkout run R22 ends SIGNOFF
PASS for all seven configurations there. `signoff run --release` ends SIGNOFF PASS for compact base and compact metal (31 checks each) on R21's working build, whose compact layouts R22 rebuilt byte for byte; the release runs of the other five are those of release 1.2 (R18, R14), whose final DEFs and netlists R22 rebuilt byte for byte (`released-unchanged`). Later commits
change only documents and records.

Release 1.2 was commit 43f3efc: the clean-checkout run R19 ends SIGNOFF
PASS for all five revisions there. `signoff run --release` ends SIGNOFF
PASS for B base and B metal on the same layouts (R18's build, byte for byte
R19's). The release runs of the other three are those of R14 (commit
82637db); R19 rebuilt revision B and the floor stage byte for byte
(`revb-unchanged`), and revision A from the same frozen RTL and flow
scripts. Later commits change only documents and records. Release 1.1
was commit 82637db (R14), with
three revisions, and release 1.0 commit c4bf7fe (R13), with two.

![revision B, run R12](doc/images/srch_revb_routed.png)

The second picture is revision B's routed layout (R12), drawn by
`flow/picture.tcl` (`make revb-picture`); the ECO cells sit in the east
region and among the path-list logic.

![B metal with its spares, run R19](doc/images/srch_revb_metal_spares.png)

The third is B metal (`make spare-picture`, `flow/spare_picture.tcl`):
used spares green, unused ones yellow, over the cells and SRAMs. The
targeted part stands beside the path list at the east edge, the nine
clusters in the other units and the lane bands.
[A larger view of the east region](doc/images/srch_revb_metal_spares_east.png)
shows the used spares among the path-list logic.

![compact base, routed, run R21](doc/images/srch_compact_routed.png)

The fourth is compact base routed (`make compact-picture`), drawn as the
first: the same macro rows with the corridor, bands and east region
narrowed, the lanes spilling from the bands into the east region, and the
pool as the dense spot beside the path list in the south of the east
region.
[Compact metal with its spares](doc/images/srch_compact_metal_spares.png)
(`make compact-spare-picture`) marks the 348 used spares green and the 8
unused diodes yellow, and
[its close-up](doc/images/srch_compact_metal_spares_east.png) shows them
among the path-list logic.

Figures of the five revisions in the mission's outline from the
clean-checkout run R19 (commit 43f3efc), and of the compact derivative
from the clean-checkout run R22 (commit 9d8c22e); revision A's are those
of R08, R13 and R14 again. "Own" marks the project's scripts, the rest is
the sign-off command's. The compact derivative's targets are those of
stepping B, with the slot in place of the frozen outline and its own
utilization target.

| target | specification | revision A | B without the merge rule | revision B | B base | B metal | compact base | compact metal | run |
|---|---|---|---|---|---|---| --- | --- |---|
| lanes per antenna | 24 to 40, the count nearest the early estimate | 24 | 24 | 24 | 24 | 24 | 24 | 24 | R01, 8344b59 |
| cells | 34,932 logic cells planned (measured at 24 lanes) | 36,571 synthesized (sign-off count) | 36,682 | 36,605 | 36,682 | 36,605 | 36,682 | 36,605 | R19 / R22 sign-off |
| pass length | 272 cycles at most | 268 | 268 | 268 | 268 | 268 | 268 | 268 | R19 / R22 sign-off bench |
| ten-symbol window | 116,736 cycles at most at 24 lanes (87,552 at 32) | 115,271 | 115,271 | 115,271 | 115,271 | 115,271 | 115,271 | 115,271 | R19 / R22 sign-off bench |
| setup, func, slow / typ / fast, with OCV | met | +1.208 / +3.248 / +3.700 ns | +1.208 / +3.248 / +3.700 ns | +0.587 / +3.247 / +3.699 ns | +1.208 / +3.248 / +3.700 ns | +0.589 / +3.247 / +3.699 ns | +1.346 / +2.956 / +3.516 ns | +0.458 / +2.956 / +3.516 ns | R19 / R22 sign-off |
| hold, func, slow / typ / fast | met | +0.251 / +0.154 / +0.083 ns | the same | the same | the same | the same | +0.274 / +0.166 / +0.092 ns | the same | R19 / R22 sign-off |
| setup, shift (40 ns), slow / typ / fast | met | +6.464 / +7.329 / +7.819 ns | +6.445 / +7.320 / +7.814 ns | +6.445 / +7.320 / +7.814 ns | +6.445 / +7.320 / +7.814 ns | +6.445 / +7.320 / +7.814 ns | +6.706 / +7.464 / +7.891 ns | the same | R19 / R22 sign-off |
| hold, shift, slow / typ / fast | met | +0.251 / +0.130 / +0.066 ns | +0.251 / +0.131 / +0.067 ns | the same | the same | the same | +0.154 / +0.060 / +0.012 ns | the same | R19 / R22 sign-off |
| clk_core insertion, slow / typ / fast | 3.0 ns at most | 1.941 / 1.205 / 0.799 ns | 1.942 / 1.205 / 0.799 ns | the same | the same | the same | 2.006 / 1.242 / 0.815 ns | the same | R19 / R22 own `clock-figures`, `eco-checks-*` |
| clk_core skew, slow / typ / fast | 0.6 ns at most | 0.305 / 0.185 / 0.134 ns | the same | the same | the same | the same | 0.329 / 0.196 / 0.125 ns | the same | R19 / R22 own, as above |
| static IR drop, worst rail | 3% per rail | 2.17% (26.0 mV) at 38.0 mW | 2.17% (26.0 mV) at 38.2 mW | the same | the same | the same | 1.77% (21.3 mV) at 37.0 mW, goal 2.2% | 1.78% (21.3 mV) at 37.0 mW, goal 2.2% | R19 / R22 sign-off |
| utilization | 46% at RTL freeze | 45.68% (788,504 um2) | 45.76% (791,944 um2) | 45.82% (794,433 um2) | 45.87% (796,266 um2) | 45.87% (796,266 um2) | 63.39% (794,493 um2), the derivative's own target of about 63% | 63.39% (794,493 um2) | R19 / R22 sign-off |
| cells added / removed / moved | 1% of the start per change | - | 170 / 0 / 0 against A (budget 452) | 446 / 38 / 0 against A (floor 170 of 452, merge rule 276 of 453) | 449 / 0 / 0 against the floor stage (budget 453; the sign-off count of 441 leaves out the 8 diodes) | 0 / 0 / 0 against B base | 450 / 0 / 0 against the compact layout (budget 452; the sign-off count of 442 leaves out the 8 diodes) | 0 / 0 / 0 against compact base | R19 / R22 sign-off, own `eco-checks-*` |
| spare pool, used by the merge rule | - | - | - | - | 356 spares and 93 ties | 276 used, 80 left | 356 spares (targeted part only) and 94 ties | 348 used, 8 left | R19 / R22 own `spare-base`, `spare-metal` |
| masks changed against the start | metal and vias only for B metal | - | all layers | all layers | all layers | 9 (Metal1 to Metal5, Via1 to Via4) | all layers (laid out anew) | 9 (Metal1 to Metal5, Via1 to Via4) | R19 / R22 own `mask_diff.py`, sign-off frozen (base layers, TopMetal1, TopVia1) |
| outline, pins, pin order, clock tree | as revision A | frozen | unchanged | unchanged | unchanged, placement kept | unchanged, base layers kept | own outline and grid; revision A's pin edges and order, none north | unchanged against compact base, base layers kept | R19 / R22 sign-off (frozen) |
| die | fixed at RTL freeze, 4,240,000 to 4,241,000 um2 | 4,240,471 um2 | the same | the same | the same | the same | 2,199.84 x 1,398.60 um, 3,076,696 um2, in the slot of 2,200 x 1,400 um (3,080,000 um2 at most) | the same | R19 / R22 sign-off |
| DRC | clean | clean; density rules run once on A only (R15) | clean | clean | clean | clean | clean (density not run) | clean (density not run) | R19 / R22 sign-off |
| LVS | clean | clean | clean | clean | clean | clean | clean | clean | R19 / R22 sign-off |
| scan chains | 8 on clk_core, 1 on pclk | 780 or 781 flops, 332 on pclk | 782 or 783, 348 on pclk | as B without the merge rule | the same | the same | 782 or 783, 348 on pclk | the same | R19 / R22 own `scan-shift-final`, `eco-checks-*` |
| mutants caught, all / control | 85% / 70% | 86.7% / 80.0% | 90.0% / 85.0%, and 9 of 9 planted floor faults | 86.7% / 85.0% | 90.0% / 85.0% | 86.7% / 85.0% | 90.0% / 85.0% | 86.7% / 85.0% | R19 / R22 sign-off, own `floor-faults` |
| coverage, lines / branches | 90% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | R19 / R22 sign-off |
| routed netlist equal to the RTL | proved | own proof of the routed netlist; sign-off RTL match (see below) | the same | the same | the same | the same | own proof, as for B base | own proof, as for B metal | R19 / R22 own `eq-routed`, `eco-eq-floor`, `eco-eq`, `eco-eq-spare`, `eco-eq-metal` |

Equivalence and RTL match. The sign-off command's RTL check compares each
revision's synthesized netlist with its RTL, and the equivalence check its
final netlist with the synthesized one. The RTL check rests 49 of its
compare points (22,005 in revision A, 22,101 in the revisions B:
u_report.paths_found[1], u_energy.square[87], u_energy.square[88] and 46
more) on 20,000 random cycles only, so by itself it is not a full proof.
For each revision the project's own proof (`eq-routed` for revision A,
`eco-eq-floor`, `eco-eq`, `eco-eq-spare` and `eco-eq-metal` for the four
revisions B) takes the final routed netlist against the RTL and ends
EQUIVALENT, with a checked certificate, for all 100 outputs and every pin
of the 13 SRAMs, with scan_en held at 0. It leaves registers unpaired, so
it covers those 49 registers through everything that they reach at the
outputs and SRAM pins, from a start state matched to the RTL's; it does
not prove them one to one.

Metal density. The sign-off DRC check runs without the kit's density
rules ("density was not checked"), and the block has filler cells but no
metal or active fill. We ran the density rules once on revision A's GDS
(R15, `signoff/srch_density.toml`, not part of `make signoff`): 13 of the
37 rules fail, every one a minimum density (Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2, globally or in windows), because the block has no
fill and owns no TopMetal2. No maximum-density rule fails on the block's
own layers. The integration notes give every figure and what the chip's
fill may do over the block. The revisions B were not run against these
rules.

Open: the merge rule halves the list loop's slack (+0.587 ns in revision
B, +0.589 ns in B metal, against +1.208 ns), and a revision A NOR4 at
fanout 7 takes 0.86 ns of that path; the surviving mutants listed in
[tb/README.rst](tb/README.rst) (reasoned, not proved, unreachable); scan
detours of up to 2.3 mm for the floor's clk_core flops (R12); joined leaf
clock nets at 8 loads, and the pool holds no flip-flop, so a change that
needs a register needs new base masks; after the merge rule no logic spare
is left beside the path list; the metal step changes nine masks because
the router reroutes each changed net whole (holding untouched wiring was
not tried); the router also moved 131 old nets when the pool's tie nets
were routed; density rules failing on minimum density (no fill); the 49
RTL-match points proved through the outputs only; the sign-off mutant draw
has no floor-logic mutant (planted faults stand in). For the compact
derivative: its pool has no general clusters, because the merge rule's
targeted part and its ties fill the 1% budget (450 of 452), so any other
later fix there needs new base masks; the merge-rule patch on its netlist
is 306 cells and rests on three nets found by their signatures and
replaced by copies of revision B's synthesized logic (proved EQUIVALENT,
R21); its list loop has +0.458 ns (against +0.589 ns in B metal); its
worst hold is +0.012 ns, the core reset input to its synchronizer in shift
mode at the fast corner (+0.066 ns in revision A); its density rules were
not run; the early sign-off check is not run on its placement in CI.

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
test of the floorplan check, the scan shift test on the placed netlist
with its own fault test, and the compact derivative's placement from the
floor-only netlist with its floorplan check (its own targets and revision
A's pin order) and that check's fault test (`make ci-compact`). It took 16 to 20 minutes here (at 82637db, ad2e59e, d51ba2c and, with `ci-compact`, 7c20f3d in 17.6 minutes).

`make` builds the routed GDS of revision A in `build/final/`. `make
signoff` builds all five layouts (`make layouts`: revision A to GDS, then
`make revb`, both ECOs in order on the routed database, the folder of
revision B without the merge rule, `revb-floor-final`, and `make
spare-layouts`, the spare pool on the floor stage and the merge rule on it
by metal, and `make compact-layouts`, the compact derivative laid out in
`build/compact` with its trial, pool and metal step), then runs, each
step even when an earlier one failed:

- `signoff-runs`: the seven sign-offs, at most three at a time
  (`SIGNOFF_PARALLEL=3`), each on `SIGNOFF_JOBS=5` cores, in
  `build/signoff/srch`, `srch_revb_floor`, `srch_revb`, `srch_revb_spare`,
  `srch_revb_metal`, `srch_compact` and `srch_compact_metal`. Five side by
  side ran out of memory (R18);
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
- B base: `eco-checks-spare` (against the floor stage), `eco-eq-spare`
  (against the floor-only RTL), `four-state-revb-spare`,
  `spare-sites-fault` (the site map must refuse a planted Metal1 wire and
  Via1) and `views-B-spare`;
- B metal: `eco-checks-metal` (against B base, no cell may change),
  `eco-eq-metal`, `four-state-revb-metal`, `spare-picture`,
  `spare-table-doc` and `views-B-metal`;
- `revb-unchanged` (revision B's final DEF and netlist, and the floor
  stage's, against release 1.0's hashes in `runs/release-1.0.sha256`,
  at `THREADS=8` only), `released-unchanged` (the final DEF and netlist
  of all five revisions of release 1.2 against
  `runs/release-1.2.sha256`, also at `THREADS=8`), `compare-views` (the
  five revisions' abstracts
  and slow models, report in `build/views/compare`), `views-fault` and
  `compare-views-fault`;
- the compact derivative: `check-floorplan-compact` and
  `floorplan-fault-compact` (the floorplan check with the derivative's
  targets and its faults, a die wider or taller than the slot among
  them), `eco-checks-compact` (against the layout before the pool),
  `eq-compact`, `four-state-compact`, `spare-sites-fault-compact`,
  `compact-picture` and `views-compact` for compact base;
  `eco-checks-compact-metal` (no cell may change), `eq-compact-metal`,
  `four-state-compact-metal`, `compact-spare-picture` and
  `views-compact-metal` for compact metal; `compare-views-compact` (the
  two compact abstracts must be the same; their slow models against each
  other and against B base's and B metal's) and `compact-table` (B base
  against compact base and B metal against compact metal).

It fails unless all seven sign-offs end SIGNOFF PASS and every script
passes. From a clean checkout with `THREADS=8` it took 2 h 27 min (R22), about
15 cores while the sign-offs run. `make release` then runs the seven
`signoff run --release`, three at a time, on the same build. The views
(`build/views/A`, `B-floor`, `B`, `B-spare`, `B-metal`, `compact` and
`compact-metal`) are GDS, LEF
abstract, Liberty at slow, typical and fast, netlists, SPEF per corner and
a standalone SDC per mode. Other targets: `synth`, `floorplan`, `place`,
`cts`, `route`, `final`, `gds`, `picture`, `eq`, `early`, `scan-shift`,
`shift-timing`, `sram-branches`, the single sign-off runs `signoff-run`,
`signoff-revb-floor` and `signoff-revb`, the fault tests
`floorplan-fault`, `floorplan-fault-routed`, `clock-figures-fault`,
`views-fault` and `compare-views-fault`, for the revisions B
`revb-sources`, `revb-synth`, `revb-floor-sources`, `revb-floor-synth`,
`bench-revb-floor`, `tb-revb` and `tb-revb-floor`, for the compact
derivative `compact-layout` (its layout before the pool), `compact-regions`
(density and global-route congestion per region, `REGIONS_OF=folder`),
`compact-spare-table-doc`, `compare-views-compact-doc` and
`compact-table-doc`, and for stepping B
with spare cells `spare-base`, `spare-metal-edits` and `spare-metal`
(`LANES=24|32|40`, `THREADS=4`). The density rules run on their own:
`signoff run signoff/srch_density.toml --only drc --out
build/signoff/density` (R15). Every stage writes under `build/` and reruns only when the
content of its inputs changes. `make` in a clean clone gave the same
final DEF byte for byte at four and at eight threads (R06).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `srch` |
| `tb/` | self-checking testbench and its run script |
| `model/` | reference model; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, extraction, views and own checks; `flow/compact/` the compact derivative's floorplan, grid, placement and region report |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configurations of the seven revisions and of the density run, locked limits, feed points |
| `eco/` | revision B's RTL and testbench patches |
| `designs/` | the revisions B's design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, integration notes, the revisions' views compared, the spare pool tables and the table of stepping B against the compact derivative (generated) |
| `runs/` | run table and records |
