Configurations and results
==========================

The searcher block ``srch`` has nine configurations. The mission's
outline (2,576.64 x 1,610.28 um core, 2,596.80 x 1,632.96 um die) is
frozen, and the RTL changes only by the ECO patches and by the mended
reset crossing. The five revisions in that outline keep revision A's
outline, pins, pin order, power grid and clock tree. Stepping C keeps its
outline, pins, pin order and power grid, with a clock tree built anew by
the same scripts, and the compact derivative has an outline of its own.
The targets against measured results of revision A, revision B and
stepping C, and the verdict of each configuration, are in the README.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - layout
     - views
     - when it is integrated
   * - A
     - ``signoff/srch.toml``
     - ``build/final``
     - ``build/views/A``
     - stepping A
   * - B without the merge rule
     - ``signoff/srch_revb_floor.toml``
     - ``build/revb_floor/final`` (the floor stage)
     - ``build/views/B-floor``
     - stepping B made without spare cells, if the merge rule is refused or
       late
   * - B
     - ``signoff/srch_revb.toml``
     - ``build/revb/final``
     - ``build/views/B``
     - stepping B made without spare cells, once the merge rule is approved
   * - B base
     - ``signoff/srch_revb_spare.toml``
     - ``build/revb_spare/final``
     - ``build/views/B-spare``
     - stepping B's base masks, and all of stepping B if the merge rule is
       refused or late
   * - B metal
     - ``signoff/srch_revb_metal.toml``
     - ``build/revb_metal/final``
     - ``build/views/B-metal``
     - stepping B's metal and via masks once the merge rule is approved
   * - compact base
     - ``signoff/srch_compact.toml``
     - ``build/compact/base``
     - ``build/views/compact``
     - the cost-down chip's base masks, and all of it if the merge rule is
       refused or late
   * - compact metal
     - ``signoff/srch_compact_metal.toml``
     - ``build/compact_metal/final``
     - ``build/views/compact-metal``
     - the cost-down chip's metal and via masks once the merge rule is
       approved
   * - stepping C
     - ``signoff/srch_revc.toml``
     - ``build/revc/routed``
     - ``build/views/C``
     - stepping C, an all-layer stepping that replaces stepping B at
       122.88 MHz
   * - stepping C metal
     - ``signoff/srch_revc_metal.toml``
     - ``build/revc_metal/final``
     - ``build/views/C-metal``
     - stepping C's metal and via masks with the report's OVERFLOW flag

Revision B adds the threshold floor (ECO 2, THR_FLOOR at 0x01C) and the
merge rule (ECO 1, merge distance 24, smaller delay kept on equal energy).
Revision B without the merge rule adds the floor alone. Their RTL and
testbench changes are patches in ``eco/``. The ECO scripts compute each
minimal patch on the routed netlist and apply it on the routed database.
Revision B without the merge rule is the floor stage's database as ``make
revb`` builds it, the same one that the merge stage starts from, and the
final DEF and netlist of both are held to ``runs/release-1.6.sha256`` at
8 threads (``make released-unchanged``).

