Searcher integration notes
==========================

These notes give what the chip needs to place, feed, clock and test the
searcher block ``srch``. Ports and registers are in the Searcher interface,
and the design in the Searcher specification.

Outline and pins
----------------

The block is a rectangle of 2,596.80 x 1,632.96 um with its long edge
east-west. Its core (2,576.64 x 1,610.28 um) lies about 10 um inside the
die. Signal pins sit at the die edge, on Metal2 on the south edge and
Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - smp_data, smp_valid, smp_slot, at mid-height, facing the RX filter
   * - east
     - rpt_data, rpt_valid, rpt_ready, facing the rake finger manager
   * - south
     - APB (paddr, psel, penable, pwrite, pwdata, prdata, pready,
       pslverr), irq_done, clk_core, rst_core_n, pclk, presetn, scan_en,
       test_mode, scan_in, scan_out
   * - north
     - none

Signals inside the block use Metal1 to Metal5. The chip may route over the
block on TopMetal2 only. The positions of every pin are listed under Pin
positions at the end of these notes.

Keep-outs
---------

- The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the
  whole outline, not only where the block has shapes: the chip puts no
  wire of its own on those layers inside the outline. Its obstructions
  also cover the TopMetal1 supply straps, so the chip joins them from
  TopMetal2 with vias only (a macro grid with add_pdn_connect), never
  with TopMetal1 wires. Release 1.0's abstracts obstructed only the
  routed shapes, which left free areas that differed between revisions;
  from release 1.1 all three revisions have the same abstract apart from
  the pins' antenna figures (Views, below).
- TopMetal2 carries no shape of the block and is free for the chip's
  straps and routing.
- Chip wires reach the signal pins from outside the outline, on the pin's
  own layer. The pins are 0.2 um wide and 0.8 um deep.

Metal density and fill
----------------------

- The sign-off command's DRC check runs the kit's deck without its
  density rules and says so ("density was not checked"), so the DRC
  figures of every revision (clean) cover the other rules only.
  Revision A's delivered layout was checked against the density rules in
  a run of its own (R34, below). The revisions B, the compact derivative
  and stepping C have not been checked against them, and the project runs
  no density deck of its own.
- The block carries filler cells in its rows but no metal or active
  fill: its GDS has no shape on a filler datatype (Metal1.filler is 8/22,
  and so on). Its density on Activ, GatPoly, Metal1 to Metal5 and
  TopMetal1 is whatever its cells, SRAMs and wires give. Revision A's
  figures are given below.
- The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the
  whole outline, so a chip fill step that reads the abstract puts nothing
  on those layers over the block. It may fill TopMetal2 there, which the
  block leaves free. Fill of the lower layers inside the outline must be
  drawn against the block's own shapes, on the merged GDS, and the chip's
  density run then covers the block too. The block's GDS has no
  fill-blockage shape (no nofill datatype, such as Metal1.nofill 8/23), so
  such a fill step may fill anywhere inside the outline where the rules
  allow. Fill added there is not in the block's extracted parasitics, so
  the chip's timing run with fill should extract the block as merged.

Density rules on revision A
^^^^^^^^^^^^^^^^^^^^^^^^^^^

We ran the kit's density rules on revision A's delivered GDS (run R34),
with ``signoff run signoff/srch_density.toml --only drc -j 8``. That
configuration is revision A's own with ``[decks] density = true``. The
deck takes the block's outline (2,596.80 x 1,632.96 um, 4.24 mm2, from its
prBoundary) as the chip area and counts the SRAMs' own shapes. Its
windows are 800 x 800 um at a step of 400 um, with backup windows along
the north and east edges, 24 of them over the block. The rules are
written for a whole chip, so the block is judged here as if it were one.

