R14: three revisions from a clean checkout, SIGNOFF PASS, release 1.1
=====================================================================

A fresh clone of commit 82637db, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It built revision A to GDS, took the
threshold-floor ECO and then the merge-rule ECO on its routed database
(``make layouts``), ran the three sign-offs side by side
(``SIGNOFF_JOBS=5`` each), and then every own script of each revision.
All 20 steps passed, in 51 min 48 s (524 CPU minutes).

.. code-block:: text

   signoff: 20 passed, 0 failed

Last lines of each sign-off:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check compares the limits with locked ones only where it finds
them beside the checkout; in this clone it found none, so it is not
applicable there. In the working checkout the development run of
``srch_revb_floor`` passed it. DRC took 36 to 39 minutes of each
run, with the other two beside it.

Figures
-------

Written by ``flow/signoff_summary.py --build build`` in the clone, from
the three ``report.json`` files and the own clock-figure logs. An earlier
clean-checkout run at commit ad2e59e, before ``revb_floor_low`` was added
to the bench, gave the same table.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B without the merge rule
     - revision B
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
   * - setup, func, slow / typ / fast (ns)
     - +1.208 / +3.248 / +3.700
     - +1.208 / +3.248 / +3.700
     - +0.587 / +3.247 / +3.699
   * - hold, func, slow / typ / fast (ns)
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
     - +0.251 / +0.154 / +0.083
   * - setup, shift, slow / typ / fast (ns)
     - +6.464 / +7.329 / +7.819
     - +6.445 / +7.320 / +7.814
     - +6.445 / +7.320 / +7.814
   * - hold, shift, slow / typ / fast (ns)
     - +0.251 / +0.130 / +0.066
     - +0.251 / +0.131 / +0.067
     - +0.251 / +0.131 / +0.067
   * - clk_core insertion, own figures, slow / typ / fast (ns)
     - 1.941 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
     - 1.942 / 1.205 / 0.799
   * - clk_core skew, own figures, slow / typ / fast (ns)
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
     - 0.305 / 0.185 / 0.134
   * - clk_core flops in the own figures (and 13 SRAM clock pins)
     - 6,247
     - 6,263
     - 6,263
   * - sign-off clock latency / skew, slow (ns)
     - 1.790 / 0.130
     - 1.791 / 0.130
     - 1.791 / 0.130
   * - static IR drop, worst rail
     - 2.17% (26.0 mV) at 38.0 mW
     - 2.17% (26.0 mV) at 38.2 mW
     - 2.17% (26.0 mV) at 38.2 mW
   * - cells placed, cell area, utilization
     - 45,208, 788,504 um2, 45.68%
     - 45,378, 791,944 um2, 45.76%
     - 45,616, 794,433 um2, 45.82%
   * - cells added / removed / moved against revision A (frozen check)
     - -
     - 170 / 0 / 0
     - 446 / 38 / 0
   * - DRC (density not checked), LVS
     - clean, LVS pass
     - clean, LVS pass
     - clean, LVS pass
   * - mutants all / control; coverage lines / branches
     - 86.7% / 80.0%; 100.0% / 99.1%
     - 90.0% / 85.0%; 100.0% / 99.1%
     - 86.7% / 85.0%; 100.0% / 99.1%

Own scripts
-----------

- Revision A: clock figures pass at every corner and region; the shift
  test passes through all nine chains of the final netlist (6,573 scan
  flops); the four-state reset run passes; the routed floorplan check
  passes; ``eq-routed`` ends EQUIVALENT (the routed netlist, not only the
  placed one); views 14 of 14.
- Revision B without the merge rule: ``eco-checks-floor`` 5 of 5 (170
  cells added of a budget of 452, none removed or moved; macros, pins,
  grid and clock tree unchanged; floorplan and scan targets with chains of
  782 or 783 flops and 348 on pclk; shift test; clock figures per corner
  and region); ``eco-eq-floor`` EQUIVALENT; four-state reset run passes;
  ``floor-faults`` catches 9 of 9 planted faults; views 14 of 14.
- Revision B: ``eco-checks-merge`` 5 of 5 (276 cells added against 453,
  38 removed, none moved); ``eco-eq`` EQUIVALENT; four-state reset run
  passes; views 14 of 14.
- ``revb-unchanged``: the floor stage's and revision B's final DEF and
  netlist match release 1.0's hashes byte for byte (``runs/release-1.0.sha256``,
  written from the build of R13).
- ``compare-views``: the three LEF abstracts are the same (size, pins,
  positions, layers, antenna figures, obstructions); 82 of 962 slow timing
  tables differ by more than 10 ps between two revisions. The report is
  the document Hand-off views of the three revisions compared.
- ``views-fault`` and ``compare-views-fault`` pass: each check fails on
  its bad inputs.

Release runs
------------

``make release`` on the same build ran ``signoff run --release`` on the
three configurations side by side:

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

They took 21 min 21 s together. Their DRC ran 590 of the deck's rules and
noted that "the kit's extra rules were not run: this is a release of over
10,000 cells"; the whole sign-off runs above ran all 862.

Commit 82637db is release 1.1.

Failed or unchecked
-------------------

- The clean-checkout run at ad2e59e passed too (19 steps; the floor
  faults were not yet a step). Its bench lacked ``revb_floor_low``, which
  the first run of ``tests/floor_faults.py`` (in Verilator, on the
  working build) showed to be missing: that run caught 8 of 9 faults and
  missed "bits 11:0 kept from the noise threshold".
- The first whole sign-off of ``srch_revb_floor`` in the working checkout
  ended SIGNOFF FAIL on the record check alone (no rows in
  ``runs/signoff.csv``); ``--record`` on its figure checks wrote them, and
  every later run passed it.
- The kit's density rules were not run on any revision, and the block has
  no metal fill. The sign-off RTL check rests 49 compare points on random
  cycles; the own proofs cover them through the outputs and SRAM pins only.
- The sign-off mutant draw on the floor-only build holds no mutant of the
  floor logic; the planted floor faults stand in for that.