B base and B metal carry stepping B when its base masks must go out
before the field trial decides the merge rule. B base is the floor stage
with a pool of 449 cells (357 spares and 92 tie cells, within the merge
rule's 1% of 457): the merge rule's own 325 cells with their masters at
their places beside the path list, 8 antenna diodes, and three clusters
of eight common gates, at the peak search, the energy unit and the
control unit (R30). B metal takes the merge rule on B base by rewiring
325 of those spares, with no cell added, removed, resized or moved
(R30). Metal1 to
Metal5 and Via1 to Via4 change, nine masks, because the router lays every
net whose pins change anew as a whole. Every base layer and TopVia1 and
TopMetal1 stay. The integration notes give the masks, the pool by region
and type, and what the pool left can and cannot carry.

The compact derivative carries B base's and B metal's function into a
slot of 2,200 x 1,400 um of a cost-down chip. Its die is 2,199.84 x
1,398.60 um (3,076,696 um2, against 4,240,471 um2), at 63.60% utilization
against 45.93% (R31). It is the floor-only netlist laid out anew by its
own floorplan, grid and placement scripts (``flow/compact/``), with
the lane bands 50.5 and 54.5% dense against 30.8 and 33.4% in B base, and
a TopMetal1 pitch of 70 um per net that holds the drop at 1.73% against
2.25%. Its pool is the merge rule's targeted part, 302 spares, with seven
general clusters of eight gates and 96 ties (454 of its 1% budget of
460), and compact metal takes the merge rule on it by rewiring 294
spares, nine masks again (R31).

Stepping C carries revision B's function (threshold floor and merge rule)
in its base netlist. A copy of revision B's RTL, made by the same two
patches in ``eco/``, is synthesized whole at clk_core 8.138 ns (122.88 MHz,
32 times the chip rate), and no ECO patch is applied. It is laid out anew
by revision A's floorplan, grid, placement, clock tree and routing scripts
with its own func and shift SDC. No RTL change of its own was needed,
because the list loop met its timing at placement and after routing. It
keeps revision A's outline, pins, pin order and power grid, so it can
replace stepping B in the chip at the faster grade of the modem PLL. A
general pool of spare cells is added after routing by B base's stages,
with no old cell moved.

Stepping C metal adds OVERFLOW (bit 54 of the path report) to stepping C
by metal and vias alone: one spare scan flop and five pooled gates of the
path list's clusters are wired into the path list's nets, with no cell
added, removed, resized or moved. Only the new connections are routed,
with every other wire held, and five masks change (Metal1 to Metal3, Via1
and Via2, R31). Its RTL and bench changes are
``eco/overflow_rtl.patch`` and ``eco/overflow_tb.patch``.

Releases
--------

Release 1.3 is commit 9d8c22e: the clean-checkout run R22 (8 threads)
rebuilds revision A to GDS, takes both ECOs on its routed database, adds
the spare pool and takes the merge rule on it by metal, lays the compact
derivative out anew with its own pool and metal step, runs the seven
sign-offs (three at a time) and every own script of each revision, and
ends SIGNOFF PASS for ``srch``, ``srch_revb_floor``, ``srch_revb``,
``srch_revb_spare``, ``srch_revb_metal``, ``srch_compact`` and
``srch_compact_metal``. The pending lists are empty. ``signoff run
--release`` ends SIGNOFF PASS for compact base and compact metal (31
checks each) on R21's working build, whose compact layouts R22 rebuilt
byte for byte. The release runs of the other five are those of release
1.2 (R18, R14), whose final DEFs and netlists R22 rebuilt byte for byte
(``released-unchanged``). The commits after release 1.3 add stepping C,
and ``make signoff`` holds the seven layouts of release 1.3 to their
hashes in ``runs/release-1.3.sha256``.

Release 1.4 is commit 21182ca. The clean-checkout run R25 ends SIGNOFF
PASS for all eight configurations there, stepping C among them, with
every own script (59 of 59 steps, 2 h 55 min (10,509 s)). Its stepping C layout is byte
for byte that of R23's working build, on which ``signoff run --release``
ended SIGNOFF PASS for stepping C (31 checks).

Release 1.5 (stepping C metal) is commit 902dff0. The clean-checkout run
R29 (2 h 42 min (9,745 s) at 8 threads) ends SIGNOFF PASS for all nine
configurations there, with no pending row and every own script (72 of 72
steps), and ``signoff run --release`` ends SIGNOFF PASS for stepping C
metal on R29's build. The eight of release 1.4 are byte for byte those
of R25, and stepping C metal's layout is byte for byte that of R26's
working build and of R27; ``runs/release-1.5.sha256`` holds all nine.
Stepping C metal's goals count the used spare flop, renamed to its
register, as the sign-off counts it (1 cell added, 1 removed, 0 moved, 0
resized; design review, SM-6). Under the earlier goal of 0 cells added,
R27 (commit 218e2c0) ended SIGNOFF OPEN for stepping C metal on that goal
alone, and its release run SIGNOFF FAIL.

The mended reset crossing (Searcher specification, Resets) changes the
RTL of every configuration, so every layout of releases 1.0 to 1.5 carries
the old crossing. Run R30 laid revision A, B without the merge rule,
revision B, B base, B metal and stepping C out again from the mended RTL
by the same scripts, and run R31 compact base, compact metal and stepping
C metal after mends of the merge rule's patch script and of stepping C
metal's stage. All nine end SIGNOFF PASS on the working build, and
``runs/release-1.6.sha256`` holds their final DEFs and netlists. Run
R32, ``make signoff`` from a clean checkout of 2ddd847 beside the
specification's locked copies, rebuilt all nine byte for byte, and
its nine sign-offs end SIGNOFF PASS with the lock check run. Run R33,
``make release`` at commit 5929a2f on the working build (its 18 final
files those of ``runs/release-1.6.sha256``), ends SIGNOFF PASS for all
nine with ``--release``, after the specification's testbench gained
test=midcommit's window D; stepping C and stepping C metal were run again
once their patched sources had been refreshed. No ``make signoff`` from a
clean checkout has ended as one command since the mend (R32 left 15 of
71 steps unrun), so no release follows 1.5 yet. The
commit before the mend, 3b3ac3c, builds release 1.5's nine layouts.

Release 1.2 was commit 43f3efc: the clean-checkout run R19 ends SIGNOFF
PASS for all five revisions there. ``signoff run --release`` ends SIGNOFF
PASS for B base and B metal on the same layouts (R18's build, byte for
byte R19's). The release runs of the other three are those of R14 (commit
82637db). R19 rebuilt revision B and the floor stage byte for byte
(``revb-unchanged``), and revision A from the same frozen RTL and flow
scripts. Release 1.1 was commit 82637db (R14), with three revisions, and
release 1.0 commit c4bf7fe (R13), with two.

Results
-------

The tables below give the figures of the delivered layouts: revision A,
the four revisions B and stepping C as laid out and signed off in R30,
and the compact derivative and stepping C metal in R31, all from the
mended reset crossing and held to ``runs/release-1.6.sha256``. "Own" marks
the project's scripts, the rest is the sign-off command's. The compact
derivative's targets are those of stepping B, with the slot in place of
the frozen outline and its own utilization target.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision A
     - B without the merge rule
     - revision B
     - B base
     - B metal
     - compact base
     - compact metal
     - run
   * - lanes per antenna
     - 24 to 40, the count nearest the early estimate
     - 24
     - 24
     - 24
     - 24
     - 24
     - 24
     - 24
     - R01, 8344b59
   * - cells
     - 34,932 logic cells planned (measured at 24 lanes)
     - 36,560 synthesized (sign-off count)
     - 36,520
     - 36,474
     - 36,520
     - 36,474
     - 36,520
     - 36,474
     - R30 / R31 sign-off
   * - pass length
     - 272 cycles at most
     - 268
     - 268
     - 268
     - 268
     - 268
     - 268
     - 268
     - R30 / R31 sign-off bench
   * - ten-symbol window
     - 116,736 cycles at most at 24 lanes (87,552 at 32)
     - 115,271
     - 115,271
     - 115,271
     - 115,271
     - 115,271
     - 115,271
     - 115,271
     - R30 / R31 sign-off bench
   * - setup, func, slow / typ / fast, with OCV
     - met
     - +1.252 / +2.989 / +3.504 ns
     - +1.252 / +2.988 / +3.504 ns
     - +0.429 / +2.989 / +3.504 ns
     - +1.236 / +2.988 / +3.504 ns
     - +0.367 / +2.989 / +3.504 ns
     - +1.385 / +3.048 / +3.578 ns
     - +0.509 / +3.048 / +3.578 ns
     - R30 / R31 sign-off
   * - hold, func, slow / typ / fast
     - met
     - +0.249 / +0.150 / +0.089 ns
     - the same
     - the same
     - the same
     - the same
     - +0.270 / +0.160 / +0.088 ns
     - the same
     - R30 / R31 sign-off
   * - setup, shift (40 ns), slow / typ / fast
     - met
     - +7.520 / +7.976 / +8.236 ns
     - the same
     - the same
     - the same
     - the same
     - +7.492 / +7.962 / +8.218 ns
     - the same
     - R30 / R31 sign-off
   * - hold, shift, slow / typ / fast
     - met
     - +0.249 / +0.150 / +0.089 ns
     - the same
     - the same
     - the same
     - the same
     - +0.251 / +0.128 / +0.068 ns
     - the same
     - R30 / R31 sign-off
   * - clk_core insertion, slow / typ / fast
     - 3.0 ns at most
     - 1.977 / 1.225 / 0.798 ns
     - the same
     - the same
     - the same
     - the same
     - 2.009 / 1.245 / 0.812 ns
     - the same
     - R30 / R31 own ``clock-figures``, ``eco-checks-*``
   * - clk_core skew, slow / typ / fast
     - 0.6 ns at most
     - 0.315 / 0.186 / 0.113 ns
     - the same
     - the same
     - the same
     - the same
     - 0.383 / 0.228 / 0.138 ns
     - the same
     - R30 / R31 own, as above
   * - static IR drop, worst rail
     - 3% per rail
     - 2.25% (27.0 mV) at 37.6 mW
     - 2.25% (27.0 mV) at 37.7 mW
     - the same
     - the same
     - the same
     - 1.73% (20.8 mV) at 37.1 mW, goal 2.2%
     - 1.74% (20.9 mV) at 37.1 mW, goal 2.2%
     - R30 / R31 sign-off
   * - utilization
     - 46% at RTL freeze
     - 45.93% (798,877 um2)
     - 46.01% (802,344 um2)
     - 46.08% (805,321 um2)
     - 46.12% (806,635 um2)
     - 46.12% (806,635 um2)
     - 63.60% (800,807 um2), the derivative's own target of about 63%
     - 63.60% (800,807 um2)
     - R30 / R31 sign-off
   * - cells added / removed / moved
     - 1% of the start per change
     - \-
     - 176 / 0 / 0 against A (budget 456)
     - 501 / 32 / 0 against A (floor 176 of 456, merge rule 325 and 32
       removed of 457)
     - 449 / 0 / 0 against the floor stage (budget 457; the sign-off count
       of 441 leaves out the 8 diodes)
     - 0 / 0 / 0 against B base
     - 454 / 0 / 0 against the compact layout (budget 460; the sign-off
       count of 446 leaves out the 8 diodes)
     - 0 / 0 / 0 against compact base
     - R30 / R31 sign-off, own ``eco-checks-*``
   * - spare pool, used by the merge rule
     - \-
     - \-
     - \-
     - \-
     - 357 spares and 92 ties
     - 325 used, 32 left
     - 358 spares and 96 ties
     - 294 used, 64 left
     - R30 / R31 own ``spare-base``, ``spare-metal``
   * - masks changed against the start
     - metal and vias only for B metal
     - \-
     - all layers
     - all layers
     - all layers
     - 9 (Metal1 to Metal5, Via1 to Via4)
     - all layers (laid out anew)
     - 9 (Metal1 to Metal5, Via1 to Via4)
     - R30 / R31 own ``mask_diff.py``, sign-off frozen (base layers, TopMetal1, TopVia1)
   * - outline, pins, pin order, clock tree
     - as revision A
     - frozen
     - unchanged
     - unchanged
     - unchanged, placement kept
     - unchanged, base layers kept
     - own outline and grid; revision A's pin edges and order, none north
     - unchanged against compact base, base layers kept
     - R30 / R31 sign-off (frozen)
   * - die
     - fixed at RTL freeze, 4,240,000 to 4,241,000 um2
     - 4,240,471 um2
     - the same
     - the same
     - the same
     - the same
     - 2,199.84 x 1,398.60 um, 3,076,696 um2, in the slot of 2,200 x 1,400 um (3,080,000 um2 at most)
     - the same
     - R30 / R31 sign-off
   * - DRC
     - clean
     - clean; density rules run on A in R34 (below)
     - clean
     - clean
     - clean
     - clean
     - clean (density not run)
     - clean (density not run)
     - R30 / R31 sign-off
   * - LVS
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - R30 / R31 sign-off
   * - scan chains
     - 8 on clk_core, 1 on pclk
     - 780 or 781 flops, 332 on pclk
     - 782, and 783 in chain 5; 348 on pclk
     - as B without the merge rule
     - the same
     - the same
     - 782, and 783 in chain 0; 348 on pclk
     - the same
     - R30 / R31 own ``scan-shift-final``, ``eco-checks-*``
   * - mutants caught, all / control
     - 85% / 70%
     - 86.7% / 80.0%
     - 90.0% / 85.0%, and every planted floor fault
     - 86.7% / 85.0%
     - 90.0% / 85.0%
     - 86.7% / 85.0%
     - 90.0% / 85.0%
     - 86.7% / 85.0%
     - R30 / R31 sign-off, own ``floor-faults``
   * - coverage, lines / branches
     - 90%
     - 100% / 99.1%
     - 100% / 99.1%
     - 100% / 99.1%
     - 100% / 99.1%
     - 100% / 99.1%
     - 100% / 99.1%
     - 100% / 99.1%
     - R30 / R31 sign-off
   * - routed netlist equal to the RTL
     - proved
     - own proof of the routed netlist; sign-off RTL match (see below)
     - the same
     - the same
     - the same
     - the same
     - own proof, as for B base
     - own proof, as for B metal
     - R30 / R31 own ``eq-routed``, ``eco-eq-floor``, ``eco-eq``, ``eco-eq-spare``, ``eco-eq-metal``, ``eq-compact``, ``eq-compact-metal``

Stepping C figures
^^^^^^^^^^^^^^^^^^

Stepping C's other figures, all of the delivered layout (R30). Placement
and routing figures before the pool are the flow's own reports, the list
loop is the project's own path report at the slow corner on its own
extraction (``make path-classes-revc``), and the rest is the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - item
     - stepping C
   * - cells
     - 36,704 synthesized (sign-off count), 6,615 registers
   * - pass length
     - 268 cycles
   * - placement, ideal clocks
     - utilization 44.84%, list loop +0.717 ns, SRAM read +0.458 ns
   * - routed before the pool, slow / typ / fast
     - setup +0.736 / +2.564 / +3.024 ns, hold +0.225 / +0.148 / +0.096 ns,
       45,473 cells
   * - setup, func, slow / typ / fast, with OCV
     - +0.729 / +2.647 / +3.109 ns, the worst path at the slow corner
       being the profile SRAM read (u_sram_profile to
       u_profile.old_word[1])
   * - hold, func, slow / typ / fast
     - +0.258 / +0.158 / +0.080 ns
   * - setup, shift (40 ns), slow / typ / fast
     - +6.977 / +7.431 / +7.693 ns
   * - hold and removal, shift, slow / typ / fast
     - hold +0.258 / +0.158 / +0.080 ns, removal +0.223 / +0.102 /
       +0.035 ns, the worst removal at the fast corner on the core reset
       input to its synchronizer
   * - list loop, own report
     - +0.846 ns (u_peak.cand_delay[2] to u_pathlist.energy_q[14][9])
   * - clk_core insertion and skew, own, slow / typ / fast
     - 2.083 / 1.300 / 0.864 ns, skew 0.379 / 0.248 / 0.183 ns
   * - spare pool
     - 316 spares and 88 ties, 404 of a 1% budget of 454, in 22 clusters
       (two inv_1, nand2, nor2, a21oi, o21ai, mux2, xor2, buf_2, buf_4,
       dlygate4sd3, antennanp and two sdfrbpq_1 each), three of them at the
       path list, and 8 diodes by the path list's energy registers. That
       gives 44 spare scan flops. No old cell was moved.
   * - masks changed by the pool
     - 7 (Metal1 to Metal4, Via1 to Via3)
   * - static IR drop
     - VSS 2.72% (32.6 mV), VDD 2.57% (30.8 mV), at 39.1 mW
   * - feed points
     - those of revision A (214 VDD, 208 VSS), written from stepping C's DEF
   * - scan chains
     - 783 flops in chain 0, 782 in chains 1 to 7, 348 on pclk
   * - mutants caught, all / control
     - 86.7% / 85.0%
   * - coverage, lines / branches
     - 100% / 99.1%
   * - LEF abstract
     - revision A's size, pins, shapes and obstructions, with antenna
       figures that differ on 112 pins
   * - slow Liberty model
     - 662 of 962 tables differ by more than 10 ps from revision B's;
       clk_core minimum period 7.418 ns

The pool by unit and type is in the pool table of stepping C (``make
revc-spare-table-doc``), and its views against revision A's and revision
B's in the views comparison of stepping C (``make compare-views-C-doc``),
both written from R30's build.

Revision B and B metal were also timed at 8.138 ns on their routed
layouts by the sign-off command's timing checks with stepping C's limits
and SDC (R30, ``make revb-at-8138``). This is a record, not a sign-off of
stepping B at that clock. Func setup at the slow corner misses: -0.113 ns
in revision B (26 of 13,831 endpoints) and -0.175 ns in B metal (42),
with the worst path from u_peak.cand_delay[2] through the merge rule to
u_pathlist.energy_q[7][15] and u_pathlist.energy_q[6][29]. The worst
hold or removal is +0.089 ns. The flow's own report of revision B's
layout at 8.138 ns gives -0.388 ns for the list loop. Revision B and
B metal therefore do not run at 122.88 MHz; stepping B is rated at
115.2 MHz, and its parts without the merge rule were not timed at
8.138 ns.

Equivalence and RTL match
^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off command's RTL check compares each revision's synthesized
netlist with its RTL, and the equivalence check its final netlist with the
synthesized one. The RTL check rests 48 of 22,005 compare points in
revision A and 49 of 22,101 in the revisions B (u_report.paths_found[1],
u_energy.square[87], u_energy.square[88] and 45 or 46 more; R30) on
20,000 random cycles only, so by itself it is not a full proof. For each revision the
project's own proof (``eq-routed`` for revision A, ``eco-eq-floor``,
``eco-eq``, ``eco-eq-spare`` and ``eco-eq-metal`` for the four revisions
B) takes the final routed netlist against the RTL and ends EQUIVALENT,
with a checked certificate, for all 100 outputs and every pin of the 13
SRAMs, with scan_en held at 0. It leaves registers unpaired, so it covers
those registers through everything that they reach at the outputs and
SRAM pins, from a start state matched to the RTL's. It does not prove them
one to one.