The deck's log gives every global density, and its markers give the
figure of each failing window. For the window rules that passed, the
figure (the highest or lowest window) was computed from the same GDS with
KLayout's Python over the same 24 windows, and is marked "computed"; that
computation gives the deck's global densities, and its figures of the
105 failing windows to within 0.005 points. The Slt rules judge only
metal plates wider than 35 x 35 um, and the same computation found none
on any metal layer.

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - what it bounds
     - limit
     - revision A
     - result
   * - AFil.g
     - Activ
     - global density, minimum
     - 35%
     - 31.51%
     - fail
   * - AFil.g1
     - Activ
     - global density, maximum
     - 55%
     - 31.51%
     - pass
   * - AFil.g2
     - Activ
     - density in any window, minimum
     - 25%
     - 28.81%, lowest window (computed)
     - pass
   * - AFil.g3
     - Activ
     - density in any window, maximum
     - 65%
     - 34.20%, highest window (computed)
     - pass
   * - GFil.g
     - GatPoly
     - global density, minimum
     - 15%
     - 25.83%
     - pass
   * - M1.j
     - Metal1
     - global density, minimum
     - 35%
     - 23.75%
     - fail
   * - M2.j, M3.j, M4.j, M5.j
     - Metal2 to Metal5
     - global density, minimum
     - 35%
     - 13.14%, 14.82%, 14.94%, 8.11%
     - fail
   * - M1.k to M5.k
     - Metal1 to Metal5
     - global density, maximum
     - 60%
     - 23.75% at most (Metal1)
     - pass
   * - M1Fil.h
     - Metal1
     - density in any window, minimum
     - 25%
     - 13.138%, lowest window; 9 of 24 windows below
     - fail
   * - M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h
     - Metal2 to Metal5
     - density in any window, minimum
     - 25%
     - 1.265%, 1.386%, 0.906%, 4.583%, lowest windows; all 24 windows below
       on each layer
     - fail
   * - M1Fil.k, M2Fil.k, M3Fil.k, M4Fil.k, M5Fil.k
     - Metal1 to Metal5
     - density in any window, maximum
     - 75%
     - 29.39%, 20.33%, 23.48%, 24.07%, 11.08%, highest windows (computed)
     - pass
   * - TM1.c
     - TopMetal1
     - global density, minimum
     - 25%
     - 8.01%
     - fail
   * - TM1.d
     - TopMetal1
     - global density, maximum
     - 70%
     - 8.01%
     - pass
   * - TM2.c
     - TopMetal2
     - global density, minimum
     - 25%
     - 0.00%
     - fail
   * - TM2.d
     - TopMetal2
     - global density, maximum
     - 70%
     - 0.00%
     - pass
   * - LBE.i
     - LBE
     - global density, maximum
     - 20%
     - 0.00%
     - pass
   * - Slt.i (M1 to M5, TM1, TM2)
     - Metal1 to TopMetal2
     - slit density in a metal plate over 35 x 35 um, minimum
     - 6%
     - no such plate (computed)
     - pass

Thirteen of the deck's 37 rules fail, with 113 markers, and the run ended
``SIGNOFF FAIL``. None of these failures is waived. The kit's other rules,
run in the same check, gave no marker.

Every failing rule is a minimum, and each fails because the block draws no
fill or owns no TopMetal2:

- TM2.c fails because TopMetal2 belongs to the chip and the block draws
  nothing on it.
- AFil.g and M1.j to M5.j fail on the global density, and M1Fil.h to
  M5Fil.h on every window of Metal2 to Metal5 and on 9 windows of Metal1,
  because the block has no active or metal fill. The lowest windows lie
  in the south-east corner, which holds no SRAM. The Metal1 to Metal5
  windows over the SRAMs in the west are the densest.
- TM1.c fails because the block's TopMetal1 is its supply straps alone.
  The abstract obstructs TopMetal1 over the whole outline, so fill on that
  layer must come from a fill step on the merged GDS, or the chip must
  reach the global figure with its own TopMetal1 elsewhere.

No maximum-density rule fails on the block's own layers, so none of the
failures is one that the chip's fill could not cure. The highest windows
are 34.20% on Activ against 65% and 29.39% on Metal1 against 75%, which
leaves room for fill. These figures hold for the block alone. The chip's
density run on the merged GDS, with its fill and on its own window grid,
is the one that counts.

Power
-----

- The block's supply pins are its TopMetal1 straps of VDD and VSS, 4 um
  wide, vertical, one of each net about every 100 um. The LEF abstract
  gives them as pins VDD (USE POWER) and VSS (USE GROUND) on TopMetal1,
  taken from the routed layout, where the grid already marks the straps
  as pins.
- The chip feeds the block where its own TopMetal2 straps cross them. The
  block's IR-drop figure assumes horizontal chip straps at a pitch of
  200 um per net, VDD at y = 50 + 200k um and VSS at y = 150 + 200k um
  from the die's south edge, with a via array at every crossing.
  ``flow/power_sources.py`` turns this into the feed points of the
  sign-off run.
- The static drop inside the block is held to 3% of the supply. The chip's
  own drop down to the TopMetal2 straps adds to it, so the chip must keep
  its share within its own budget.

Clocks
------

- clk_core, 115.2 MHz, and pclk, 50 MHz, are asynchronous to each other.
  Both enter on the south edge.
- The clk_core insertion delay is at most 3.0 ns and its skew at most
  0.6 ns over every flip-flop and SRAM clock pin, so the chip can balance
  clk_core with the rake and descrambler blocks.
