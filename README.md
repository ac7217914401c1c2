# Sunrise-SRCH

Sunrise-SRCH is the WCDMA multipath path searcher of a 3G/HSPA modem: one
hardened block (level `srch`) on IHP SG13G2 that correlates a one-slot
snapshot of two antennas against the cell's scrambling code at 1,024
half-chip delays, sums the energy over up to ten CPICH symbols and reports
the 16 strongest paths to 1/32 chip. It runs on clk_core at 115.2 MHz with
a 50 MHz APB port, and holds 13 SRAMs. The design is flat, so the one level
`srch` is the block and there is no flat timing across levels to check.

Revision A is the base design, frozen apart from the mended reset
crossing. The revisions B take two functional ECOs
(a threshold floor and a new merge rule) on its routed database, with and
without a spare pool, and the compact derivative lays the same function
out in a smaller slot. Stepping C synthesizes revision B's function whole
and runs clk_core at 122.88 MHz in revision A's outline and pins. Stepping
C metal adds the report's OVERFLOW flag to stepping C by a metal-only
change on its spare pool.

![routed layout, run R30](doc/images/srch_routed.png)

The picture is revision A's routed layout of run R30, drawn by
`flow/picture.tcl` with cells as a density map: capture SRAM rows west,
profile SRAM north-east, the two lane bands between the rows, the energy,
scan and register logic in the east region, and the sample input registers
in the west corridor beside their pins.

## The reset crossing

The RTL now has the reset crossing mended: the peer-reset copies and the
clk_core copies of CAPTURE_EN and SEARCH_EN have no reset, and presetn
clears the enable copies through its clk_core copy (Searcher
specification, Resets). Every earlier layout (releases 1.0 to 1.5) was
built from the RTL before that, in which the first access after presetn
alone read CORE_RESET and was refused, and presetn cleared the enable
copies asynchronously.

All nine configurations are laid out from the mended RTL on the working
build at `THREADS=8` and end SIGNOFF PASS. Run R30 laid six out by the
same scripts: revision A, both ECOs on its routed database, the spare
pool and the metal step on it, and stepping C. Run R31 laid out the other
three, each after a script mend:

- Compact base and compact metal. The merge rule's patch on the compact
  netlist now leaves the loads of its own cells alone when it folds the
  equal compares, and its random words include ones that differ only in
  one field of bits (`--fields 0.3`): a net that compared only part of
  the energy words had passed for the whole compare. The patch is proved
  EQUIVALENT to revision B's RTL on both compact layouts.
- Stepping C metal. The stage takes five pooled gates where only the
  inverted near-above term is carried, and routes the branches of nets
  with Metal4 wiring from one anchor pin with their old wiring held. Five
  masks change (Metal1 to Metal3, Via1, Via2), one fewer than in
  release 1.5.

`make signoff` from a clean checkout of 2ddd847, beside the
specification's locked copies (R32), rebuilt the nine final DEFs and
netlists byte for byte against `runs/release-1.6.sha256`, which was
written from the working build, and all nine of its sign-offs end
SIGNOFF PASS with the lock check run, every figure but the bench's run
time equal to R30's and R31's.
`make release` (`signoff run --release` for each) on the working build,
whose 18 final files match `runs/release-1.6.sha256`, ends SIGNOFF PASS
for all nine configurations (R33, commit 5929a2f; stepping C and stepping
C metal run again after their patched sources were refreshed). With the
specification's testbench as it now stands (test=midcommit's window D),
the main bench alone catches 26 of revision A's 30 drawn mutants, which a
release needs. No release follows 1.5 yet: no `make signoff` from a clean
checkout has ended as one command since the mend (R32 left 15 of its 71
steps unrun). Release 1.5 (commit 902dff0, run R29) stays the last
complete release, and its layouts carry the old crossing.
Commit 3b3ac3c, the last before the mend, builds the same layouts as
902dff0, and `make released-unchanged` there holds them to release 1.5's
hashes; R30 rebuilt its revision A byte for byte before the mend.