In stepping C the RTL check rests 49 of 22,101 compare points on random
cycles (R30, sign-off RTL check). Its own proof, ``eq-revc``, takes the
routed netlist against revision B's RTL.

Metal density
^^^^^^^^^^^^^

The sign-off DRC check runs without the kit's density rules ("density was
not checked"), and the block has filler cells but no metal or active fill.
We ran the density rules on revision A's delivered GDS (R34,
``signoff/srch_density.toml``, not part of ``make signoff``): 13 of the 37
rules fail, every one a minimum density (Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2, globally or in windows), because the block has no
fill and owns no TopMetal2. No maximum-density rule fails on the block's
own layers. The integration notes give every figure and what the chip's
fill may do over the block. The revisions B, the compact derivative and
stepping C were not run against these rules.

Pictures
--------

.. image:: images/srch_revb_routed.png
   :alt: revision B, routed, run R30

Revision B's routed layout (R30), drawn by ``flow/picture.tcl`` (``make
revb-picture``) as revision A's: the macro rows, the corridor, the two
lane bands and the east region, where the ECO cells sit among the
path-list logic.

.. image:: images/srch_revb_metal_spares.png
   :alt: B metal with its spares, run R30

B metal (R30, ``make spare-picture``, ``flow/spare_picture.tcl``): used
spares green, unused ones yellow, over the cells and SRAMs. The targeted
part stands beside the path list at the east edge, and the three general
clusters at the peak search, the energy unit and the control unit. `A
larger view of the east region <images/srch_revb_metal_spares_east.png>`_
shows the used spares among the path-list logic.

