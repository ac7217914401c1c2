R06: routed on the frozen outline, and the whole sign-off run
=============================================================

``make gds`` took the placed design of the frozen outline (commit
84ef608) through the clock tree,
repair, routing, fill and the GDS merge on eight threads, in about one
minute from the placed database. ``signoff run signoff/srch.toml`` then
ran every check on that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - core, die
     - 2,576.64 x 1,610.28 um, 2,596.80 x 1,632.96 um
   * - cells, cell area without fill
     - 45,208, 788,504 um2
   * - setup slack, func, slow / typ / fast (flow report)
     - +1.186 / +3.184 / +3.632 ns
   * - hold slack, func, slow / typ / fast (flow report)
     - +0.227 / +0.146 / +0.090 ns
   * - clk_core insertion, slow / typ / fast (``make clock-figures``)
     - 1.892 / 1.205 / 0.819 ns (limit 3.0)
   * - clk_core skew, slow / typ / fast
     - 0.315 / 0.185 / 0.125 ns (limit 0.6)
   * - global-route overflow, router markers, antennas
     - 0, 0, 0

The clock figures count 6,247 clk_core flops and 13 SRAM clock pins and
leave out the clock-gate pins. They read one extracted SPEF for all three
corners, so RC does not change with the corner there; the sign-off clocks
check, with its own extraction per corner, passed 16 of 16.

Before this run, the grid's via stacks from the rails to every Metal5
strap had been as wide as the strap, which left no vertical Metal2 to
Metal4 track along each strap: global routing overflowed by 17,810 on the
frozen outline (Metal2 8,117, Metal4 9,665). With the stacks limited to
ten cuts the overflow was 0. The first routed trial (R05) had shown 396
NW.b1 markers in the 1.44 um gap between the centre SRAM rows; one empty
row between them (5.22 um) was put in before this run.

The whole sign-off run (``signoff run signoff/srch.toml -j 8 --record``,
32 minutes, DRC alone 32) ended OPEN, with every check passed but the
window goal of the pending list:

.. code-block:: text

   PASS  structure    7 of 7     PASS  slack        42 of 42
   PASS  bench       16 of 16    PASS  clocks       16 of 16
   PASS  crossings    9 of 9     PASS  electrical   19 of 19
   PASS  equiv        6 of 6     PASS  routing       6 of 6
   PASS  rtl          7 of 7     PASS  power         4 of 4
   PASS  gatesim     24 of 24    PASS  ir            2 of 2
   PASS  mutants      2 of 2     PASS  drc           3 of 3
   PASS  coverage     3 of 3     PASS  lvs          11 of 11
   OPEN  goals        1 of 2     bench_window_cycles: 1.1527e+05 (at most 87552)
   figures: setup_slack_ns=1.2082 hold_slack_ns=0.066371 power_mw=38.008
            ir_drop_pct=2.165 clock_latency_ns=1.790 clock_skew_ns=0.130
            utilisation_pct=45.68 logic_cells=34951 synth_cells=36571
   SIGNOFF OPEN srch (not signed off): 28 passed; open: goals

The run before it had failed only structure (the register map's constant
and unread ports, now listed with their reasons) and record (no
runs/signoff.csv yet, now written by this run). The worst hold is in
shift mode at the fast corner (+0.066 ns); in func mode it is +0.083 ns.
The static IR drop is 2.17% (26.0 mV) at 38.0 mW on the workload, fed at
the 214 VDD and 208 VSS points where the chip's TopMetal2 straps cross.
The layout was built with ``make THREADS=8``.