## Targets and results

Figures are from run R30 (working build, commit 12f061d); those of the
compact derivative and stepping C metal (R31) are in Configurations and
results and in the run record of R31. Insertion and
skew come from the project's own clock figures (`clock-figures`,
`eco-checks-merge`, `eco-checks-revc`), the rest from the sign-off
command. Slacks include 5% OCV and the specification's uncertainty. The
sign-off DRC runs without the kit's density rules.

| target | specification | revision A | revision B | B metal | stepping C |
|---|---|---|---|---|---|
| clk_core | 115.2 MHz (8.68 ns), stepping C 122.88 MHz (8.138 ns) | 8.68 ns | 8.68 ns | 8.68 ns | 8.138 ns |
| ten-symbol window | 116,736 cycles at most at 24 lanes | 115,271 | 115,271 | 115,271 | 115,271 |
| setup, func, worst (slow) | met | +1.252 ns | +0.429 ns | +0.367 ns | +0.729 ns |
| hold, func, worst (fast) | met | +0.089 ns | +0.089 ns | +0.089 ns | +0.080 ns |
| setup, shift, worst (slow) | met | +7.520 ns | +7.520 ns | +7.520 ns | +6.977 ns |
| hold, shift, worst (fast) | met | +0.089 ns | +0.089 ns | +0.089 ns | +0.035 ns |
| clk_core insertion, slow / typ / fast | 3.0 ns at most | 1.977 / 1.225 / 0.798 ns | 1.977 / 1.225 / 0.798 ns | 1.977 / 1.225 / 0.798 ns | 2.083 / 1.300 / 0.864 ns |
| clk_core skew, slow / typ / fast | 0.6 ns at most | 0.315 / 0.186 / 0.113 ns | 0.315 / 0.186 / 0.113 ns | 0.315 / 0.186 / 0.113 ns | 0.379 / 0.248 / 0.183 ns |
| static IR drop, worst rail | 3% per rail | 2.25% (27.0 mV) | 2.25% (27.0 mV) | 2.25% (27.0 mV) | 2.72% (32.6 mV) |
| utilization | 46% at RTL freeze | 45.93% | 46.08% | 46.12% | 45.79% |
| power, workload at typical | - | 37.6 mW | 37.7 mW | 37.7 mW | 39.1 mW |
| DRC / LVS | clean | clean / clean | clean / clean | clean / clean | clean / clean |

| configuration | sign-off configuration | verdict | run | commit |
|---|---|---|---|---|
| revision A | `signoff/srch.toml` | SIGNOFF PASS | R30; R32 (clean checkout); R33 (`--release`) | 12f061d; 2ddd847; 5929a2f |
| B without the merge rule | `signoff/srch_revb_floor.toml` | SIGNOFF PASS | R30; R32 (clean checkout); R33 (`--release`) | 12f061d; 2ddd847; 5929a2f |
| revision B | `signoff/srch_revb.toml` | SIGNOFF PASS | R30; R32 (clean checkout); R33 (`--release`) | 12f061d; 2ddd847; 5929a2f |
| B base | `signoff/srch_revb_spare.toml` | SIGNOFF PASS | R30; R32 (clean checkout); R33 (`--release`) | 12f061d; 2ddd847; 5929a2f |
| B metal | `signoff/srch_revb_metal.toml` | SIGNOFF PASS | R30; R32 (clean checkout); R33 (`--release`) | 12f061d; 2ddd847; 5929a2f |
| compact base | `signoff/srch_compact.toml` | SIGNOFF PASS | R31; R32 (clean checkout); R33 (`--release`) | 33ac576; 2ddd847; 5929a2f |
| compact metal | `signoff/srch_compact_metal.toml` | SIGNOFF PASS | R31; R32 (clean checkout); R33 (`--release`) | 33ac576; 2ddd847; 5929a2f |
| stepping C | `signoff/srch_revc.toml` | SIGNOFF PASS | R30; R32 (clean checkout); R33 (`--release`) | 12f061d; 2ddd847; 5929a2f |
| stepping C metal | `signoff/srch_revc_metal.toml` | SIGNOFF PASS | R31; R32 (clean checkout); R33 (`--release`) | 732c02d; 2ddd847; 5929a2f |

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
runs take `-j` of the same count. The sign-off's bench checks also run
the directed enable bench (`tests/enable_tb.sv`) in three runs, and `make
enable-faults` holds its missed-count and held-clock runs to two faults
written by hand into copies of the RTL (R33). The bench script
(`tb/run_bench.sh`) is the specification's, with a 40 s budget for the
summed Verilator time; the two Verilator passes of revision benches in CI
(`make tb-revb-floor`, `make overflow-premises`) sum above it, so their
output is judged by `tests/bench_judge.sh`, which fails on any failed run,
unknown line or wrong count and prints a budget miss as a listed miss
(Open, below); `make bench-judge-fault` holds it to made-up outputs.
From a fresh clone of 029b330 beside the specification's locked copies,
so that the lock check compared them, at eight cores with an empty HOME
and with two sign-off function checks running beside it, CI took 1,964 s
and passed 16 of 16 steps; `tb-revb-floor` summed 38.9 s in Verilator
and `overflow-premises` 37.7 s, both within the budget this time (R33).
From 2ddd847, `overflow-premises` summed 40.4 s, a listed miss (R32).