- The Liberty model of each corner carries the insertion of both clocks
  as its clock tree paths, and ``make views`` prints them (the
  ``clock tree`` lines of ``build/views/REVISION/reports/check.log``).

clk_core figures of the three revisions (run R30: ``make clock-figures``
for revision A, ``make eco-checks-floor`` and ``eco-checks-merge`` for the
two revisions B; each corner with its own extracted RC, over every clk_core
flop and the 13 SRAM clock pins; insertion latest / earliest and skew, in
ns):

.. list-table::
   :header-rows: 1

   * - corner
     - revision A (6,247 flops)
     - B without the merge rule (6,263 flops)
     - revision B (6,263 flops)
   * - slow
     - 1.977 / 1.662, skew 0.315
     - 1.977 / 1.663, skew 0.315
     - 1.977 / 1.663, skew 0.315
   * - typical
     - 1.225 / 1.039, skew 0.186
     - 1.225 / 1.039, skew 0.186
     - 1.225 / 1.039, skew 0.186
   * - fast
     - 0.798 / 0.685, skew 0.113
     - 0.798 / 0.685, skew 0.113
     - 0.798 / 0.685, skew 0.113

The floor's 16 new clk_core flops joined existing leaf nets and the merge
rule adds none, so the figures of the three revisions agree to within
1 ps and the chip balances all three alike. B base and B metal give the
same figures (R30, ``make eco-checks-spare`` and ``eco-checks-metal``).

The sign-off command's own clocks check gives 1.803 ns latency and
0.179 ns skew at the slow corner for revision A, and 1.804 ns and
0.178 ns for both revisions B (R30). pclk's insertion is
about 0.5 ns at the slow corner (the sign-off report's clock arrival).

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers, so the chip sees them against its clock at the block's
pins plus the block's insertion delay. Every minimum delay is 0. The
functional mode's budgets are these.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max (ns)
     - output max (ns)
   * - smp_data, smp_valid, smp_slot
     - clk_core
     - 3.5
     -
   * - rpt_ready
     - clk_core
     - 3.9
     -
   * - rpt_data, rpt_valid
     - clk_core
     -
     - 3.9
   * - paddr, psel, penable, pwrite, pwdata
     - pclk
     - 10.0
     -
   * - prdata, pready, pslverr, irq_done
     - pclk
     -
     - 10.0
   * - scan_en, test_mode, scan_in[0] to scan_in[7]
     - clk_core
     - 2.17
     -
   * - scan_out[0] to scan_out[7]
     - clk_core
     -
     - 2.17
   * - scan_in[8], scan_out[8]
     - pclk
     - 5.0
     - 5.0
   * - rst_core_n, presetn
     - own clock
     - 0.0
     -

The budgets assume an sg13g2_buf_4 driving each input, an sg13g2_buf_8
driving each clock port, and 10 fF on each output. In shift mode every
port has 10 ns in and out against the clock of its domain, at 40 ns.

Both resets reach only the reset and peer-reset synchronizers, bounded
by 8.68 ns with no hold check. The chip needs no timing between them and
either clock beyond that.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
two cycles of its own clock after its port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
   * - rst_core_n
     - clk_core
     - 80 ns
   * - presetn
     - pclk
     - 80 ns (four pclk cycles)

The 80 ns let the other domain see the reset through its own two-stage
synchronizer and clear its side of every crossing. Either reset may be
asserted alone, and the chip needs no order between them. The minimum
assumes that both clocks run during the reset. While a
domain is in reset or being released, its ports take no transfer: pready
stays low through presetn and its release, and samples are dropped and
rpt_valid is low through rst_core_n and its release.

Test
----

- Modes: func (scan_en 0, test_mode 0) and shift (both 1, both clocks at
  40 ns). The chip holds scan_en and test_mode low in functional use.
- In test_mode the reset synchronizers are bypassed, so the tester drives
  rst_core_n and presetn like any other input, and the scan outputs are
  enabled. Scan outputs are low while test_mode is 0.
- Stuck-at capture pulses one clock per capture cycle, never both.
- The SRAMs' BIST ports are tied inactive. Memory test goes through the
  functional path.

Nine scan chains run from scan_in[i] to scan_out[i]. The lengths below
are revision A's, from the chain record of its placement and the scan
shift run on its routed netlist (R30, ``make scan-shift-final``). The
revisions B and the later parts give theirs in their own sections.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - clk_core
     - 781
   * - 1 to 7
     - clk_core
     - 780 each
   * - 8
     - pclk
     - 332

A full load takes 781 shift cycles, or 31.24 us at 40 ns.

Views
-----

``make views`` builds revision A from ``build/final`` into
``build/views/A``, ``make views-B-floor`` builds revision B without the
merge rule from ``build/revb_floor/final`` into ``build/views/B-floor``,
``make views-B`` builds revision B from ``build/revb/final`` into
``build/views/B``, and ``make views-B-spare`` and ``make views-B-metal``
build B base and B metal from ``build/revb_spare/final`` and
``build/revb_metal/final`` into ``build/views/B-spare`` and
``build/views/B-metal``. Each folder holds the files below, and ``make
check-views-A`` (or ``-B-floor``, ``-B``, ``-B-spare``, ``-B-metal``)
checks them again.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - srch.gds
     - merged GDS, a copy of the routed revision's
   * - srch.lef
     - abstract: signal pins on Metal2 and Metal3, VDD and VSS on
       TopMetal1, Metal1 to Metal5 and TopMetal1 obstructed over the whole
       outline
   * - srch_slow.lib, srch_typ.lib, srch_fast.lib
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the
       SRAMs' -55 C view at fast, since they have none at -40 C)
   * - srch.v, srch_power.v
     - netlist without and with supply connections, fill cells left out
   * - slow.spef, typ.spef, fast.spef
     - parasitics of each corner
   * - srch_func.sdc, srch_shift.sdc
     - the block's constraints of each mode, standalone

Notes on the views:

- Each timing model is written in a session with only its own corner
  loaded, from the functional constraints without their port drivers.
  The chip's drivers then add to the model's arcs once, at the chip.
- The models leave out the exceptions that end inside the block (the
  crossing bounds), which makes them tighter, never looser.
- The SDC of each mode holds numbers and pin names only. Port delays
  that count from the mean clock arrival name a reference register clock
  pin (-reference_pin), which the routed netlist of the same revision
  contains. The file is read back in a fresh session, and the build fails
  unless clocks, port arrival and required times and the worst slacks
  match those of the mode's own file.
- The SPEF and the models rest on the extraction of ``flow/extract.tcl``.

The five revisions' views side by side (``make compare-views`` on the
views of R30; the whole report is in Hand-off views of the five revisions
compared):

