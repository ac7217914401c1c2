# Sunrise-SRCH

Sunrise-SRCH is the WCDMA multipath path searcher of a 3G/HSPA modem: one
hardened block (level `srch`) on IHP SG13G2 that correlates a one-slot
snapshot of two antennas against the cell's scrambling code at 1,024
half-chip delays, sums the energy over up to ten CPICH symbols and reports
the 16 strongest paths to 1/32 chip. It runs on clk_core at 115.2 MHz with
a 50 MHz APB port, and holds 13 SRAMs. The design is flat, so the one level
`srch` is the block and there is no flat timing across levels to check.

Revision A is the frozen design. The revisions B take two functional ECOs
(a threshold floor and a new merge rule) on its routed database, with and
without a spare pool, and the compact derivative lays the same function
out in a smaller slot. Stepping C synthesizes revision B's function whole
and runs clk_core at 122.88 MHz in revision A's outline and pins. Stepping
C metal adds the report's OVERFLOW flag to stepping C by a metal-only
change on its spare pool.

![routed layout, run R06](doc/images/srch_routed.png)

The picture is the routed layout of run R06, which R08 rebuilt unchanged
(24 lanes, frozen outline), drawn by `flow/picture.tcl` with cells as a
density map: capture SRAM rows west, profile SRAM north-east, the two lane
bands between the rows, and the energy, scan and register logic in the
east region.

## Targets and results

Figures of revisions A and B are from the clean-checkout run R19 (commit
43f3efc), whose layouts R22 rebuilt byte for byte. Those of stepping C are
from run R23 on the working build, whose layout R25 rebuilt byte for byte
from a clean checkout, and those of stepping C metal from run R26 on the
working build (commit a87c816), whose layout the clean-checkout runs R27
and R29 rebuilt byte for byte with the same sign-off figures. Insertion and skew come from the
project's own clock figures (`clock-figures`, `eco-checks-merge`,
`eco-checks-revc`), the rest from the sign-off command. Slacks include 5%
OCV and the specification's uncertainty. The sign-off DRC runs without
the kit's density rules.

| target | specification | revision A | revision B | stepping C | stepping C metal |
|---|---|---|---|---|---|
| clk_core | 115.2 MHz (8.68 ns), stepping C 122.88 MHz (8.138 ns) | 8.68 ns | 8.68 ns | 8.138 ns | 8.138 ns |
| ten-symbol window | 116,736 cycles at most at 24 lanes | 115,271 | 115,271 | 115,271 | 115,271 |
| setup, func, worst (slow) | met | +1.208 ns | +0.587 ns | +0.750 ns | +0.372 ns |
| hold, func, worst (fast) | met | +0.083 ns | +0.083 ns | +0.082 ns | +0.082 ns |
| setup, shift, worst (slow) | met | +6.464 ns | +6.445 ns | +4.587 ns | +4.587 ns |
| hold, shift, worst (fast) | met | +0.066 ns | +0.067 ns | +0.019 ns | +0.019 ns |
| clk_core insertion, slow / typ / fast | 3.0 ns at most | 1.941 / 1.205 / 0.799 ns | 1.942 / 1.205 / 0.799 ns | 2.119 / 1.319 / 0.872 ns | 2.119 / 1.319 / 0.872 ns |
| clk_core skew, slow / typ / fast | 0.6 ns at most | 0.305 / 0.185 / 0.134 ns | 0.305 / 0.185 / 0.134 ns | 0.342 / 0.214 / 0.155 ns | 0.342 / 0.214 / 0.155 ns |
| static IR drop, worst rail | 3% per rail | 2.17% (26.0 mV) | 2.17% (26.0 mV) | 2.11% (25.4 mV) | 2.11% (25.4 mV) |
| utilization | 46% at RTL freeze | 45.68% | 45.82% | 46.12% | 46.12% |
| power, workload at typical | - | 38.0 mW | 38.2 mW | 39.7 mW | 39.7 mW |
| DRC / LVS | clean | clean / clean | clean / clean | clean / clean | clean / clean |

