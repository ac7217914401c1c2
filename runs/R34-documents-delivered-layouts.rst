R34: the documents' figures from the delivered layouts, report steps run again, and the density rules on revision A
===================================================================================================================

The integration notes, the specification and the configurations and
results still gave clock, power, IR-drop, timing-model, scan, pool and
density figures of the layouts before the reset crossing was mended
(R06 to R23). This run takes every such figure from the delivered
layouts: the nine whose final DEF and netlist ``runs/release-1.6.sha256``
holds, laid out in R30 and R31. No layout stage, test or bench was run,
and no configuration was signed off again. The working build's 18 final files
pass ``sha256sum -c runs/release-1.6.sha256``, so the reports that it
holds are those of the runs that built the delivered layouts.

Read from R30's and R31's reports
---------------------------------

- Sign-off figures of each configuration (``build/signoff/NAME/report.json``,
  the runs of R30 and R31): cell counts, slack per mode and corner, power,
  IR drop per rail with its node, utilization and cell area, the frozen
  check's cell counts, the clocks check's mean latency and skew, the RTL
  match's compare points, mutants and coverage.
- The clock figures script's logs (``build/clock_figures``,
  ``build/eco_floor``, ``build/eco_merge``, ``build/spare_base``,
  ``build/spare_metal``, ``build/revc/spare_base``,
  ``build/compact/spare_base``, ``build/compact/spare_metal``).
- The chain records and scan shift logs, the ECO stages' reports
  (``build/eco/floor/report.txt``, ``build/eco/merge/report.txt``,
  ``build/eco_floor/eco_report.txt``, ``build/eco_merge/eco_report.txt``,
  their timing summaries), the spare stages' plans and reports, the
  mask counts, the compact region report, and stepping C's placement,
  routing and synthesis reports.

Report steps run again
----------------------

On the working build, at commit a1404ab, each a make target of the
project whose inputs are R30's and R31's outputs:

.. code-block:: text

   make spare-table-doc RUN=R30            doc/spare_pool.rst (B base and B metal)
   make revc-spare-table-doc RUN=R30       doc/spare_pool_revc.rst
   make compare-views-doc                  doc/views_compare.rst, R30's views of the five revisions
   make compare-views-C-doc                doc/views_compare_revc.rst, R30's views of B, A and C
   make compare-views-compact-doc          doc/views_compare_compact.rst, R31's compact views
   make revc-table-doc RUN=R30             doc/revc_compare.rst (compact-regions on both layouts first)
   make revb-picture                       build/revb/picture, copied to doc/images/srch_revb_routed.png

The other pictures in ``doc/images`` are copies of R30's and R31's
picture outputs (``build/spare_picture``, ``build/compact/picture``,
``build/compact/spare_picture``, ``build/revc/picture``,
``build/revc/spare_picture``). ``make compact-spare-table-doc RUN=R31``
wrote the same table as the committed one but for its run label, and the
committed copy was kept. The pin table written again
from revision A's routed DEF equals ``doc/pins.rst``.

What changed against the copies before:

- The five revisions' slow models differ in 97 of 962 tables (R19's
  views: 92). clk_core's minimum period is 7.711 ns in revision A,
  7.710 ns without the merge rule, 8.526 ns in revision B, 7.731 ns in
  B base and 8.591 ns in B metal; pclk's is 5.703 ns in revision A and
  5.757 ns in the four revisions B.
- Stepping C against revision B: 662 of 962 tables differ (R23: 626),
  stepping C's clk_core minimum period is 7.418 ns, and the abstract's
  antenna figures differ on 112 pins (R23: 111).
- B base's pool holds the targeted part of 333 cells and three general
  clusters (peak search, energy unit, control unit), 357 spares and 92
  ties, 449 of a budget of 457; R19's held 284 and nine clusters.
- The compact views compare (R31's views, where the copy was R22's):
  compact base against compact metal, clk_core's minimum period 7.533
  against 8.448 ns.

List loop at 8.68 ns
--------------------

The specification's timing budget gave the list loop's slack of the
layouts of R13. The project's path-class script, ``flow/path_classes.tcl``,
was run by hand in the layout tool (as ``RUN_LAYOUT`` of
``tools/tools.mk`` runs it, at four threads) on revision A's and revision
B's routed layouts, each with its own extraction and revision A's func
SDC:

.. code-block:: text

   revision A: SRCH_IN=build/final/srch.odb      SRCH_SPEF_DIR=build/clock_figures SRCH_SDC=constraints/srch_func.sdc
   revision B: SRCH_IN=build/revb/final/srch.odb SRCH_SPEF_DIR=build/eco_merge     SRCH_SDC=constraints/srch_func.sdc

.. list-table::
   :header-rows: 1

   * - class, slow corner with OCV
     - revision A
     - revision B
   * - path-list loop
     - +0.969 ns (u_peak.cand_delay[0] to u_pathlist.energy_q[9][27])
     - +0.154 ns (u_peak.cand_delay[2] to u_pathlist.energy_q[6][26])
   * - SRAM read
     - +1.264 ns
     - +1.264 ns
   * - reset recovery
     - +2.282 ns
     - +1.467 ns