`make` builds the routed GDS of revision A in `build/final/`. `make
signoff` builds and signs off all nine configurations, runs every own
script of each, and holds the nine layouts to `runs/release-1.6.sha256`.
It fails unless every sign-off ends SIGNOFF PASS and every script passes.
From the mended RTL it ran once from a clean checkout of 2ddd847 (R32,
THREADS=8): the nine layouts took 1 h 16 min and matched
`runs/release-1.6.sha256`, written from the working build of R30 and R31
(`make released-hashes`), byte for byte, and the nine sign-offs, three
at a time, took 4 h 3 min (09:53 to 13:56) and ended SIGNOFF PASS. Of the
own scripts that follow, 55 steps had passed and none failed when this
README was written; stepping C's 8.138 ns check and stepping C metal's
scripts had not ended, so the run's verdict as one command is not
recorded (R32). `make released-unchanged-1.5` and
`make revb-unchanged` hold a build of commit 3b3ac3c to the hashes of
releases 1.3 to 1.5 and 1.0; with release 1.5's nine configurations
`make signoff` took 2 h 42 min (9,745 s) from a clean checkout of 902dff0
with `THREADS=8` and passed, 72 of 72 steps (R29).
`make release` then runs `signoff run --release` on the same build. `make
views-A`, `views-B-floor`, `views-B`, `views-B-spare`, `views-B-metal`,
`views-compact`, `views-compact-metal`, `views-C` and `views-C-metal` write the hand-off
views of each configuration to `build/views/`.

## Open

Revisions A and B:

- The merge rule cuts the list loop's slack to +0.429 ns in revision B
  and +0.367 ns in B metal, against +1.252 ns in revision A (R30).
- Timed at stepping C's 8.138 ns, revision B misses by -0.113 ns and
  B metal by -0.175 ns in the list loop (R30, `make revb-at-8138`), so
  they do not run at 122.88 MHz; stepping B is rated at 115.2 MHz, and
  its parts without the merge rule were not timed at 8.138 ns.
- The surviving mutants listed in [tb/README.rst](tb/README.rst) are
  reasoned unreachable, not proved. Revision A's mutants 6 (COMMIT_WAITING
  without its COMMIT_BUSY term, seen only with clk_core stopped) and 98
  (the missed count read from the status crossing's held word after
  rst_core_n alone) are reachable and survive the specification's bench;
  the enable bench's `+held` and `+missed` runs catch them, but a release
  does not count that bench, so at a release revision A's draw is 26 of
  30 and 16 of 20 (R33).