All nine configurations of release 1.5 end SIGNOFF PASS, with no pending
row, in the clean-checkout run R29 (commit 902dff0, 2 h 42 min at
`THREADS=8`, 72 of 72 steps), and stepping C metal's release run on that
build ends SIGNOFF PASS. The first eight are release 1.4 (commit 21182ca,
R25) and the first seven release 1.3 (commit 9d8c22e, R22), rebuilt byte
for byte. Stepping C metal's goals count the used spare flop, renamed to
its register, as the sign-off does: 1 cell added and 1 removed, 0 moved
and 0 resized. The own check `make cells-unchanged-revc-metal` reports
the same change as 1 renamed and 0 added, removed, resized or moved.

| configuration | sign-off configuration | verdict | run | commit |
|---|---|---|---|---|
| revision A | `signoff/srch.toml` | SIGNOFF PASS | R29 | 902dff0 |
| B without the merge rule | `signoff/srch_revb_floor.toml` | SIGNOFF PASS | R29 | 902dff0 |
| revision B | `signoff/srch_revb.toml` | SIGNOFF PASS | R29 | 902dff0 |
| B base | `signoff/srch_revb_spare.toml` | SIGNOFF PASS | R29 | 902dff0 |
| B metal | `signoff/srch_revb_metal.toml` | SIGNOFF PASS | R29 | 902dff0 |
| compact base | `signoff/srch_compact.toml` | SIGNOFF PASS | R29 | 902dff0 |
| compact metal | `signoff/srch_compact_metal.toml` | SIGNOFF PASS | R29 | 902dff0 |
| stepping C | `signoff/srch_revc.toml` | SIGNOFF PASS | R29 | 902dff0 |
| stepping C metal | `signoff/srch_revc_metal.toml` | SIGNOFF PASS; release run SIGNOFF PASS | R29 | 902dff0 |

The other configurations' figures, the layouts and views of each, the
releases, the proofs and the remaining pictures are in
[Configurations and results](doc/status.rst).

## Building and testing

Required tools: the sign-off command `signoff`, and the synthesis, layout,
equivalence and simulation tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Verilator and Python 3 with NumPy. The IHP SG13G2 PDK is read
from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the model's self-check, the sign-off command's lock, design,
bench, mutant and coverage checks on revisions A and B, the bench and
planted faults of revision B without the merge rule, the four-state reset
run, the flow through placement with its floorplan check, equivalence
proof and early sign-off, the scan shift test, the fault tests of these
checks, and the compact derivative's placement (`make ci-compact`). It now
also synthesizes and places stepping C, checked against revision A's
floorplan targets and pin order (`make ci-revc`), and runs stepping C
metal's bench on its patched RTL in the simulator (`make tb-revc-metal`)
and in Verilator with the monitor of its OVERFLOW register's premises
bound into the path list (`make overflow-premises`, R28), so that each
simulator builds and runs that bench once. The steps run one at a time,
each at a pinned eight cores (`CI_THREADS`), and the sign-off's bench
runs take `-j` of the same count. So it took 966 s (16.1 minutes) from a
fresh clone of bdf558b and 1,075 s (17.9 minutes) from one of a11f882,
with an empty HOME on this machine, 14 of 14 steps each; at four cores, with that bench run twice in Verilator, it took
1,183 s (19.7 minutes) from a fresh clone of 71a74a1, and CI on the
landed commit 493f716 passed in 1,214 s.

`make` builds the routed GDS of revision A in `build/final/`. `make
signoff` builds and signs off all nine configurations and runs every own
script of each, and holds release 1.5's nine layouts to
`runs/release-1.5.sha256` (and release 1.4's eight and release 1.3's
seven to their own files). It fails unless every sign-off ends SIGNOFF
PASS and every script passes. With all nine configurations it took
2 h 42 min (9,745 s) from a clean checkout with `THREADS=8` and passed,
72 of 72 steps (R29). With the eight configurations of release 1.4 it
took 2 h 55 min (10,509 s, R25, 59 of 59 steps).
`make release` then runs `signoff run --release` on the same build. `make
views-A`, `views-B-floor`, `views-B`, `views-B-spare`, `views-B-metal`,
`views-compact`, `views-compact-metal`, `views-C` and `views-C-metal` write the hand-off
views of each configuration to `build/views/`.

