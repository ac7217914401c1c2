R26: stepping C metal, the metal stage and its sign-off
=======================================================

``make revc-metal-layouts THREADS=8`` on the working build synthesized
stepping C's RTL with ``eco/overflow_rtl.patch`` at 8.138 ns (6,616
flops) and ran the metal stage on stepping C's final database
(``build/revc/routed``, whose DEF and netlist equal release 1.4's hashes).
The stage wires one spare flop and six pooled gates into the path list's
and the report's nets, and the question was how to route the new
connections without moving other wires.

Edits
-----

.. code-block:: text

   flop: spare_report_12 as u_pathlist.overflow_q$_DFFE_PP0P_, 988.0 um of set-term and output wiring
   gate valid_full_n: spare_report_2 (sg13g2_nand2_1)
   gate valid_full: spare_report_0 (sg13g2_inv_1)
   gate no_near: spare_report_3 (sg13g2_nor2_1)
   gate hold_n: spare_report_4 (sg13g2_a21oi_1)
   gate next: spare_pathlist_17 (sg13g2_nor2_1)
   gate report: spare_report_9 (sg13g2_buf_4)
   clock leaf: clknet_leaf_5_clock_tap_u_9_net (7 loads)
   reset: net10818 (7 loads)
   scan: chain 7 between u_pathlist.energy_q\[15\]\[31\]$_DFF_PP0_ and u_pathlist.energy_q\[4\]\[26\]$_DFF_PP0_, enable scan_enable_0_805 (3 loads)
   port: _60669_/A to the flag through spare_report_9

The load counts are after the join. 23 nets changed: 7 new, 9 that gain
a pin (branches), and 7 that lose one (three trimmed, four pool ties
routed again whole).

Holding the wiring
------------------

Masks are counted by ``flow/mask_count.py``, an XOR of every layer of the
stage's GDS with stepping C's. The DEF comparison of ``flow/mask_diff.py``
counts more, because the router writes a kept wire as two segments where
a new via lands on it.

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - result
   * - 1
     - B metal's way: every changed net loses its wiring and is routed
       again on the edited database
     - 0 DRC; 8 masks (Metal2 to Metal5, Via1 to Via4); 17 old nets with
       changed wiring
   * - 2
     - a scratch database in which every other net is a special net with
       fixed wiring; a branch net cut down to its new pins and its pin
       nearest them, its own old wiring left out
     - 0 DRC in the scratch database, 1,835 um on Metal1 to Metal3, but
       12 DRC markers after the splice: 6 cut shorts where the new via at
       the anchor pin meets the old one, and shorts of other routed nets
       with the branch nets' old wiring, which the router had not seen
   * - 3a
     - as 2, every branch net keeping its wiring and all its pins, top
       layer Metal3
     - the router strips wiring above its top layer: 4 branch nets lost
       their Metal4 and Metal5 wires
   * - 3b
     - as 3a with every layer open and the global router kept off Metal4
       and Metal5
     - old wiring kept, but new Metal4 wires on 4 nets
   * - 3c
     - two passes: branches of nets with wiring above Metal3 with the
       upper layers open, and all else with top layer Metal3
     - 9 masks: nets that lose a pin were routed again whole, and net7,
       the scan net and one tie lost Metal4 and Metal5 wires
   * - 3d
     - as 3c, nets that lose a pin trimmed (``flow/trim_def.py``); copies
       of a function whose wiring stays on Metal1 to Metal3 preferred; the
       clear taken in its true polarity by a nor2, which has eight copies
       to choose from
     - 6 masks. With the Metal3 pass first, 3 DRC markers, one a short
       of _04170_'s late branch with a new net at the nor2's pins; with
       the upper pass first, 2 markers at spare_report_4 (a21oi), "more
       nets than tracks" on Metal2, where trimmed tie wiring and a held
       net crowd the cell. Swapping the a21oi's like inputs changed
       nothing, and leaving that cell out moved the whole plan to the path
       list's clusters (9 masks)
   * - 3e, kept
     - as 3d, the pool's ties that stay on Metal1 to Metal3 routed again
       whole, and routed whole nets without wiring in the first pass
     - 0 DRC, 0 antenna, 0 wiring faults; 6 masks

Three further plans were routed for timing (next section). A try at
blocking the upper layers outside the deep nets' own wires with routing
blockages left 223,942 markers in the first pass and was dropped.

The kept layout's masks (``build/revc_metal/stage/masks.txt``):

.. code-block:: text

   mask       gds      polygons      xor um2
   Metal1        8/0         20        0.756
   Metal2       10/0        430       81.674
   Via1         19/0         47        0.756
   Via2         29/0        136        2.820
   Metal3       30/0        159      213.251
   Via3         49/0          1        0.036
   35 layer and datatype pairs compared, 29 unchanged
   masks changed: 6 (Metal1, Metal2, Via1, Via2, Metal3, Via3)

The one further mask, Via3, is a single via at (2,406.72, 1,113.84) um,
where the branch of ``_04170_`` lands on its own Metal4 wire. That net is
the only one of stepping C's netlist that carries the last entry's
distance test, and its wiring runs on Metal4 and Metal5, so its branch
is routed in the first pass with the upper layers open. The DEF
comparison gives 15 old nets with changed wiring and 7 new nets.

Timing
------

Path classes at the slow corner with the stage's own extraction (``make
path-classes-revc-metal``), against stepping C (``make
path-classes-revc`` on this build, equal to R23):

