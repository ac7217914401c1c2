R15: the kit's density rules on revision A, SIGNOFF FAIL
========================================================

The sign-off command's DRC check leaves out the kit's density rules, so no
revision had been measured against them. We ran them once on revision A's
routed GDS, as built by ``make layouts`` at commit cf9c4a4, with a
configuration of its own, ``signoff/srch_density.toml``. It includes
revision A's ``signoff/srch.toml``, and with it the locked limits, and adds
``[decks] density = true``. It is run by hand and is not part of ``make
signoff``.

.. code-block:: text

   signoff run signoff/srch_density.toml --only drc -j 4 --out build/signoff/density

The run took 35 min 28 s, with other layout builds on the machine beside
it. The density deck ran for 13 min 38 s of that, beside the kit's main
and extra rules, which run in the same check and gave no marker. Thirteen
of the density deck's 37 rules failed, with 113 markers.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2125 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1298.40, 816.48) in srch
           fail rule/M1Fil.h: 9 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 400.00) in srch, (400.00, 400.00) in srch, (2000.00, 400.00) in srch and 6 more
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1298.40, 816.48) in srch
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   SIGNOFF FAIL srch_density (not signed off): 0 passed; failed: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

From the deck's log (``drc/density.log``):

.. code-block:: text

   Activ      Density % = 31.45%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 23.66%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  8.19%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.01%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The SRAMs are black boxes to the main rules only. The deck's copy of the
GDS holds their full layout, and the density figures count their shapes.
The chip area is the block's outline (4.24 mm2), and the windows are
800 x 800 um at a step of 400 um, 24 of them.

The report gives figures for the global densities and for each failing
window. The highest or lowest window of each rule that passed was computed
from ``build/final/srch.gds`` (the run's input, by its checksum) with
KLayout's Python over the deck's windows, and is marked "computed". That
computation gave the same global densities and lowest windows as the
deck, to three decimals, and found no metal plate over 35 x 35 um, which
is all that the Slt.i rules judge.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - revision A
     - result
   * - AFil.g / AFil.g1, Activ global
     - min 35% / max 55%
     - 31.45%
     - fail / pass
   * - AFil.g2 / AFil.g3, Activ window
     - min 25% / max 65%
     - 29.38% / 34.01% (computed)
     - pass / pass
   * - GFil.g, GatPoly global
     - min 15%
     - 25.87%
     - pass
   * - M1.j to M5.j, global
     - min 35%
     - 23.66%, 13.07%, 14.72%, 14.79%, 8.19%
     - fail
   * - M1.k to M5.k, global
     - max 60%
     - as above
     - pass
   * - M1Fil.h to M5Fil.h, lowest window
     - min 25%
     - 14.33%, 2.15%, 2.20%, 1.85%, 4.83%
     - fail (9, 24, 24, 24, 24 of 24 windows)
   * - M1Fil.k to M5Fil.k, highest window
     - max 75%
     - 29.55%, 20.16%, 23.41%, 23.93%, 11.16% (computed)
     - pass
   * - TM1.c / TM1.d, TopMetal1 global
     - min 25% / max 70%
     - 8.01%
     - fail / pass
   * - TM2.c / TM2.d, TopMetal2 global
     - min 25% / max 70%
     - 0.00%
     - fail / pass
   * - LBE.i, LBE global
     - max 20%
     - 0.00%
     - pass
   * - Slt.i, Metal1 to TopMetal2
     - min 6% slit in plates over 35 um
     - no such plate (computed)
     - pass

Every failure is a minimum. TM2.c fails because the block owns no
TopMetal2, and the others because it has no active or metal fill. The
lowest metal windows lie in the south-east, which holds no SRAM. No
maximum rule fails, so nothing on the block's own layers is beyond what
the chip's fill can cure. The integration notes (Searcher integration
notes, Metal density and fill) give the full table and what the chip must
do.

Failed or unchecked
-------------------

- The run ended SIGNOFF FAIL on 13 density rules. None is waived, and the
  block itself has not been changed.
- The revisions B were not run against the density rules.
- The chip's density run, on the merged GDS with its fill and on its own
  window grid, is not covered. The figures here are those of the block
  alone.
- The deck's boundary sanity markers (off unless ``density_sanity`` is
  set) were not run.
- ``--only drc`` left every other check of the sign-off command out.