## Open

Revisions A and B:

- The merge rule halves the list loop's slack (+0.587 ns in revision B,
  +0.589 ns in B metal, against +1.208 ns, R19), and a revision A NOR4 at
  fanout 7 takes 0.86 ns of that path (R17).
- The surviving mutants listed in [tb/README.rst](tb/README.rst) are
  reasoned unreachable, not proved.
- The floor's clk_core flops have scan detours of up to 2.3 mm (R12).
- Leaf clock nets are joined at 8 loads and B base's pool holds no
  flip-flop, so a change that needs a register needs new base masks.
- After the merge rule no logic spare is left beside the path list.
- The metal step changes nine masks, because the router reroutes each
  changed net whole (holding untouched wiring was not tried). The router
  also moved 131 old nets when the pool's tie nets were routed.
- Density rules fail on minimum density, because the block has no fill
  (R15).
- The 49 compare points that the sign-off RTL match leaves to random
  cycles are proved through the outputs only.
- The sign-off mutant draw has no floor-logic mutant (planted faults stand
  in).

The compact derivative:

- Its pool has no general clusters, because the merge rule's targeted part
  and its ties fill the 1% budget (450 of 452), so any other later fix
  needs new base masks.
- Its merge-rule patch is 306 cells and rests on three nets found by their
  signatures and replaced by copies of revision B's synthesized logic
  (proved EQUIVALENT, R21).
- Its list loop has +0.458 ns, against +0.589 ns in B metal (R22).
- Its worst hold is +0.012 ns, the core reset input to its synchronizer
  in shift mode at the fast corner, against +0.066 ns in revision A (R22).
- Its density rules were not run, and the early sign-off check is not run
  on its placement in CI.

Stepping C:

- Its release run (`signoff run --release`, 31 checks) ran on the working
  build (R23), whose layout R25 rebuilt byte for byte; it was not repeated
  on R25's build.
- Its density rules were not run, and CI places it but does not run the
  early sign-off check on that placement.
- Its worst shift hold is small: +0.019 ns, the core reset input to its
  synchronizer at the fast corner (R23).
- Its LEF abstract has revision A's size, pins and obstructions, but the
  antenna figures differ from revision A's on 111 pins (R23).
- The capture activity behind its power figure (39.7 mW, R23) is about 7%
  high, because the locked workload sends a sample every 15 cycles where
  122.88 MHz gives one every 16. The figure is an upper bound on capture.
- Revision B timed at 8.138 ns meets the sign-off by only +0.045 ns (B
  metal +0.047 ns), and the flow's own report gives -0.304 ns for its list
  loop (R24). Stepping B parts therefore have 45 ps to spare at
  122.88 MHz, and no more.

Stepping C metal (R26, R29):

- Six masks change, one more than the aim: a single Via3 where the branch
  of `_04170_`, the only net that carries the last entry's distance test,
  lands on its Metal4 wire.
- The list loop's slack falls from at least +0.750 ns to +0.372 ns in the sign-off
  (+0.683 to +0.064 ns in the flow), because the merge set's weak driver
  takes a 150 um branch. The plans that kept more slack changed nine masks.
- No sign-off mutant landed in the new logic. Two hand-planted faults
  (cand_valid dropped from the set term, set given priority over clear)
  survive the bench, and are reasoned unobservable at the ports, not
  proved. The cycles in which they could act never come in the bench's
  twelve runs (`make overflow-premises`, a monitor bound into the path
  list, which fails on two planted RTL faults; R28): evidence over those
  runs, not a proof.
- Its goals allow one cell added and one removed, the rename, so on their
  own they would not catch one cell swapped for another. The frozen
  check's base layers item and the own check `make
  cells-unchanged-revc-metal` (exactly one rename, nothing else added,
  removed, resized or moved; R29) hold that.
