R31: compact base, compact metal and stepping C metal laid out from the mended RTL
=================================================================================

R30 laid six configurations out again from the mended reset crossing and
left three: the compact derivative stopped at its merge-rule trial, whose
equivalence proof ended INCONCLUSIVE, and stepping C metal's stage left
router DRC markers and wiring faults. This run mends both scripts and
lays the three out on the working build at ``THREADS=8`` (``make
compact-layouts``, ``make revc-metal-layouts``), then signs them off with
``--record`` and runs their own scripts.

Compact merge-rule patch
------------------------

The patch script (``flow/eco_merge_points.py``) locates the nets of the
start netlist that carry revision A's near test and tie loss by their
signatures on random vectors, and rectifies them. On the compact
netlist, synthesized from the floor-patched RTL, it also moves the loads
of each entry's equal compare to equal and smaller (``--folded-compares``).

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - R30's script
     - 260 cells, one near-miss copy on seed 101 (1 vector, 3 cells),
       signature check clean on seeds 2 to 4; proof INCONCLUSIVE, 720
       failing points at ``delay_q[15]``
   * - the same without the near-miss step
     - 424 compare points differ on seeds 2 to 4 (entry 15 near, equal
       energy, the candidate's delay larger): the folded equal step had
       also moved the equal input of the last entry's reject patch, which
       then read valid & distance & equal & smaller & ~smaller
   * - the folded steps leave the loads of the patch's own cells
       (commit 4a0e40f)
     - 260 cells, no near-miss copy, signature check clean on seeds 2 to
       4, and on seeds 11 to 14 with 30% small words; proof INCONCLUSIVE,
       410 failing points
   * - words drawn with one field of bits anew in 30% of the vectors
       (``--fields 0.3``, commit c61fd79)
     - 250 cells (36 removed) of a budget of 460, signature check clean,
       proof EQUIVALENT

The third attempt's proof gave no trace. A register-paired comparison of
the patched netlist against revision B's synthesized netlist (the
equivalence tool's register-paired mode, scan outputs taken off both) found compare points that
differ at entries 11 and 12, with a witness cut to 64 registers. The
state came whole from a miter of the two netlists with every register
cut into an input and an output, solved by Yosys's ``sat`` (a diagnosis
on the working build, not part of the flow): cand_valid set, cand_delay
8,139, a list with entries 3, 4, 5, 7 and 9 invalid, entry 12 the first
entry within the new distance (delay 8,163) and losing on energy. Its
energy and the candidate's agree in their low 16 bits and differ in bits
16 to 21. Simulated with 2,047 random vectors beside it, the first of the
nets that match revision B's netlist everywhere but in that state is the
output of the fold of entry 12's equal compare: the net that the script
had taken for that compare matches it on every default draw, where the
words near each other differ only near their low end, but compares part
of the words only. The stimulus now has a share of words drawn as the
shared base with one bit field drawn anew (off by default, so every other
script keeps its draws), and the compact targets pass it.

Compact layouts
---------------

``make compact-layouts THREADS=8`` then ran the derivative's stages from
the floor-only netlist (the layout stages ran again, since the stamps
predate the last Makefile change):

- trial (the merge stage on the compact layout): 250 cells added and 36
  removed, 286 against a budget of 460, proof EQUIVALENT;
- pool (compact base): 302 targeted and 56 general cells and 96 ties, 454
  of 460; the stage's own timing gives func slow setup +1.147 ns;
- metal step (compact metal): the patch on compact base's netlist is 250
  cells (36 removed) of a budget of 464, proof EQUIVALENT; 294 of 358
  spares used, 64 left, 0 cells added, removed, resized or moved, 359 of
  653 touched nets rerouted, nine masks (Metal1 to Metal5, Via1 to Via4),
  0 antenna, DRC and wiring faults; func slow setup +0.232 ns in the
  stage's own timing.

Release 1.5's compact pool had no general clusters (450 of 452 for the
targeted part and its ties); the smaller patch leaves room for 56 general
cells.

Stepping C metal's stage
------------------------

