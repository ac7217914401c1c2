Runs
====

Each row is one run of the flow at the slow corner (slow_1p08V_125C), with
the RTL and scripts of the commit named. Timing before the clock tree uses
ideal clocks, the SDC's uncertainty and 5% derates, and wires estimated
from the placement. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - R01
     - 87a6f37
     - 24, 32, 40
     - synthesis
     - estimate only
     - -
     - -
     - -
     - -
     - 604,497; 693,399; 782,433
     - -
   * - R02
     - 87a6f37
     - 32
     - placement
     - 0.000 (slack +1.135)
     - 0.000
     - -
     - -
     - -
     - 839,920
     - 48.23%
   * - R03
     - 8344b59
     - 24
     - placement
     - 0.000 (slack +0.661)
     - 0.000
     - -
     - -
     - -
     - 728,565
     - 45.48%

   * - R04
     - 7029f9a
     - 24
     - placement, chains stitched
     - 0.000 (slack +0.664)
     - 0.000
     - -
     - -
     - -
     - 748,373
     - 45.97%

   * - R05
     - eae332c (scripts in a scratch copy)
     - 24
     - routed, sign-off groups
     - 0.000 (slack +1.307)
     - 0.000
     - +0.089 func, -1.727 shift
     - 0
     - 396 (NW.b1)
     - 793,999
     - 47.10% (first outline)
   * - R06
     - 84ef608
     - 24
     - routed, whole sign-off OPEN
     - 0.000 (slack +1.208)
     - 0.000
     - +0.066
     - 0
     - 0
     - 788,504
     - 45.68% (frozen outline)
   * - R07
     - 9b3aacc and a trial clock-tree script
     - 24
     - routed, SRAM clock branches
     - 0.000 (slack +1.186 A, +0.723 trial)
     - 0.000
     - +0.072 at SRAM inputs (A)
     - 0
     - 0
     - 788,504 A, 793,287 trial
     - 45.68%
   * - R08
     - 9b3aacc (clean checkout)
     - 24
     - routed, whole sign-off PASS
     - 0.000 (slack +1.208)
     - 0.000
     - +0.066
     - 0
     - 0
     - 788,504
     - 45.68%
   * - R10
     - c59e676
     - 24
     - ECO stage on R08's layout: test edits, merge rule alone
     - 0.000 (slack +1.182 test, +0.239 merge)
     - 0.000
     - +0.072 func, +0.061 shift
     - 0
     - 0
     - 788,504 plus the ECO cells
     - 45.69% test, 45.74% merge

   * - R12
     - c4bf7fe
     - 24
     - revision B, both ECOs routed
     - 0.000 (slack +0.238 stage, +0.587 sign-off)
     - 0.000
     - +0.067 (sign-off)
     - 0
     - 0
     - 794,433
     - 45.82%

   * - R13
     - c4bf7fe (clean checkout)
     - 24
     - both revisions, whole sign-off PASS
     - 0.000 (slack +1.208 A, +0.587 B)
     - 0.000
     - +0.066 A, +0.067 B
     - 0
     - 0
     - 788,504 A, 794,433 B
     - 45.68% A, 45.82% B

   * - R14
     - 82637db (clean checkout)
     - 24
     - three revisions, whole sign-off PASS, release 1.1
     - 0.000 (slack +1.208 A, +1.208 B without the merge rule, +0.587 B)
     - 0.000
     - +0.066 A, +0.067 both B
     - 0
     - 0
     - 788,504 A, 791,944 B without the merge rule, 794,433 B
     - 45.68%, 45.76%, 45.82%

   * - R15
     - cf9c4a4
     - 24
     - revision A, the kit's density rules alone (SIGNOFF FAIL: 13 of 37 rules, all minimum densities)
     - -
     - -
     - -
     - -
     - 0 (other rules)
     - 788,504
     - 45.68%

   * - R16
     - 84c11e2 (working checkout)
     - 24
     - B base, spare pool on the floor stage, sign-off PASS
     - 0.000 (slack +1.182 stage, +1.208 sign-off)
     - 0.000
     - +0.067 (sign-off)
     - 0
     - 0
     - 796,266
     - 45.87%

   * - R17
     - 58fbc1d (working checkout)
     - 24
     - B metal, merge rule by metal on B base, sign-off PASS
     - 0.000 (slack +0.242 stage, +0.589 sign-off)
     - 0.000
     - +0.067 (sign-off)
     - 0
     - 0
     - 796,266
     - 45.87%

   * - R18
     - d51ba2c (clean checkout)
     - 24
     - five revisions side by side: revision B's sign-off killed for lack of memory, the other four PASS
     - 0.000 (the four that ran, as R19)
     - 0.000
     - as R19
     - 0
     - 0
     - as R19
     - as R19

   * - R19
     - 43f3efc (clean checkout)
     - 24
     - five revisions, whole sign-off PASS, release 1.2
     - 0.000 (slack +1.208 A, B without the merge rule and B base, +0.587 B, +0.589 B metal)
     - 0.000
     - +0.066 A, +0.067 the four B
     - 0
     - 0
     - 788,504 A, 791,944 B without the merge rule, 794,433 B, 796,266 B base and B metal
     - 45.68%, 45.76%, 45.82%, 45.87%, 45.87%

   * - R20
     - 3c96984 (working checkout, layout of 7c20f3d)
     - 24
     - compact derivative, placement and routed layout before the pool, sign-off run of that layout
     - 0.000 (slack +0.533 placed, +1.346 sign-off)
     - 0.000
     - +0.012 (sign-off, shift fast)
     - 0 (placement and routing)
     - 0
     - 747,315 placed, 790,197 routed
     - 61.82%, 63.25%

   * - R21
     - 3c96984 (working checkout, layouts of 7c20f3d)
     - 24
     - compact base and compact metal, SIGNOFF PASS each
     - 0.000 (slack +1.346 compact base, +0.458 compact metal)
     - 0.000
     - +0.012 both
     - 0
     - 0
     - 794,493 both
     - 63.39% both

   * - R22
     - 9d8c22e (clean checkout)
     - 24
     - seven configurations, whole sign-off PASS, release 1.3
     - 0.000 (slack as R19 for the five, +1.346 compact base, +0.458 compact metal)
     - 0.000
     - +0.066 A, +0.067 the four B, +0.012 both compact
     - 0
     - 0
     - as R19; 794,493 both compact
     - as R19; 63.39% both compact

   * - R23
     - 21182ca (working checkout)
     - 24
     - stepping C at 8.138 ns: synthesis, placement, routing, general pool, SIGNOFF PASS
     - 0.000 (slack +0.332 placed, +0.750 sign-off; list loop +0.683 own)
     - 0.000
     - +0.019 (sign-off, shift fast)
     - 0 (placement and routing)
     - 0
     - 800,695 routed, 806,846 with the pool
     - 44.93% placed, 46.12%

   * - R24
     - 21182ca (working checkout, R22's layouts)
     - 24
     - revision B and B metal timed at 8.138 ns (timing checks only, a record)
     - 0.000 (slack +0.045 B, +0.047 B metal; list loop -0.304 own for B)
     - 0.000
     - +0.067 both
     - -
     - -
     - as R19
     - as R19

   * - R25
     - 21182ca (clean checkout)
     - 24
     - eight configurations, whole sign-off PASS, release 1.4
     - 0.000 (slack as R22 for the seven, +0.750 stepping C)
     - 0.000
     - as R22 for the seven, +0.019 stepping C
     - 0
     - 0
     - as R22; 806,846 stepping C
     - as R22; 46.12% stepping C

   * - R26
     - a87c816 (working checkout)
     - 24
     - stepping C metal: metal stage on stepping C's routed database, sign-off OPEN on the goal cells_added
     - 0.000 (slack +0.372 sign-off; list loop +0.064 own)
     - 0.000
     - +0.019 (sign-off, shift fast)
     - 0
     - 0
     - 806,846 (stepping C's cells)
     - 46.12%

   * - R27
     - 218e2c0 (clean checkout)
     - 24
     - nine configurations, eight SIGNOFF PASS, stepping C metal SIGNOFF OPEN on its goal cells_added
     - 0.000 (slack as R25 for the eight, +0.372 stepping C metal)
     - 0.000
     - as R25, +0.019 stepping C metal
     - 0
     - 0
     - as R25; 806,846 stepping C metal
     - as R25; 46.12% stepping C metal

   * - R29
     - 902dff0 (clean checkout)
     - 24
     - nine configurations, whole sign-off PASS, release 1.5
     - 0.000 (slack as R27)
     - 0.000
     - as R27
     - 0
     - 0
     - as R27
     - as R27

   * - R30
     - 12f061d (working build)
     - 24
     - reset crossing mended; six configurations laid out again and signed off, compact base, compact metal and stepping C metal not laid out
     - 0.000 (revision A +1.252, revision B +0.429 in the sign-off)
     - 0.000
     - +0.089 (revision A, revision B)
     - 0
     - 0
     - 798,877 (revision A)
     - 45.93% (revision A)

   * - R31
     - 33ac576 (working build)
     - 24
     - compact base, compact metal and stepping C metal laid out from the mended RTL and signed off; all nine configurations SIGNOFF PASS
     - 0.000 (compact metal +0.509, stepping C metal +0.729 in the sign-off)
     - 0.000
     - +0.068 (compact, shift, fast), +0.035 (stepping C metal, shift, fast)
     - 2 (compact's global route, cleared in detailed routing)
     - 0
     - 800,807 (compact base)
     - 63.60% (compact)

   * - R32
     - 2ddd847 (clean checkout)
     - 24
     - make signoff beside the locked copies: nine layouts byte for byte those of release-1.6.sha256; nine SIGNOFF PASS with the lock check run
     - 0.000 (slack as R30 and R31)
     - 0.000
     - as R30 and R31
     - as R30 and R31
     - 0
     - as R30 and R31
     - as R30 and R31

   * - R33
     - 5929a2f (working build)
     - 24
     - make release on the layouts of release-1.6.sha256 with test=midcommit's window D: nine SIGNOFF PASS with --release (stepping C and C metal after refreshed sources)
     - 0.000 (slack as R30 and R31)
     - 0.000
     - as R30 and R31
     - as R30 and R31
     - 0
     - as R30 and R31
     - as R30 and R31

   * - R34
     - a1404ab (working build)
     - 24
     - documents from the delivered layouts: report steps run again on R30's and R31's build (views comparisons, pool and stepping C tables, revision B's picture, list loop at 8.68 ns) and the density rules on revision A (SIGNOFF FAIL, 13 minimum-density rules)
     - as R30 and R31 (list loop +0.969 ns A, +0.154 ns B)
     - as R30 and R31
     - as R30 and R31
     - as R30 and R31
     - 0 without density; 113 density markers on revision A
     - as R30 and R31
     - as R30 and R31

Records
-------

- ``R01-lane-count.rst``: cell counts at 24, 32 and 40 lanes, and the
  choice of 24.
- ``R02-R03-placement.rst``: the first placements on the plan's outline.
- ``R04-scan-chains.rst``: scan chains stitched after the first global
  placement, and shift-mode timing.
- ``R05-routed-trial.rst``: the first routed trial and the area that sized
  the frozen outline.
- ``R06-signoff-frozen-outline.rst``: the routed design on the frozen
  outline and the whole sign-off run.
- ``signoff.csv``: the main figures, written by the sign-off command's
  --record (R06, renewed by R08; srch_revb and srch_revb_floor rows from their own --record runs, srch_revb_spare and srch_revb_metal rows from R16 and R17).
- ``R07-sram-clock-leaves.rst``: the SRAMs' clock branches against their
  input registers, and a trial with the SRAMs on the register leaves.
- ``R08-signoff-pass-clean-checkout.rst``: ``make signoff`` from a clean
  checkout, SIGNOFF PASS with the own scripts.
- ``R09-eco-merge-rule.rst``: the merge-rule ECO computed on revision A's
  routed netlist, 237 cells, proved equal to the patched RTL (not yet
  placed or routed).
- ``R10-eco-stage.rst``: the ECO stage on revision A's routed database,
  with synthetic edits and with the merge rule alone.
- ``R11-eco-floor.rst``: the threshold-floor ECO on revision A (32
  registers and 125 cells), and the merge rule on top of it (237 cells),
  each proved equal to its patched RTL.
- ``R12-revb-eco-layout.rst``: revision B from both ECOs on revision A's
  routed database.
- ``R13-signoff-both-revisions.rst``: ``make signoff`` from a clean
  checkout, both revisions SIGNOFF PASS with every own script.
- ``R14-release-1.1-three-revisions.rst``: ``make signoff`` from a clean
  checkout, revision A, revision B without the merge rule and revision B
  SIGNOFF PASS with every own script, the three release runs, and the
  three revisions' views compared.
- ``R15-density-rules.rst``: the kit's density rules once on revision A's
  GDS, in a configuration of their own.
- ``R16-spare-pool.rst``: revision B base, the spare pool added to the
  floor stage.
- ``R17-metal-step.rst``: revision B metal, the merge rule by metal and
  vias on B base, with two earlier attempts.
- ``R18-five-signoffs-memory.rst``: ``make signoff`` from a clean checkout
  with the five sign-offs side by side, one killed for lack of memory, and
  the release runs of B base and B metal on that build.
- ``R19-release-1.2-five-revisions.rst``: ``make signoff`` from a clean
  checkout, all five revisions SIGNOFF PASS with every own script, and
  the five revisions' views compared.
- ``R20-compact-floorplan.rst``: the compact derivative's floorplan,
  placement and layout before the pool, with the regions' densities and
  global-route overflow.
- ``R21-compact-pool-metal.rst``: compact base and compact metal, the
  merge rule's patch on the compact netlist in five attempts, the pool,
  the metal step and both sign-offs.
- ``R22-release-1.3-seven-configurations.rst``: ``make signoff`` from a
  clean checkout, all seven configurations SIGNOFF PASS with every own
  script.
- ``R23-revc-layout.rst``: stepping C synthesized at 8.138 ns and laid
  out on revision A's floorplan, its general pool with spare flops, and
  its sign-off on the working build.
- ``R24-revb-at-8138.rst``: revision B and B metal timed at 8.138 ns
  with stepping C's limits and SDC.
- ``R25-release-1.4-eight-configurations.rst``: ``make signoff`` from a
  clean checkout, all eight configurations SIGNOFF PASS with every own
  script.
- ``R26-revc-metal-stage.rst``: stepping C metal, the metal stage's
  attempts at holding the wiring, the masks, the timing plans and the
  sign-off on the working build.
- ``R27-nine-configurations-clean-checkout.rst``: ``make signoff`` from
  a clean checkout with nine configurations, eight SIGNOFF PASS and
  stepping C metal SIGNOFF OPEN on its pending tool row; the tool row
  tried again; stepping C metal's release run (SIGNOFF FAIL on that goal
  alone).
- ``R28-overflow-premises.rst``: a monitor of the cycles in which the
  two surviving OVERFLOW faults could act, over stepping C metal's bench
  runs, and its fault test.
- ``R29-release-1.5-clean-checkout.rst``: ``make signoff`` from a clean
  checkout with stepping C metal's goals counting the rename, nine
  SIGNOFF PASS, and stepping C metal's release run.
- ``R30-reset-crossing.rst``: the reset crossing mended,
  the failing bench and crossings checks before the mend, six
  configurations laid out again with the four scripts that needed a fix,
  their sign-offs and own scripts, and the three configurations not laid
  out from the mended RTL.
- ``R31-compact-and-revc-metal.rst``: the compact merge-rule patch mended
  (its own loads kept off the folded compares, words drawn with one bit
  field anew) and proved, stepping C metal's stage mended (five gates,
  layer-aware trim, anchored branches) in six attempts, the three layouts
  and their sign-offs and own scripts, and ``release-1.6.sha256``.
- ``R32-bench-judgement-clean-checkout.rst``: the bench script back to
  the specification's, CI's judgement of its output with the 40 s budget
  as a listed miss, and ``make signoff`` from a clean checkout beside the
  locked copies.
- ``R33-midcommit-enable-runs-release.rst``: test=midcommit's window D
  from the specification's testbench, revision A's mutant draw at a
  release, the enable bench's missed-count and held-clock runs with their
  planted faults, and ``make release`` on the nine layouts.
- ``R34-documents-delivered-layouts.rst``: the documents' figures taken
  from the delivered layouts, the report steps run again on them, the
  list loop at 8.68 ns, the clock leaves of stepping C and the density
  rules on revision A.
- ``release-1.6.sha256``: the final DEF and netlist of the nine
  configurations laid out from the mended RTL (R30 and R31), written by
  ``make released-hashes`` on the working build; R32 rebuilt all nine
  byte for byte from a clean checkout.
- ``timing_8138/``: the two sign-off configurations of R24.
- ``release-1.5.sha256``: the final DEF and netlist of the nine
  configurations of release 1.5, written by ``make released-hashes`` on
  the working build, whose eight of release 1.4 match
  ``release-1.4.sha256`` and whose stepping C metal files match R27's;
  R29 rebuilt all nine byte for byte.
- ``release-1.4.sha256``: the final DEF and netlist of the eight
  configurations of release 1.4, written by ``make released-hashes`` on
  R26's working build, whose seven of release 1.3 match
  ``release-1.3.sha256``.
- ``release-1.3.sha256``: the final DEF and netlist of the seven
  configurations of release 1.3 (R22's build), written by ``make
  released-hashes``.
- ``release-1.2.sha256``: the final DEF and netlist of the five revisions
  of release 1.2 (R19's build), written by ``make released-hashes``.
- ``release-1.0.sha256``: revision B's and the floor stage's final DEF and
  netlist of release 1.0 (R13's build), written by ``make release-hashes``.
