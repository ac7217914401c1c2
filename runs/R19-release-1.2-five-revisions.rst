R19: five revisions from a clean checkout, SIGNOFF PASS, release 1.2
====================================================================

A fresh clone of commit 43f3efc, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It built revision A to GDS, took the
threshold-floor ECO and then the merge-rule ECO on its routed database,
added the spare pool to the floor stage and took the merge rule on it by
metal (``make layouts``), ran the five sign-offs three at a time
(``SIGNOFF_PARALLEL=3``, ``SIGNOFF_JOBS=5``), and then every own script of
each revision. All 30 steps passed, in 1 h 40 min 37 s (6,037 s).

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 30 passed, 0 failed
   exit 0 after 6037 s

The five layouts are byte for byte those of the working checkout (R16,
R17) and of R18. ``revb-unchanged`` found revision B's and the floor
stage's final DEF and netlist equal to release 1.0's. The lock check is
not applicable in the clone, which has no locked limits beside it; in the
working checkout the runs of R16 and R17 passed it.

Figures
-------

Written by ``flow/signoff_summary.py --build build`` in the clone, from
the five ``report.json`` files and the own clock-figure logs. The frozen
figures count against each configuration's own start: revision A for both
revisions B of release 1.1, the floor stage for B base, and B base for B
metal. The sign-off count of cells added to B base (441) leaves out the
eight antenna diodes of the pool (449 cells by ``eco_count.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B without the merge rule
     - revision B
     - B base
     - B metal
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup, func, slow / typ / fast (ns)
     - +1.208 / +3.248 / +3.700
     - +1.208 / +3.248 / +3.700
     - +0.587 / +3.247 / +3.699
     - +1.208 / +3.248 / +3.700
     - +0.589 / +3.247 / +3.699
   * - hold, func, slow / typ / fast (ns)
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
   * - setup, shift, slow / typ / fast (ns)
     - +6.464 / +7.329 / +7.819
     - +6.445 / +7.320 / +7.814
     - +6.445 / +7.320 / +7.814
     - +6.445 / +7.320 / +7.814
     - +6.445 / +7.320 / +7.814
   * - hold, shift, slow / typ / fast (ns)
     - +0.251 / +0.130 / +0.066
     - +0.251 / +0.131 / +0.067
     - +0.251 / +0.131 / +0.067
     - +0.251 / +0.131 / +0.067
     - +0.251 / +0.131 / +0.067
   * - clk_core insertion, own figures, slow / typ / fast (ns)
     - 1.941 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
   * - clk_core skew, own figures, slow / typ / fast (ns)
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
   * - clk_core flops in the own figures (and 13 SRAM clock pins)
     - 6,247
     - 6,263
     - 6,263
     - 6,263
     - 6,263
   * - sign-off clock latency / skew, slow (ns)
     - 1.790 / 0.130
     - 1.791 / 0.130
     - 1.791 / 0.130
     - 1.791 / 0.130
     - 1.791 / 0.130
   * - static IR drop, worst rail
     - 2.17% (26.0 mV) at 38.0 mW
     - 2.17% (26.0 mV) at 38.2 mW
     - 2.17% (26.0 mV) at 38.2 mW
     - 2.17% (26.0 mV) at 38.2 mW
     - 2.17% (26.0 mV) at 38.2 mW
   * - cells placed, cell area, utilization
     - 45,208, 788,504 um2, 45.68%
     - 45,378, 791,944 um2, 45.76%
     - 45,616, 794,433 um2, 45.82%
     - 45,827, 796,266 um2, 45.87%
     - 45,827, 796,266 um2, 45.87%
   * - cells added / removed / moved against the start of the [frozen] table
     - -
     - 170 / 0 / 0
     - 446 / 38 / 0
     - 441 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted against that start (frozen check)
     - -
     - 341
     - 986
     - 224
     - 654
   * - DRC (density not checked), LVS
     - clean, LVS pass
     - clean, LVS pass
     - clean, LVS pass
     - clean, LVS pass
     - clean, LVS pass
   * - mutants all / control; coverage lines / branches
     - 86.7% / 80.0%; 100.0% / 99.1%
     - 90.0% / 85.0%; 100.0% / 99.1%
     - 86.7% / 85.0%; 100.0% / 99.1%
     - 90.0% / 85.0%; 100.0% / 99.1%
     - 86.7% / 85.0%; 100.0% / 99.1%

Own scripts
-----------

- eco-checks of each stage against its start, 5 of 5 each: cell count
  (449 of 453 for B base, 0 of 0 for B metal), frozen macros, pins, grid
  and clock tree (1,576 cells and 1,578 nets unchanged), floorplan and
  scan targets with the stage's chain record, shift through every chain,
  clock figures per corner and region on the stage's own extraction.
- Proofs of the five routed netlists against their RTL (``eq-routed``,
  ``eco-eq-floor``, ``eco-eq``, ``eco-eq-spare``, ``eco-eq-metal``):
  EQUIVALENT.
- Four-state reset runs of the five RTL builds, the nine planted floor
  faults, the site-map fault test (a planted Metal1 wire and Via1
  refused), the picture of B metal (276 used, 80 unused spares) and the
  pool table.
- Views of the five revisions, 14 of 14 checks each. The LEF abstracts are
  the same in all five, and 92 of the 962 slow timing tables differ by
  more than 10 ps between two revisions (Hand-off views of the five
  revisions compared). B base against revision B without the merge rule:
  none. B metal against revision B: the clock-to-output of rpt_data[62],
  30 to 33 ps.
- Masks changed from B base to B metal: Metal1 to Metal5 and Via1 to
  Via4. TopVia1, TopMetal1 and every base layer are unchanged
  (``build/spare_metal/masks.txt``, and the sign-off frozen check of B
  metal with base_layers, TopMetal1 and TopVia1).

Not checked here: the density rules (R15, revision A only), the release
runs of revision A, revision B without the merge rule and revision B (R14
on the same layouts), and the stricter antenna deck of the kit.