.. list-table::
   :header-rows: 1

   * - plan
     - masks
     - list loop
   * - stepping C
     -
     - +0.683 ns
   * - kept: gates nearest the flop
     - 6
     - +0.064 ns
   * - nor2 of the compares nearest the merge set's driver
     - 9
     - +0.373 ns
   * - merge set taken in its inverted copy (_06639_) through an inv_1
     - 9
     - +0.675 ns
   * - merge set through a buf_2 beside its driver
     - not counted (3 DRC)
     -

The loop's new worst path runs through _34053_ (nand4_1), the driver of
the merge set above the last entry, whose delay grew to 0.673 ns with the
branch to the report's cluster. Both alternatives branch from nets with
wiring above Metal3 (_04170_ on Metal4 and Metal5, _06639_ on Metal4), and
the first pass added wires on those layers. A third plan took the merge
set through a pooled buf_2 beside its driver: the plan's wiring total then
chose the path list's clusters for every cell, and the Metal3 pass left
three DRC markers at the crowded pins there (Metal1 spacing to VDD, a
Metal2 short and a Metal2 spacing), so it was dropped. The kept layout
meets the limit.

Stage timing at the three corners (``timing_func.txt``,
``timing_shift.txt``):

.. code-block:: text

   func  slow  setup worst   0.064 TNS     0.000, hold worst   0.253 TNS     0.000 ns
   func  typ   setup worst   2.622 TNS     0.000, hold worst   0.149 TNS     0.000 ns
   func  fast  setup worst   3.084 TNS     0.000, hold worst   0.070 TNS     0.000 ns
   shift slow  setup worst   4.532 TNS     0.000, hold worst   0.147 TNS     0.000 ns
   shift typ   setup worst   5.918 TNS     0.000, hold worst   0.062 TNS     0.000 ns
   shift fast  setup worst   6.729 TNS     0.000, hold worst   0.021 TNS     0.000 ns

A first sign-off run stopped at the netlist reader, because the used flop
had taken the register's plain name, which its output net also had. The
flop now takes the name that synthesis gives the register.

Sign-off
--------

``signoff run signoff/srch_revc_metal.toml --record`` on the working build
(commit a87c816's layout, which the stage rebuilt byte for byte):

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  slack        42 of 42 items passed, 199 s
   PASS  lvs          11 of 11 items passed, 652 s
   PASS  drc          3 of 3 items passed, 2084 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 1 (at most 0)
   SIGNOFF FAIL srch_revc_metal (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Every check passed but the goal on cells_added. The frozen figures are
cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0 and
nets_rerouted 22: the sign-off counts cells by name, and the used flop
changed its name from spare_report_12 to the register's, while its master
and place stayed and the base layers check passed. The goal stands in
``signoff/pending`` as a ``tool:`` row, and ``make
cells-unchanged-revc-metal`` stands in for it (every cell, fill and
macros included, with its master, place and orientation, the one rename
allowed). A first run before the frozen exception named both of the
flop's names failed the frozen check on ``spare_report_12 (removed)``, and
one before that stopped at the netlist reader, because the flop had taken
the plain register name that its output net also had.

With the row in ``signoff/pending`` the same configuration was run again
on the same build (commit ce806ea), and the record check compared its
figures with the first run's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2219 s
   OPEN  goals        5 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN srch_revc_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Stepping C metal is therefore not signed off. ``signoff run --release``
was not run, since it fails with any row open.

Worst slacks: func setup +0.372 ns at slow (the list loop), func hold
+0.082 ns at fast, shift setup +4.587 ns, shift hold +0.019 ns. Power
39.74 mW, worst static drop 2.11% (25.35 mV). Clocks check: 1.948 ns mean
latency, 0.149 ns skew at slow. DRC 0, LVS clean.

Own checks
----------

On the same build at ``THREADS=4``: ``cells-unchanged-revc-metal`` (46,278
cells and the fill unchanged with one rename), ``masks-revc-metal`` (6),
``revc-metal-faults`` (both checks failed on a moved cell and on a box on
Metal5), ``eco-checks-revc-metal`` (cell count 2 against a budget of 2,
frozen layout checks, floorplan and scan targets with chain 7 at 783, a
shift through all nine chains, clock figures over 6,264 flops at every
corner and region), ``eq-revc-metal`` (EQUIVALENT), ``four-state-revc-metal``,
``spare-sites-fault-revc-metal``, ``revc-metal-feed-points``,
``revc-metal-picture``, ``path-classes-revc-metal``, ``views-C``,
``views-C-metal`` and ``compare-views-C-metal`` all passed. The slow
models differ only in the new arc of rpt_data[54] and in clk_core's
minimum period (7.455 to 8.074 ns).

CI from a fresh clone with an empty HOME, with ``tb-revc-metal`` added,
passed in 1,219 s at a87c816 and in 1,062 s at ce806ea, after revision B's
function checks were given every core (241 s against 471 s for that step,
with the same figures).

Not run: the clean-checkout ``make signoff`` with nine configurations, and
``signoff run --release`` on stepping C metal.
