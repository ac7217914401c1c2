R13: both revisions from a clean checkout, SIGNOFF PASS
=======================================================

A fresh clone of commit c4bf7fe, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It rebuilt revision A to GDS, ran
its whole sign-off and own scripts, built its views, then took both ECOs
on its routed database (``make revb``), ran the ECO checks of each stage,
the equivalence of revision B's routed netlist to its RTL, revision B's
whole sign-off, its four-state reset run and its views. All 13 steps
passed, in 74 min 41 s.

.. code-block:: text

   signoff: 13 passed, 0 failed

Revision A (``signoff/srch.toml``), last lines:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B (``signoff/srch_revb.toml``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  crossings    9 of 9 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  placement    3 of 3 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  frozen       5 of 5 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   19 of 19 items passed, 199 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  corners      12 of 12 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  constrained  19 of 19 items passed, 291 s
   PASS  exceptions   3 of 3 items passed, 291 s
   PASS  sdc          23 of 23 items passed, 294 s
   PASS  macros       11 of 11 items passed, 335 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  rtl          7 of 7 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  lvs          11 of 11 items passed, 552 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch_revb: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, func, slow / typ / fast (ns)
     - +1.208 / +3.248 / +3.700
     - +0.587 / +3.247 / +3.699
   * - hold, func, slow / typ / fast (ns)
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
   * - shift, setup slow / hold fast (ns)
     - +6.464 / +0.066
     - +6.445 / +0.067
   * - clk_core insertion, own figures slow / typ / fast (ns)
     - 1.941 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
   * - clk_core skew, own figures slow / typ / fast (ns)
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
   * - sign-off clock latency / skew, slow (ns)
     - 1.790 / 0.130
     - 1.791 / 0.130
   * - static IR drop
     - 2.17% (26.0 mV) at 38.0 mW
     - 2.17% (26.0 mV) at 38.2 mW
   * - cells placed, cell area, utilization
     - 45,208, 788,504 um2, 45.68%
     - 45,616, 794,433 um2, 45.82%
   * - cells added / removed / moved against revision A (frozen check)
     - -
     - 446 / 38 / 0
   * - DRC, LVS
     - clean
     - clean
   * - mutants, all / control; coverage lines / branches
     - 86.7% / 80.0%; 100% / 99.1%
     - 86.7% / 85.0%; 100% / 99.1%
   * - views (``make views``): checks
     - 14 of 14
     - 14 of 14

Per ECO (``make eco-checks-floor``, ``eco-checks-merge``): the floor adds
170 cells against a budget of 452 and the merge rule 276 against 453 (38
removed), none moved; macros, pins, grid and clock tree are unchanged, the
floorplan check and the shift test pass on each stage, and the clock
figures pass at every corner. The merge rule is the one change that costs
timing: the list loop's slack falls from +1.208 to +0.587 ns.

The release run, ``signoff run signoff/srch.toml --release`` on the same
build, ended ``SIGNOFF PASS srch: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` in 12 min 24 s. Commit c4bf7fe is release 1.0.

Not measured: timing of revision B without the merge
rule as a hand-off of its own (its layout is the floor stage, which passes
the stage checks at +1.182 ns, but it had no whole sign-off run).