Revision B's loop at 8.68 ns is its -0.388 ns at 8.138 ns (R30) plus
the 0.542 ns of the longer period. The sign-off's slack check, which
times with its own tools, gives revision B +0.429 ns on the same path
(R30).

Clock leaves of stepping C
--------------------------

The specification gave the fanout of stepping C's clock leaves from
R23's netlist. Counted again in R30's routed DEF
(``build/revc/routed/srch.def``), over every net that drives a CLK pin of
a flop or the A_CLK pin of an SRAM, the pool's tie nets left out, with a
net's pins less its driver as its loads: 1,188 nets, 15 with 1 load, 13
with 2, 17 with 3, 45 with 4, 206 with 5 and 892 with 6, none with 7 or
8. The count was a Python reading of the DEF's NETS section on the
working build, not a script of the project.

Density rules on revision A
---------------------------

R15 had run the kit's density rules on revision A's layout before the
mend. The same configuration ran on the delivered GDS, whose DEF's
SHA-256 in the report's input list is that of ``runs/release-1.6.sha256``:

.. code-block:: text

   signoff run signoff/srch_density.toml --only drc -j 8 --out build/signoff/density

The drc check took 3,705 s (61 min 45 s), with the report steps above
running beside it in its first minutes. The last lines:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 3705 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1298.40, 816.48) in srch
           fail rule/M1Fil.h: 9 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 400.00) in srch, (400.00, 400.00) in srch, (2000.00, 400.00) in srch and 6 more
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   SIGNOFF FAIL srch_density (not signed off): 0 passed; failed: drc; not run: lock, design, bench, ...

The same 13 rules fail as in R15, with 113 markers (AFil.g, M1.j to
M5.j, M1Fil.h with 9 windows, M2Fil.h to M5Fil.h with 24 each, TM1.c and
TM2.c). The three items that passed are the GDS against the database
and the deck's run; no other rule of the kit gave a marker. From the
deck's log (``drc/density.log``):

.. code-block:: text

   Activ      Density % = 31.51%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 25.83%  [Min = 15.00%]
   Metal1     Density % = 23.75%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 13.14%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 14.82%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 14.94%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  8.11%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.01%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The deck's markers give the figure of each failing window. The windows of
the rules that passed were computed from ``build/final/srch.gds`` (the
run's input) with KLayout's Python, over the deck's grid as its log
states it (the bounding box as origin, 800 x 800 um at a step of 400 um,
with backup windows along the north and east edges), each window clipped
to the chip area: 24 windows. The computation gives the deck's nine
global densities to two decimals, and the deck's figures of all 105
failing windows to within 0.005 points. Its results:

.. list-table::
   :header-rows: 1

   * - layer
     - lowest window
     - highest window
   * - Activ
     - 28.81%, at (1,796.80, 0.00)
     - 34.20%, at (1,600.00, 800.00)
   * - Metal1
     - 13.14%, at (1,796.80, 0.00)
     - 29.39%, at (400.00, 800.00)
   * - Metal2, Metal3, Metal4
     - 1.26%, 1.39%, 0.91%, at (1,796.80, 0.00)
     - 20.33%, 23.48%, 24.07%, at (400.00, 400.00)
   * - Metal5
     - 4.58%, at (1,796.80, 0.00)
     - 11.08%, at (400.00, 400.00)

(window lower-left corners, um). A second computation shrank each metal
layer's merged shapes by 17.5 um on every side and found no shape left on
Metal1 to TopMetal2, so no plate of 35 x 35 um exists for the Slt.i rules
to judge; on a probe GDS with a 40 x 40 um and a 30 x 30 um plate it found
the one. Both computations are short KLayout scripts run by hand on the
working build, not scripts of the project.

Documents changed
-----------------

- Integration notes: metal density (this run), clk_core figures of the
  three revisions and the clocks check (R30), scan chains, the five
  revisions' views (R30's views), B base's masks and what its pool can
  carry, and Stepping C: drop, tables, largest changes, clock figures,
  antenna pins, chains and clock leaves (R30).
- Specification: revision A's cell counts and utilization, clock tree,
  list loop (this run), floor and merge-rule slacks and ECO sizes, chain
  lengths and detours, B base's pool, compact measured figures (R31), and
  stepping C's synthesis counts, power and IR, clock tree, pool and output
  budget (R30).
- Configurations and results: the results table of the seven
  configurations in the two outlines and stepping C's figures table from
  R30 and R31, the pictures, the RTL match's compare points.
- README: open items with R30 figures and this run's density result.

The design review keeps its figures as the record of that review.

Not run
-------

- The density rules on the revisions B, the compact derivative, stepping
  C and stepping C metal.
- ``make path-classes-revc`` and the other own scripts were not run
  again; their R30 and R31 reports were read.
- No layout, sign-off of a configuration, bench or CI run is part of this
  run.