- The LEF abstracts are the same file in all five revisions: size, pins
  with their layers, positions and antenna figures, and obstructions.
  The chip swaps one revision's abstract for another's without touching
  its floorplan, its straps or its routing to the block.
- At the slow corner 97 of the 962 timing tables of the models differ by
  more than 10 ps between two revisions. The floor's register and its
  settings transfer change the setup and hold of the APB inputs (paddr,
  psel, penable, pwrite, pwdata, by up to 524 ps, on psel and penable
  setup), the clock-to-output of prdata[5] (12 to 14 ps later), pclk's
  minimum period (5.703 ns in revision A, 5.757 ns in the four revisions
  B) and clk_core's minimum pulse width (11 to 12 ps), the same in all four
  revisions B to within 1 ps. The merge rule changes clk_core's minimum
  period: 7.711 ns in revision A, 7.710 ns in revision B without the
  merge rule, 8.526 ns in revision B and 8.591 ns in B metal, against the
  8.68 ns clock.
- B base against revision B without the merge rule: clk_core's minimum
  period, 7.731 ns against 7.710 ns. No other listed table differs by
  more than 10 ps.
- B metal against revision B: clk_core's minimum period, 65 ps longer in
  B metal. No other listed table differs by more than 10 ps.
- B metal against B base: clk_core's minimum period, 8.591 ns against
  7.731 ns.
- Every other arc, clk_core's clock tree paths and the report's
  clock-to-output among them, is within 10 ps. The chip must time the
  block with the views of the revision that it integrates.

Revisions
---------

Three revisions share one floorplan slot: revision A, revision B without
the merge rule (the threshold floor, ECO 2, alone) and revision B (the
threshold floor and the merge rule, ECO 1). Both revisions B are ECOs on
revision A's routed database. All three have the same outline, pins and
pin order, power grid, SRAM placement and clock tree, and, from release
1.1, the same LEF abstract (see Hand-off views of the five revisions
compared), so one floorplan slot, one set of chip straps and one clock
balance serve all three. Release 1.2 adds two more for stepping B, B base
and B metal, under Stepping B with spare cells below.

Which revision is integrated when:

- Revision A is stepping A's block, which ships without the ECOs.
- Revision B is stepping B's block once the module customer's field
  trial has approved the merge rule.