.. image:: images/srch_compact_routed.png
   :alt: compact base, routed, run R31

Compact base routed (R31, ``make compact-picture``), drawn as revision A's:
the same macro rows with the corridor, bands and east region narrowed, the
lanes spilling from the bands into the east region, and the pool as the
dense spot beside the path list in the east region.
`Compact metal with its spares <images/srch_compact_metal_spares.png>`_
(``make compact-spare-picture``, R31) marks the 294 used spares green and
the 64 unused ones yellow (the seven general clusters and the diodes), and
`its close-up <images/srch_compact_metal_spares_east.png>`_ shows the used
spares among the path-list logic.

Stepping C
^^^^^^^^^^

.. image:: images/srch_revc_routed.png
   :alt: stepping C, routed, run R30

Stepping C routed (R30, ``make revc-picture``), drawn as revision A's. The
macro rows, corridor and bands are revision A's.

.. image:: images/srch_revc_spares.png
   :alt: stepping C with its spares, run R30

Stepping C's pool (R30, ``make revc-spare-picture``). No spare is used,
so all 316 are yellow: clusters in both lane bands and at the units, and
the path list's three clusters and diodes in the east region.

Stepping C metal
^^^^^^^^^^^^^^^^

`The changed area <images/srch_revc_metal_change.png>`_ (R31, ``make
revc-metal-picture``) shows the six new nets, the nine nets that gained a
branch and the eight cells that the picture marks as come into use, from
the path list's clusters to the port buffer at the east edge.

