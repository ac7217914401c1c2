R16: revision B base, the spare pool on the floor stage
=======================================================

``make spare-base THREADS=8`` took the floor stage of ``make revb`` (the
routed database of revision B without the merge rule, 45,378 cells) and
added the spare pool planned by ``flow/spare_plan.py``. The merge stage
that ``make revb`` builds on the same database gave the targeted part: its
237 patch cells and 39 repair buffers, each of the same master, at the
free site nearest its place there. Eight antenna diodes went to every
second path-list entry, and nine clusters of eight common gates to the
units that exist once and the lane bands, in that order while the budget
lasted. The profile, report, reader and code generator units found no
room.

.. code-block:: text

   spare pool: 284 targeted and 72 general cells, 93 ties, 449 of 453
   spares: 356 cells and 93 ties added, 449 in all
   distance from target: mean 4.0 um, largest 101.8 um
   old cells moved, resized or removed: 0
   routing checks: 0 antenna, 0 DRC, 0 wiring

The site map (``flow/spare_sites.tcl``) held 158,177 signal shapes on
Metal1 or Via1, and refused every site within 0.18 um of one. Its fault
test (``make spare-sites-fault``) plants a Metal1 wire and a Via1 on two
places that it had accepted, and both are refused. A first version also
took sites that held no cell. The review of the plan (SP-5) showed that
such sites include keep-outs, and the map now takes only sites that held
filler. The pool came out byte for byte the same, so no spare had stood
on another site.

Routing the 93 tie nets also laid 131 old nets anew, which the router
moved aside (``build/spare_base/masks.txt``). Every layer from Metal1 to
Metal5 changed, TopVia1 and TopMetal1 did not.

.. list-table::
   :header-rows: 1

   * - figure
     - floor stage
     - B base
   * - cells (eco_count, fill left out)
     - 45,378
     - 45,827 (449 added, none moved or removed)
   * - cells added, sign-off frozen check
     - 
     - 441 (the eight diodes are not counted there)
   * - nets rerouted, sign-off frozen check
     - 
     - 224 (93 tie nets, 131 old nets)
   * - func setup, slow (stage report / sign-off)
     - +1.182 / +1.208 ns
     - +1.182 / +1.208 ns
   * - func hold, fast
     - +0.072 / +0.083 ns
     - +0.072 / +0.083 ns
   * - clk_core insertion / skew, slow (own)
     - 1.942 / 0.305 ns
     - 1.942 / 0.305 ns

The sign-off run of this layout in the working checkout
(``signoff run signoff/srch_revb_spare.toml -j 5 --record``, layout of
commit 84c11e2, with the site map of the next commits giving the same
bytes) ended ``SIGNOFF PASS srch_revb_spare: 30 passed`` and wrote the
configuration's rows of ``runs/signoff.csv``. Its eco-checks (cell count,
frozen macros, pins, grid and clock tree, floorplan and scan targets,
shift through every chain, clock figures per corner) and the proof of its
routed netlist against the floor-only RTL (``make eco-eq-spare``,
EQUIVALENT) passed.

Not done: the pool's unused cells are not simulated beyond the
equivalence and structure checks, and the router's moves of old nets were
not held back (SP-9).