- Revision B without the merge rule is stepping B's block if that
  approval is refused or has not come when stepping B's netlist
  freezes. It takes the same slot and the same chip straps, and chip
  integration swaps the block's views only.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B without the merge rule
     - revision B
   * - register 0x01C
     - THR_FLOOR reserved: reads 0, writes ignored, no error
     - THR_FLOOR, RW, [7:0], reset 0; refused with pslverr while
       COMMIT_BUSY, like the other settings
     - as revision B without the merge rule
   * - threshold
     - noise threshold
     - the larger of the noise threshold and THR_FLOOR x 4,096
     - as revision B without the merge rule
   * - merge distance
     - one chip (32 units of 1/32 chip)
     - one chip (32 units), as revision A
     - three-quarters of a chip (24 units)
   * - equal energy in a merge
     - the candidate is kept
     - the candidate is kept, as revision A
     - the path that sorts first (smaller delay) is kept
   * - ports
     - as listed under Pin positions
     - the same ports
     - the same ports
   * - scan chains
     - 8 x 780 or 781 flops on clk_core, 332 on pclk
     - the floor's 32 new flops join the existing chains: 782 flops in
       chains 0 to 4, 6 and 7, 783 in chain 5 and 348 on pclk (R30, chain
       record of the floor stage), so a full load takes 783 shift cycles
     - the same chains as revision B without the merge rule; the merge
       rule adds no flop
   * - sign-off configuration
     - ``signoff/srch.toml``
     - ``signoff/srch_revb_floor.toml``
     - ``signoff/srch_revb.toml``
   * - routed layout
     - ``build/final``
     - ``build/revb_floor/final`` (the floor stage, ``build/eco_floor``)
     - ``build/revb/final`` (the merge stage, ``build/eco_merge``)
   * - views
     - ``build/views/A``
     - ``build/views/B-floor``
     - ``build/views/B``

At the register port the two revisions B differ in nothing: firmware can
tell revision A from both by writing THR_FLOOR and reading it back (0 on
revision A), and must then write it back to 0. Only the reports tell the
two revisions B apart: windows that hold two candidates 25 to 32 units
apart, or of equal energy within 32 units, report differently (Searcher
interface, Revision B).

Stepping B with spare cells
---------------------------

From release 1.2 stepping B can take its base masks before the field
trial decides the merge rule. Revision B base is the floor stage with a
pool of spare cells, and has the function of revision B without the merge
rule. Revision B metal is B base with the merge rule made by rewiring
spares, and has the function of revision B. The two differ only in metal
and via masks.

Which revision the chip takes when:

- Stepping B's base masks (every layer below the first one that B metal
  changes) come from B base, whatever the state of the approval.
- If the merge rule is refused or has not come, stepping B ships B base
  on all layers. B base passes sign-off as a product of its own.
- Once the merge rule is approved, the masks that B metal changes are
  made again from B metal, and the others are kept.
- Revision B without the merge rule and revision B of release 1.1 stay
  buildable for a stepping B that is made without the pool. They cannot
  share base masks with B base, whose base layers hold the pool.
- Each revision has its own views (``build/views/B-spare`` and
  ``build/views/B-metal``). The chip times and verifies with the views of
  the mask set that it builds, and its DRC and LVS run again on the
  merged GDS when the metal masks change.
- No register tells B base from B metal. Only the reports do, as between
  revision B without the merge rule and revision B.

The masks that change between B base and B metal (``make spare-metal``,
``build/spare_metal/masks.txt``, run R30):

