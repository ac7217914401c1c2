R17: revision B metal, the merge rule by metal and vias on B base
=================================================================

``make spare-metal-edits`` computed the merge rule's patch against B
base's routed netlist (R16), as release 1.1 computes it against the floor
stage's: 237 cells, 38 cells left dead, 69 pins rewired, and the signature
check and the proof against revision B's RTL passed (EQUIVALENT). ``make
spare-metal THREADS=8`` then mapped the patch onto the pool and routed the
changed nets. Three versions of the step were run; the third is kept.

.. list-table::
   :header-rows: 1

   * - attempt
     - trial on
     - mapping
     - distance to the trial's place, mean / largest
     - func setup, slow, stage / sign-off
   * - 1
     - B base with its pool
     - nearest free spare, in the trial's order
     - 49.7 / 930.8 um, 15 of another drive
     - -1.658 ns / not run
   * - 2
     - B base with its pool taken out
     - shortest pairs first, own master first
     - 0.7 / 15.7 um, none of another drive
     - +0.140 / +0.482 ns
   * - 3
     - the same
     - the same, and the dead cells' inputs tied off
     - 0.7 / 15.7 um, none of another drive
     - +0.242 / +0.589 ns

Attempt 1 failed because the trial saw the pool as placed cells. It put
the patch and its repair buffers around them, asked for other buffers than
the pool holds, and the mapping, taken in the trial's order, gave cells
near the list spares up to 930 um away (two buffers went to the peak and
energy clusters). With the pool taken out, the trial starts from exactly
the database on which the pool was planned, reproduces the merge stage of
release 1.1, and every cell finds a spare of its own master at or next to
its place. Attempt 2 left the 38 dead cells' inputs on their live nets,
which carried that load: a review of the plan (SP-6) found it, and the
sign-off run of attempt 2 gave +0.482 ns. Attempt 3 moves those 110 inputs
to pooled tie nets that the used spares had freed.

.. code-block:: text

   spares used: 276 of 356 (0 of another drive), 0 diodes, 80 left
   distance from the trial's place: mean 0.7 um, largest 15.7 um
   dead cells: 38, inputs tied: 110, outputs cut: 0, nets created: 276
   nets rerouted: 349 of 625 touched
   cells added, removed, resized or moved: 0
   routing checks: 0 antenna, 0 DRC, 0 wiring
   signal nets: 378 old nets with changed wiring, 276 new nets, 0 nets gone
   masks changed: 9 (Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4)
   masks unchanged: TopMetal1, TopVia1

The sign-off run of attempt 3 in the working checkout (``signoff run
signoff/srch_revb_metal.toml -j 7 --record``, commit 58fbc1d) ended
``SIGNOFF PASS srch_revb_metal: 30 passed``, with cells added, removed,
resized and moved 0, 654 nets rerouted, base layers, TopMetal1 and TopVia1
unchanged, and wrote the configuration's rows of ``runs/signoff.csv``.

List loop
---------

The list loop meets setup at the slow corner with OCV at +0.589 ns,
against +0.587 ns in revision B. The worst path is revision B's:

.. code-block:: text

   u_peak.cand_energy[4]/Q             2.283
   _36185_/Y (sg13g2_nor4_1)  fanout 7, 37.4 fF, slew 1.024   6.677
   spare_list_22/Y (sg13g2_nand2_1)    6.948
   u_pathlist.delay_q[5][2]/D          9.317   slack +0.589

spare_list_22 is entry 11's loss gate of the patch. It stands on the
trial's own place (0.0 um), 65 um from the revision A NOR4 that drives
it, and about 260 um from the entry 5 register that the path ends at,
because the insertion shift of entry 5 waits for every entry's decision.
The NOR4 with seven loads takes 0.86 ns of the path, as it does in
revision B. A larger drive there would need a base-layer change.

Not done: the metal step reroutes every net whose pins change as a whole,
so nine masks change. Holding the untouched wiring and adding branches
was not tried (SP-9).