Building
--------

The test command and the required tools are in the README.

``make signoff`` builds all eight layouts (``make layouts``): revision A to
GDS, then ``make revb`` (both ECOs in order on the routed database), the
folder of revision B without the merge rule (``revb-floor-final``), ``make
spare-layouts`` (the spare pool on the floor stage and the merge rule on
it by metal), ``make compact-layouts`` (the compact derivative laid out in
``build/compact`` with its trial, pool and metal step) and ``make
revc-layouts`` (stepping C synthesized from revision B's RTL at 8.138 ns
and laid out in ``build/revc`` with its general pool). It then runs these
steps, each even when an earlier one failed:

- ``signoff-runs``: the eight sign-offs, at most three at a time
  (``SIGNOFF_PARALLEL=3``), each on ``SIGNOFF_JOBS=5`` cores, in
  ``build/signoff/srch``, ``srch_revb_floor``, ``srch_revb``,
  ``srch_revb_spare``, ``srch_revb_metal``, ``srch_compact``,
  ``srch_compact_metal`` and ``srch_revc``. Five side by side ran out of
  memory (R18).
- revision A's own scripts: ``clock-figures`` (insertion and skew of
  clk_core per corner, each corner with its own extracted RC, and per
  region), ``scan-shift-final`` (every chain of the final netlist),
  ``four-state`` (the reset run from an unknown start),
  ``check-floorplan-routed``, ``eq-routed`` (the routed netlist against the
  RTL) and ``views-A``.