.. list-table::
   :header-rows: 1

   * - layers
     - between B base and B metal
   * - Activ, GatPoly, Cont and every other layer of the cells and fill
     - unchanged (no cell is added, removed, resized or moved)
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed (nine masks)
   * - TopVia1, TopMetal1
     - unchanged (the grid's straps)

The router lays every net whose pins change anew as a whole, so a long
old net that gains a load of the patch changes every layer it runs on.
That, and not the patch's own wiring, sets the count of nine.

The pool's place, by region and type, and the spares that the merge rule
uses:

.. include:: spare_pool.rst

What the pool left after the merge rule can and cannot carry (the pool of
R30: the targeted part of 333 cells and three general clusters, 357
spares and 92 ties, 449 of a budget of 457):

- A fix of a few gates in the peak search, the energy unit or the control
  unit, from the cluster beside it (inv, NAND2, NOR2, AOI21, OAI21, MUX2,
  a buffer and a delay cell).
- Not a fix beside the path list: the merge rule takes every logic spare
  of the targeted part, and only its eight antenna diodes are left. The
  nearest clusters are those of the peak search and the energy unit.
- Not a fix in the APB registers, the capture unit, the profile, report,
  reader or code generator units beyond what one of the three clusters
  can reach. The west corridor, which holds the capture unit, is more than
  1.5 mm from the nearest cluster.
- Not a fix in the lanes or lane groups. The lane bands hold no cluster.
- Not a new register. The pool holds no flip-flop, and the leaf clock
  nets near the list and the registers are at 8 loads. Such a change
  needs new base masks.
- Not a drive above the pool's (buf_2 in the clusters), a new port or a
  change of the clock tree.

Compact derivative
------------------

From release 1.3 a cost-down chip can take the compact derivative, which
has stepping B's function in a slot of 2,200 x 1,400 um beside the same
neighbours. Compact base has the function of revision B without the merge
rule and carries a spare pool; compact metal is compact base with the
merge rule made by rewiring spares, and has the function of revision B.
The two differ only in metal and via masks, and the chip chooses between
them as between B base and B metal (Stepping B with spare cells, above).
Their figures against B base and B metal are in the table below the pool.

Outline, pins and keep-outs:

- The die is 2,199.84 x 1,398.60 um (3,076,696 um2) with its long edge
  east-west, and the core (2,179.68 x 1,375.92 um) lies 10.08 um inside
  the west and east edges and 11.34 um inside the south and north edges.
- Pins keep revision A's edges, order, layers, sizes and pitches, and
  none is on the north edge. The sample pins run from 663.60 to
  735.00 um up the west edge, the report pins from 908.04 to 1,181.04 um
  up the east edge, and the south pins from 1,390.56 um (clk_core at
  1,395.36 um) to 1,913.76 um along the south edge, all from the die's
  south-west corner. The floorplan check holds the order to revision A's.
- The keep-outs are those of revision A: the LEF abstract obstructs
  Metal1 to Metal5 and TopMetal1 over the whole outline, TopMetal2 is
  free, and the abstracts of compact base and compact metal are the same.

Grid and feed points:

- The supply pins are TopMetal1 straps, 4 um wide and vertical, VSS at
  x = 32.42 + 70k um and VDD at x = 67.42 + 70k um from the die's west
  edge (31 of each), so the chip sees one strap of each net every 70 um
  in place of revision A's 100 um.
- The chip's TopMetal2 straps are assumed as for revision A (Power,
  above). Seven of each net cross the compact die, and
  ``signoff/srch_compact_power.toml``, written by
  ``flow/power_sources.py`` from the derivative's DEF, holds the 217 feed
  points of each net.
- The block holds its static drop to 2.2% by a goal of both compact
  configurations, so the chip keeps 0.8% of the 3% for its own drop down
  to the TopMetal2 straps. The measured drop is in the table below.

The masks that change between compact base and compact metal (``make
compact-layouts``, ``build/compact/spare_metal/masks.txt``):

.. list-table::
   :header-rows: 1

   * - layers
     - between compact base and compact metal
   * - Activ, GatPoly, Cont and every other layer of the cells and fill
     - unchanged (no cell is added, removed, resized or moved)
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed (nine masks)
   * - TopVia1, TopMetal1
     - unchanged (the grid's straps)

The compact pool by region and type, and the spares that the merge rule
uses:

.. include:: spare_pool_compact.rst

The compact pool is the merge rule's targeted part (302 cells with its
repair buffers and diodes) and seven general clusters of eight common
gates, one in each region but the path list's, 454 cells with the ties
against a budget of 460 (R31). The general clusters hold no flip-flop,
so a later fix in the compact derivative that needs a register needs new
base masks.

.. include:: compact_compare.rst

Stepping C
----------

Stepping C is an all-layer stepping with revision B's function, the
threshold floor and the merge rule, synthesized whole and laid out anew
on revision A's floorplan. It runs clk_core at 122.88 MHz and takes
stepping B's slot, straps and routing unchanged. Its figures below are
from the build and sign-off of its delivered layout in R30 (SIGNOFF
PASS), and its views come from ``make views-C`` into ``build/views/C``.

What the chip sees change:

- clk_core runs at 122.88 MHz (8.138 ns, 32 x chip rate). pclk, the
  shift clocks, the port delays in ns and the 80 ns reset minimum are
  unchanged. The crossing bounds and the bound on both reset ports are
  8.138 ns. A sample arrives every 16 clk_core cycles.
- Registers and reports are revision B's (Searcher interface, Revision
  B). Firmware tells stepping C from revision A by THR_FLOOR as for
  revision B, and no register tells it from revision B.
- The LEF abstract has revision A's size, pins, shapes and obstructions,
  so the floorplan, straps and routing to the block stay. The antenna
  figures differ on 112 pins, so the chip runs its antenna check again
  with stepping C's abstract.
- The feed points written from stepping C's DEF equal revision A's (214
  VDD, 208 VSS), so the chip's TopMetal2 straps and TopVia2 stay where
  they are.