On stepping C laid out from the mended RTL, the two nets that give
any_near on a full list are ``_06385_``, the inverted merge set above
the last entry, and ``_03960_``, the last entry's distance test. Both
have wiring on Metal4, and their pins lie 70 to 90 um south of the path
list's clusters. The attempts, each a run of ``make revc-metal-layouts``:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - R30: a pooled inv_1 for the inverted term, two routing passes
       (upper layers open for branches of deep nets)
     - 3 DRC markers (Metal2 and Metal1 spacing beside the used flop,
       Metal3 min area on net3), 2 wiring faults (a dead end on net3, a
       loop on a spare tie)
   * - the five-gate plan (the distance test joins the full test in a
       nor2, the inverted term goes into the a21oi); pins written with
       their layer, so a via standing over a kept pin is trimmed; wiring
       above a lost pin cut, a net left in pieces routed as a branch
     - 0 DRC and wiring faults, but the first pass added 226 um of
       Metal4 on the two deep branches: seven masks
   * - one pass up to Metal3, with only the deep nets' upper wiring held
       as special wiring of the same net
     - the router joined their lower pieces anew on Metal2 and Metal3:
       1 DRC marker, 5 dead ends and a loop
   * - anchored branches: the deep net's whole wiring held, every old pin
       but the anchor taken off the net in the scratch database
     - 1 DRC marker (a cut short at the anchor pin ``_34175_/A1``, where
       the new via stands 50 nm from the old one) and 3 wiring faults
       (ties)
   * - as above, the new via beside the old one left out in the splice
     - 18 dead ends: the branch's Via2 pad overlapped the old Metal2 wire
       but met none of its points
   * - as above, with a short Metal2 run from the new via's place to the
       old via, kept
     - 0 antenna, 0 DRC, 0 wiring, 0 unrouted; 15 old nets with changed
       wiring, 6 new nets; five masks (Metal1 to Metal3, Via1, Via2)

The stage's own timing at the kept layout: func setup +0.720 ns and hold
+0.244 ns at the slow corner, shift setup +6.967 ns at slow and hold
+0.039 ns at fast. The plan uses spare_pathlist_13 as the flop, with
spare_pathlist_2 (nand2_1), spare_pathlist_31 and spare_pathlist_3
(nor2_1), spare_pathlist_32 (a21oi_1) and spare_pathlist_23 (buf_4).
The sign-off configuration names spare_pathlist_13 in its frozen
exception, and Via3 and Metal4 join its frozen layers.

Sign-off
--------

``signoff run signoff/NAME.toml --record`` on the working build, stepping
C metal at ``-j 8`` alone, then the two compact configurations at ``-j 7``
side by side. All three end SIGNOFF PASS with 30 checks passed (not
applicable: rebuilt, levels, faults, record), and ``runs/signoff.csv``
holds their recorded figures.

.. list-table::
   :header-rows: 1

   * - configuration
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
     - IR drop
     - power
     - utilization
     - mutants / control
   * - ``srch_compact``
     - +1.385 ns
     - +0.088 ns
     - +7.492 ns
     - +0.068 ns
     - 1.73%
     - 37.10 mW
     - 63.60%
     - 90.0% / 85.0%
   * - ``srch_compact_metal``
     - +0.509 ns
     - +0.088 ns
     - +7.492 ns
     - +0.068 ns
     - 1.74%
     - 37.11 mW
     - 63.60%
     - 86.7% / 85.0%
   * - ``srch_revc_metal``
     - +0.729 ns
     - +0.080 ns
     - +6.977 ns
     - +0.035 ns
     - 2.72%
     - 39.12 mW
     - 45.79%
     - 90.0% / 85.0%

Compact base counts 446 cells added against the compact layout (the
pool and the trial's repair cells), compact metal 0 added, removed,
resized or moved and 684 rerouted nets, and stepping C metal 1 added and
1 removed (the rename) with 21 rerouted nets. The worst clock slew of
stepping C metal, 74.8 ps against a limit of 150 ps, is at the new flop's
clock pin.

Own scripts
-----------

With ``THREADS=8`` (the compact steps at 4, beside the two sign-offs):

- stepping C metal, 13 of 13: ECO checks against stepping C, the cell
  check (one rename), masks (five, within Metal1 to Metal3, Via1, Via2),
  the stage's fault tests, equivalence, the four-state reset run, the
  spare-sites fault, feed points, picture, views, the views comparison
  (0 of 970 slow tables differ by more than 10 ps; minimum period 7.418
  ns in both), path classes and the premises monitor's fault test;
- the compact derivative, 15 of 15: floorplan check and its faults, ECO
  checks, equivalence of compact base and compact metal, four-state
  runs, spare-sites fault, pictures, views of both, the views comparison
  and ``compact-table``;
- ``revc-table``, which R30 left failed because stepping C's report did
  not exist yet: passed.

``make released-hashes`` then wrote ``runs/release-1.6.sha256`` from the
working build's nine final DEFs and netlists (six of R30, three of this
run), and ``make released-unchanged`` passes on that build. At commit
657d195 ``make revc-metal-layouts THREADS=8`` ran stepping C metal's
stage again (its stamp had changed with the masks list of the Makefile),
and its final DEF and netlist matched the hash file byte for byte; 18 of
18 files pass ``make released-unchanged``.

Not run
-------

- ``make signoff`` as one command, and a clean-checkout run that rebuilds
  the nine layouts against ``runs/release-1.6.sha256``.
- ``signoff run --release`` for any configuration. At a release the
  enable bench does not count, and revision A's draw is then 25 of 30.
- Why mutant 98 survives R30's draw of revision A: the bench's ``slots``
  test is the locked one and did not change with the mend, and the cause
  was not found.