- revision B without the merge rule: ``eco-checks-floor`` (cell budget,
  frozen macros, pins, grid and clock tree, floorplan and scan targets,
  shift test, clock figures per corner and region on the stage's own
  extraction), ``eco-eq-floor``, ``four-state-revb-floor``,
  ``floor-faults`` and ``views-B-floor``.
- revision B: ``eco-checks-merge``, ``eco-eq``, ``four-state-revb`` and
  ``views-B``.
- B base: ``eco-checks-spare`` (against the floor stage), ``eco-eq-spare``
  (against the floor-only RTL), ``four-state-revb-spare``,
  ``spare-sites-fault`` (the site map must refuse a planted Metal1 wire and
  Via1) and ``views-B-spare``.
- B metal: ``eco-checks-metal`` (against B base, no cell may change),
  ``eco-eq-metal``, ``four-state-revb-metal``, ``spare-picture``,
  ``spare-table-doc`` and ``views-B-metal``.
- ``released-unchanged`` (the final DEF and netlist of all nine
  configurations against ``runs/release-1.6.sha256``, at ``THREADS=8``
  only; ``revb-unchanged`` and ``released-unchanged-1.5`` hold a build of
  commit 3b3ac3c to the hashes of releases 1.0 and 1.3 to 1.5, and ``make
  signoff`` does not run them), ``compare-views``
  (the five revisions' abstracts and slow models, report in
  ``build/views/compare``), ``views-fault`` and ``compare-views-fault``.