- The static drop inside the block is 2.72% (32.6 mV on VSS) at
  39.1 mW, against revision A's 2.25% (27.0 mV on VSS) at 37.6 mW (R30,
  sign-off IR and power checks). This leaves the chip 0.28% of the 3%
  for its own drop down to the TopMetal2 straps, where revision A and the
  revisions B leave 0.75%.
- The timing models differ from revision B's in 662 of the 962 tables at
  the slow corner by more than 10 ps, because every path was laid out
  anew. The generated list follows this section. The chip must time
  stepping C with its own views.
- Scan keeps nine chains, 783 flops in chain 0, 782 in chains 1 to 7 and
  348 on pclk in chain 8 (chain record of the routed layout, and the
  scan shift run of its checks, R30), so a full load takes 783 shift
  cycles.

The largest changes of the slow model against revision B (R30's views,
``make compare-views-C``):

.. list-table::
   :header-rows: 1

   * - arc
     - revision B
     - stepping C
   * - clk_core minimum period
     - 8.526 ns
     - 7.418 ns
   * - pclk minimum period
     - 5.757 ns
     - 4.795 ns
   * - clk_core clock tree paths
     - 1.520 to 1.850 ns
     - 52 to 155 ps later
   * - smp_data, smp_valid, smp_slot setup and hold
     -
     - up to 0.73 ns apart from revision B's
   * - APB inputs setup and hold
     -
     - up to 0.53 ns apart
   * - rpt_data clock to output
     -
     - up to 0.37 ns later
   * - rpt_valid clock to output
     -
     - up to 0.12 ns earlier

clk_core figures of stepping C (R30, clock figures script on the layout
with the pool, over 6,263 flops and 13 SRAM clock pins, each corner with
its own extraction; insertion latest / earliest and skew, in ns), against
revision B's (R30):

.. list-table::
   :header-rows: 1

   * - corner
     - stepping C
     - revision B
   * - slow
     - 2.083 / 1.705, skew 0.379
     - 1.977 / 1.663, skew 0.315
   * - typical
     - 1.300 / 1.052, skew 0.248
     - 1.225 / 1.039, skew 0.186
   * - fast
     - 0.864 / 0.681, skew 0.183
     - 0.798 / 0.685, skew 0.113

Stepping C's latest insertion is 0.11 ns longer at the slow corner, so the
chip balances clk_core again with the rake and descrambler blocks. The
sign-off command's own clocks check gives 1.892 ns of mean latency and
0.204 ns of skew at the slow corner (R30).

Spare pool and metal-only changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Stepping C carries a general pool of 316 cells and 88 tie cells placed
after routing (Searcher specification, Stepping C): 22 clusters of common
gates, repair buffers, a delay cell, an antenna diode and two scan flops
each, with eight more diodes along the path list. The generated table by
unit and type follows. A metal-only change
rewires spares and keeps every base layer, and the chip's DRC and LVS run
again on the merged GDS when the metal masks change.

A spare flop has CLK, RESET_B, D, SCD and SCE on its cluster's tie. A
metal-only change brings one into use as follows:

