R08: whole sign-off from a clean checkout, SIGNOFF PASS
=======================================================

A fresh clone of commit 9b3aacc, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It rebuilt synthesis, floorplan,
placement, clock tree, routing, fill and the GDS merge, ran the whole
sign-off command on the result, and then the own scripts: the clock
figures at each corner, the scan shift test on the final netlist, the
four-state reset run and the floorplan check on the routed DEF. The whole
run took 31 min 55 s, most of it the sign-off's DRC.

The layout is the one of R06, since neither the RTL nor the layout
scripts changed: the DEF that a clean checkout builds is the same byte
for byte. What changed since R06 is the limits (the window bound at 24
lanes, 116,736 cycles, and a goal on the die area), the clock-figure
extraction and the own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  crossings    9 of 9 items passed, 71 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  slack        42 of 42 items passed, 144 s
   PASS  corners      12 of 12 items passed, 144 s
   PASS  macros       11 of 11 items passed, 201 s
   PASS  constrained  19 of 19 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 202 s
   PASS  exceptions   3 of 3 items passed, 202 s
   PASS  sdc          23 of 23 items passed, 202 s
   PASS  power        4 of 4 items passed, 285 s
   PASS  rtl          7 of 7 items passed, 316 s
   PASS  routing      6 of 6 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 374 s
   PASS  ir           2 of 2 items passed, 469 s
   PASS  lvs          11 of 11 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   clock figures: PASS
   scan shift: PASS
   team       test=resets,seed=1           PASS      0.4 s
   PASS: 0 misses
   signoff: 5 passed, 0 failed

Timing from the sign-off report (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack
     - hold slack
   * - func, slow
     - +1.208
     - +0.251
   * - func, typ
     - +3.248
     - +0.154
   * - func, fast
     - +3.700
     - +0.083
   * - shift, slow
     - +6.464
     - +0.251
   * - shift, typ
     - +7.329
     - +0.130
   * - shift, fast
     - +7.819
     - +0.066

clk_core insertion delay and skew from ``make clock-figures``, every flop
and SRAM clock pin (6,247 and 13), each corner with its own extracted RC:

.. list-table::
   :header-rows: 1

   * - corner, RC
     - insertion (ns)
     - shortest (ns)
     - skew (ns)
     - clock-tree wire capacitance
   * - slow, max
     - 1.941
     - 1.636
     - 0.305
     - 22.49 pF
   * - typ, nominal
     - 1.205
     - 1.019
     - 0.185
     - 20.16 pF
   * - fast, min
     - 0.799
     - 0.665
     - 0.134
     - 17.77 pF

Insertion by region, smallest to largest (ns):

.. list-table::
   :header-rows: 1

   * - region
     - flops, SRAMs
     - slow
     - typ
     - fast
   * - west corridor
     - 3, 0
     - 1.828 to 1.879
     - 1.128 to 1.158
     - 0.738 to 0.762
   * - band L
     - 1,344, 6
     - 1.636 to 1.911
     - 1.020 to 1.185
     - 0.665 to 0.779
   * - band U
     - 1,580, 6
     - 1.642 to 1.941
     - 1.019 to 1.205
     - 0.668 to 0.799
   * - east region
     - 3,320, 1
     - 1.701 to 1.909
     - 1.050 to 1.186
     - 0.694 to 0.783
   * - north SRAM row edge
     - 164, 4
     - 1.642 to 1.907
     - 1.019 to 1.179
     - 0.668 to 0.779
   * - south SRAM row edge
     - 94, 3
     - 1.665 to 1.911
     - 1.033 to 1.185
     - 0.672 to 0.772
   * - centre rows
     - 225, 6
     - 1.636 to 1.928
     - 1.020 to 1.201
     - 0.665 to 0.793

The sign-off clocks check gives a latency of 1.790 ns and a skew of
0.130 ns at the slow corner. Our own figure is 0.15 ns later, because it
takes the latest pin of the tree and the kit's max/nom spread (+11.6% in
capacitance) on top of the calibrated rules.

The SRAM clock branches are in R07: every SRAM shares the gated branch of
its input registers; 391 hold cells (4,692 um2) sit on the SRAM inputs,
with a worst fast hold slack of +0.072 ns there. The clock tree was not
changed.

Against R06:

.. list-table::
   :header-rows: 1

   * - figure
     - R06 (84ef608)
     - R08 (9b3aacc, clean checkout)
   * - verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS, own scripts 5 of 5
   * - ten-symbol window
     - 115,271 against 87,552 (32-lane bound)
     - 115,271 against 116,736 (24 lanes)
   * - die area
     - no goal
     - 4,240,471 um2 (goal 4,240,000 to 4,241,000)
   * - setup / hold, worst
     - +1.208 / +0.066 ns
     - +1.208 / +0.066 ns
   * - own clock figures, slow / typ / fast
     - 1.892 / 1.205 / 0.819 ns, skew 0.315 / 0.185 / 0.125, one SPEF
     - 1.941 / 1.205 / 0.799 ns, skew 0.305 / 0.185 / 0.134, per corner
   * - IR drop
     - 2.17% at 38.0 mW
     - 2.17% (26.0 mV) at 38.0 mW
   * - cell area, utilization
     - 788,504 um2, 45.68%
     - 788,504 um2, 45.68%
   * - DRC, LVS
     - clean
     - clean
   * - mutants, all / control
     - 26 of 30, 16 of 20
     - 86.7%, 80.0%

Not changed by this run, and still open: the surviving mutants listed in
the testbench notes, and the west corridor's region figure, which rests on
three flops only.