- the compact derivative: ``check-floorplan-compact`` and
  ``floorplan-fault-compact`` (the floorplan check with the derivative's
  targets and its faults, a die wider or taller than the slot among them),
  ``eco-checks-compact`` (against the layout before the pool),
  ``eq-compact``, ``four-state-compact``, ``spare-sites-fault-compact``,
  ``compact-picture`` and ``views-compact`` for compact base.
  ``eco-checks-compact-metal`` (no cell may change), ``eq-compact-metal``,
  ``four-state-compact-metal``, ``compact-spare-picture`` and
  ``views-compact-metal`` for compact metal. ``compare-views-compact`` (the
  two compact abstracts must be the same, and their slow models are
  compared with each other and with B base's and B metal's) and
  ``compact-table`` (B base against compact base and B metal against
  compact metal).
- stepping C: ``eco-checks-revc`` (against the layout before the pool: the
  pool within 1% and no old cell moved, macros, pins, grid and clock tree
  as they were, floorplan and scan targets with revision A's settings and
  pin order, a shift through every chain, clock figures per corner and
  region on its own extraction), ``eq-revc`` (the routed netlist against
  revision B's RTL), ``four-state-revc``, ``spare-sites-fault-revc``,
  ``spare-flops-fault-revc`` (each check that leaves out tied spare
  flip-flops must count one again once an input is untied),
  ``revc-feed-points`` (the feed points written from its DEF must be
  revision A's), ``revc-picture``, ``revc-spare-picture``, ``views-C``,
  ``compare-views-C`` (its abstract must equal revision A's, and its slow
  model is compared with revision B's), ``revc-table`` (revision B against
  stepping C), ``revb-at-8138`` (revision B and B metal timed at 8.138 ns,
  a record whose verdict does not fail ``make signoff``, though a run
  without a verdict does) and
  ``path-classes-revc`` (worst setup path by class at the slow corner, on
  stepping C and on revision B at 8.138 ns).

It fails unless all nine sign-offs end SIGNOFF PASS and every script
passes. With the seven configurations of release 1.3, from a clean
checkout with ``THREADS=8``, it took 2 h 27 min (R22), about 15 cores
while the sign-offs ran; with nine, 2 h 42 min (R29, 72 of 72 steps). ``make release`` then runs ``signoff run
--release`` for every configuration, three at a time, on the same build.
The views (``build/views/A``, ``B-floor``, ``B``, ``B-spare``,
``B-metal``, ``compact``, ``compact-metal`` and ``C``) are GDS, LEF
abstract, Liberty at slow, typical and fast, netlists, SPEF per corner and
a standalone SDC per mode.

Other targets: ``synth``, ``floorplan``, ``place``, ``cts``, ``route``,
``final``, ``gds``, ``picture``, ``eq``, ``early``, ``scan-shift``,
``shift-timing``, ``sram-branches``, the single sign-off runs
``signoff-run``, ``signoff-revb-floor`` and ``signoff-revb``, the fault
tests ``floorplan-fault``, ``floorplan-fault-routed``,
``clock-figures-fault``, ``views-fault`` and ``compare-views-fault``, for
the revisions B ``revb-sources``, ``revb-synth``, ``revb-floor-sources``,
``revb-floor-synth``, ``bench-revb-floor``, ``tb-revb`` and
``tb-revb-floor``, for the compact derivative ``compact-layout`` (its
layout before the pool), ``compact-regions`` (density and global-route
congestion per region, ``REGIONS_OF=folder``),
``compact-spare-table-doc``, ``compare-views-compact-doc`` and
``compact-table-doc``, for stepping B with spare cells ``spare-base``,
``spare-metal-edits`` and ``spare-metal`` (``LANES=24|32|40``,
``THREADS=4``), and for stepping C ``revc-sources``, ``revc-synth``,
``revc-layout``, ``revc-final``, ``ci-revc``, ``revc-spare-table-doc``,
``compare-views-C-doc`` and ``revc-table-doc``. The density rules run on
their own: ``signoff run signoff/srch_density.toml --only drc --out
build/signoff/density`` (R34). Every stage writes under ``build/`` and
reruns only when the content of its inputs changes. ``make`` in a clean
clone gave the same final DEF byte for byte at four and at eight threads
(R06).

In full, ``make ci`` runs the model's self-check, ``signoff run
signoff/srch.toml --only lock,design,bench,mutants,coverage``, the same
checks on revision B (``make bench-revb``), the bench of revision B
without the merge rule in Verilator and the simulator (``make
tb-revb-floor``), the planted floor faults on that build (``make
floor-faults``), the four-state reset run, the flow through placement with
its floorplan check, the equivalence proof of the placed netlist,
``signoff run --early`` on the placed DEF, the fault test of the
floorplan check, the scan shift test on the placed netlist with its own
fault test, the compact derivative's placement from the floor-only
netlist with its floorplan check (its own targets and revision A's pin
order) and that check's fault test (``make ci-compact``), and stepping C's
synthesis at 8.138 ns and placement with the floorplan check against
revision A's targets and pin order (``make ci-revc``).

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module per file, top ``srch``
   * - ``tb/``
     - self-checking testbench and its run script
   * - ``model/``
     - reference model; ``gen_cases.py`` writes ``tests/cases/``
   * - ``constraints/``
     - SDC of the func and shift modes, and stepping C's own func and
       shift SDC with clk_core at 8.138 ns
   * - ``flow/``
     - floorplan, power grid, scan, placement, clock tree, routing,
       extraction, views and own checks; ``flow/compact/`` the compact
       derivative's floorplan, grid, placement and region report
   * - ``tools/``
     - tool-specific make include, synthesis script and hooks
   * - ``signoff/``
     - sign-off configurations of the eight configurations and of the
       density run, locked limits, feed points
   * - ``eco/``
     - revision B's RTL and testbench patches
   * - ``designs/``
     - the design descriptions of the revisions B and stepping C for the
       sign-off command
   * - ``doc/``
     - specification, interface, design review, integration notes, these
       configurations and results, the revisions' views compared, the
       spare pool tables and the table of stepping B against the compact
       derivative (generated)
   * - ``runs/``
     - run table and records; ``runs/timing_8138/`` the configurations
       that time revision B and B metal at 8.138 ns