- Cut its inputs from the tie, and clear dont_touch on it.
- Join CLK to a clk_core leaf buffer with a spare load within reach. The
  1,188 nets that drive clock pins of flops or SRAMs in the routed
  layout (R30, counted in its DEF, the pool's tie nets left out) each
  drive six pins or fewer, and can take two more below the fanout limit
  of 8.
- Join RESET_B to the core reset net, the released output of
  rst_core_n's synchronizer.
- Put it on a scan chain by splicing SCD and SCE between two neighbours
  of one clk_core chain, SCD from the first neighbour's Q and SCE from
  scan_en, and the second neighbour's SCD from the new flop's Q. The
  chain record is updated, so the floorplan check and the scan shift run
  take the new length.
- Route only the changed nets, and fix an antenna by a pooled diode.

The pool cannot carry:

- a change that needs more flops than the 44 spares, or more than the two
  of one cluster in one place
- a new SRAM port or a new clock gate
- a change in logic beyond the cells near a cluster, or one repeated in
  every lane (48 copies) or lane group (6 copies)
- a drive above buf_4

.. include:: spare_pool_revc.rst

Stepping C carries the merge rule in its base netlist. If the merge rule
is refused, the chip takes either a new all-layer stepping built from the
floor-only RTL or stepping B base's masks (Stepping B with spare cells).
No metal-only removal of the merge rule is planned.

Stepping B at 122.88 MHz
^^^^^^^^^^^^^^^^^^^^^^^^

Stepping B parts are rated at 115.2 MHz and do not run at 122.88 MHz.
Revision B and B metal as delivered, the parts with the merge rule, miss
setup at 8.138 ns (below). Revision B without the merge rule and B base
were not timed at 8.138 ns, and no stepping B part is signed off at that
clock. The parts laid out and signed off for 122.88 MHz are stepping C
and stepping C metal.

Revision B's and B metal's routed layouts were timed at 8.138 ns with
stepping C's limits and SDC by the sign-off command's timing checks alone
(``make revb-at-8138``, R30). This is a record of what those parts do at
the faster grade, not a sign-off of stepping B at that clock. Both end
SIGNOFF FAIL on the slack check.

.. list-table::
   :header-rows: 1

   * - figure at 8.138 ns
     - revision B
     - B metal
   * - func setup, slow corner, with OCV
     - -0.113 ns, 26 of 13,831 endpoints miss
     - -0.175 ns, 42 of 13,831 endpoints miss
   * - func setup, typical / fast corner
     - +2.447 / +2.962 ns
     - +2.447 / +2.962 ns
   * - worst hold or removal, every mode and corner
     - +0.089 ns
     - +0.089 ns
   * - list loop, the flow's own report
     - -0.388 ns
     - not run

The worst setup path of both is the list loop: from u_peak.cand_delay[2]
(clock arrival 1.93 ns) through the delay compares, the merge rule's
near-above term and the clear of the last entry's reject, into
u_pathlist.energy_q[7][15] in revision B and u_pathlist.energy_q[6][29]
in B metal, where the merge rule is built from pooled spares. Each miss
is the part's slack at 8.68 ns less the 0.542 ns of the shorter period,
from +0.429 ns in revision B and +0.367 ns in B metal (R30). Stepping C,
laid out for the clock, has +0.729 ns at the same corner (R30), with the
profile SRAM read as its worst path, and its list loop has +0.846 ns in
the flow's own report (R30).

Stepping C's views compared
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: views_compare_revc.rst

Stepping C metal
----------------

Stepping C metal is stepping C with one metal-only change: bit 54 of the
path report becomes OVERFLOW (Searcher interface, Path report). The rake
finger manager can read from it that a window held more separate rays
above threshold than the list's 16 entries and that the weakest were
lost, and can then widen its own search or take the window's paths as
incomplete. Every earlier part, stepping C included, reports 0 in bit 54.
No register tells stepping C metal from stepping C, so software that must
tell a 0 of stepping C metal from the 0 of an earlier part learns the part
from the chip, not from this block.

What the chip sees change:

- Five masks change: Metal1, Via1, Metal2, Via2 and Metal3 (R31).
  Every front-end mask, Cont, and Via3 to TopMetal2 with Metal4 and the
  other vias are stepping C's. No cell is placed, moved or resized: every
  instance keeps stepping C's master and place. The sign-off counts cells
  by name and reports 1 added and 1 removed, which is the one spare flop
  renamed to its register (spare_pathlist_13 to u_pathlist.overflow_q);
  the own unchanged-cells check reports 1 renamed and 0 added, removed,
  resized or moved. The chip runs its DRC and LVS again on the merged
  GDS, and finds the flop under its new name.
- rpt_data[54] becomes a registered output of clk_core under the report's
  3.9 ns output delay, where it was a constant 0. The timing models gain
  its arc, and the chip times it with the rest of the report.
- The slow model's clk_core minimum period stays at stepping C's
  7.418 ns (R31), below 8.138 ns, and no table of the slow model differs
  from stepping C's by more than 10 ps. The generated comparison follows
  this section.
- The LEF abstract has stepping C's size, pins and obstructions, so the
  floorplan, straps and routing to the block stay.
- Registers, clocks, resets, the SDC and every other port are stepping
  C's.

Scan grows by one flop. The used flop joins clk_core chain 7 between
u_pathlist.energy_q[14][29] and u_pathlist.energy_q[13][16], so chains 0
and 7 now hold 783 flops, chains 1 to 6 hold 782 and chain 8 keeps 348 on
pclk. A full load still takes 783 shift cycles. The test patterns change,
and every pattern that loads chain 7 is generated again from stepping C
metal's netlist and chain record (``build/revc_metal/final/srch.v`` and
``scan_chains.txt``).

Of the pool, the path list's clusters gave one scan flop
(spare_pathlist_13), one nand2_1 (spare_pathlist_2), two nor2_1
(spare_pathlist_3 and spare_pathlist_31), one a21oi_1
(spare_pathlist_32) and one buf_4 (spare_pathlist_23). 43 spare flops
are left, two of them in the report's cluster and five in the path list's
three clusters, and every other spare keeps its tie. The clusters beside
the path list now hold one nor2_1 of the three they had, so a later change
there has few NOR gates to use.

Stepping C metal's views compared
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: views_compare_revc_metal.rst

Pin positions
-------------

.. include:: pins.rst