- The locked bench's runs sum up to 48 s in the sign-off's own count
  (R30, R31; 24.6 to 41.4 s in R32), above its 40 s guidance for several
  configurations, so its gatesim and mutant checks
  run slower. The bench script's own 40 s budget is missed by revision B
  floor's bench and by stepping C metal's bench with the premises monitor
  (40.5 to 47.1 s in Verilator, R31 and R32); CI prints these as listed
  misses (`tests/bench_judge.sh`). Run one at a time, test=floor takes
  8.5 s, and about a third of it is the simulator's trigger evaluation
  and timing scheduler (R32); the bench and the RTL were not changed for
  it.
- The release runs of R33 were made on the working build, not from a
  clean checkout, and no clean-checkout `make signoff` has ended as one
  command since the mend, so no release 1.6 is declared.
- The nine sign-offs without `--release` (R30 to R32) ran the enable
  bench's first run only; with its three runs, only the function checks
  (design, coverage, mutants) of the nine were run, and passed (R33).
- The floor's scan flops have detours of up to 2.1 mm (R30).
- Leaf clock nets are joined at 8 loads and B base's pool holds no
  flip-flop, so a change that needs a register needs new base masks.
- After the merge rule no logic spare is left beside the path list.
- The metal step changes nine masks, because the router reroutes each
  changed net whole (holding untouched wiring was not tried). The router
  also moved 120 old nets when the pool's tie nets were routed (R30).
- Density rules fail on minimum density on revision A, because the block
  has no fill (13 of 37 rules, all minimums, R34); the other
  configurations were not run against them.
- The compare points that the sign-off RTL match leaves to random cycles
  (48 in revision A, 49 in the revisions B and stepping C, R30) are
  proved through the outputs only.
- The sign-off mutant draw has no floor-logic mutant (planted faults stand
  in).

The compact derivative (R31):

- Its pool's general clusters hold no flip-flop, and the targeted part
  and 56 general gates fill 454 of its 460 cells, so a later fix that
  needs a register needs new base masks.
- Its merge-rule patch (250 cells, proved EQUIVALENT) rests on nets found
  by their signatures on random words, which needed words that differ in
  one bit field only (`--fields 0.3`) to tell a partial energy compare
  from a whole one; the proof, not the draws, is what holds it.
- Its worst func setup is +0.509 ns in compact metal, against +0.367 ns
  in B metal (R30, R31).
- Its worst hold is +0.068 ns, in shift mode at the fast corner (R31).
- Its global route ends with 2 tracks of overflow, which detailed
  routing cleared (0 DRC in the sign-off, R31).
- Its density rules were not run, and the early sign-off check is not run
  on its placement in CI.

Stepping C:

- Its release run passes on the working build (R33) only after its
  patched sources were refreshed: on sources from before test=midcommit's
  window D it failed on mutants, 25 of 30 (83.3%).
- Its density rules were not run, and CI places it but does not run the
  early sign-off check on that placement.
- Its worst shift hold is small: +0.035 ns, the core reset input to its synchronizer, at the fast corner (R30).
- Its LEF abstract has revision A's size, pins and obstructions, but the
  antenna figures differ from revision A's on 112 pins (R30).
- The capture activity behind its power figure (39.1 mW, R30) is about 7%
  high, because the locked workload sends a sample every 15 cycles where
  122.88 MHz gives one every 16. The figure is an upper bound on capture.

Stepping C metal (R31):

- Both nets that give the set term's near part (`_06385_`, the inverted
  merge set above the last entry, and `_03960_`, the last entry's
  distance test) have Metal4 wiring 70 to 90 um south of the path list's
  pool, so their branches are long Metal2 and Metal3 runs from one anchor
  pin each. The splice joins the new wiring to an old via at
  `_34175_/A1` by a short Metal2 run, a case that the stage's DRC and
  wiring checks passed here but that no other layout has met.
- Its release run passes on the working build (R33), with 27 of 30
  and 17 of 20 mutants caught by the main bench alone.
- No sign-off mutant of R26's draw landed in the new logic, and none of
  R31's survivors lies there. Two hand-planted faults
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
