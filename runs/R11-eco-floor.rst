R11: threshold-floor ECO on revision A, and the merge rule on top of it
=======================================================================

``make eco-floor-edits`` computes the threshold floor of revision B as
edits of revision A's routed netlist (``build/final/srch.v``, 45,221
cells). Its target is revision B synthesized with the floor patch alone
(36,695 cells, 6,615 registers, 32 more than revision A). ``make
eco-merge-edits`` then runs the merge-rule computation of R09 on the
floor-patched netlist, against revision B with both patches. Both
patched netlists are proved equal to their patched RTL. The edits have
not been placed or routed here.

Floor patch
-----------

The floor adds 32 registers. They keep the names that revision B's
synthesis gives them, because the equivalence check and the signature
check pair registers by name. Each copies the clock and reset nets of the
THR_MULT bit beside it, and the clock was traced through buffers to its
port, so no new register is behind a clock gate.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - loads on
   * - ``u_apb.thr_floor[7:0]``
     - pclk
     - an APB write to word 7 (0x01C) while no commit is busy
   * - ``u_settings_xfer.hold_data[89:82]``
     - pclk
     - the enable of ``hold_data[81:74]``, found on ``net3596`` (inverted)
   * - ``u_settings_xfer.dst_data[89:82]``
     - clk_core
     - the enable of ``dst_data[81:74]``, found on ``net3575`` (inverted)
   * - ``u_ctrl.thr_floor[7:0]``
     - clk_core
     - the enable of ``u_ctrl.thr_mult``, found on ``net9945``

The enables were not rebuilt from the RTL. For each bank the script
searched the fan-in of the D pins of the eight bits beside the new ones
for the net that makes D equal to enable ? data : Q on every bit and
vector. The other changed points are rectified over found nets:

- Read data and pslverr. In revision A word 7 reads 0 and a write to it
  is accepted and dropped, so every other word decodes as before. The D
  pins of ``read_data[7:0]`` take the old function OR the THR_FLOOR
  read-back, and ``pslverr`` takes the old function OR a word-7 write
  while a commit is busy. ``decide`` and ``commit_busy`` were found on
  ``_00589_`` and ``_00653_``, and the word-7 decode is built from paddr.
- Threshold. The D pins of ``u_profile.threshold[19:0]`` take
  ``floor_wins ? {thr_floor, 12'd0} : old``, where floor_wins compares
  ``scaled_mean[35:12]`` with the new working copy. Bits 31:20 keep their
  nets.

Nothing else differed in the signature check, and no old cell lost its
loads, so none is removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - floor ECO on revision A
     - merge-rule ECO on the floor patch
   * - start netlist
     - 45,221 cells
     - 45,378 cells
   * - registers added
     - 32
     - 0
   * - logic cells added
     - 125 (APB 24, three load banks 14 each, threshold 59)
     - 237
   * - cells added against the budget
     - 157 of 452
     - 237 of 453
   * - cells removed
     - 0
     - 38
   * - D pins rewired
     - 29 (8 read data, pslverr, 20 threshold)
     - 69
   * - signature check, seeds 2 to 4, 8,192 vectors each
     - 0 points differ
     - 0 points differ
   * - equivalence to the patched RTL
     - EQUIVALENT (exit 0), under 10 s
     - EQUIVALENT (exit 0), under 10 s
   * - wall time of the ECO script
     - 99 to 105 s
     - 146 s

The merge-rule edits on the floor-patched netlist are line for line those
of R09, because the floor touches no net of the path list. Both proofs
ran with scan_en held at 0, registers free rather than paired, and the
13 SRAMs compared at their pins, as in R09.

Each synthesis of revision B took 5 to 6 s, and the whole of ``make
eco-merge-edits``, floor included, 4 min 27 s.

Checks that must fail
---------------------

The first fault run showed the signature check blind to the floor. With
the threshold left unpatched it passed, and without the APB rectification
only ``pslverr`` differed. The uniform register words put the scaled mean
below 2^20 in about one vector in 65,536, and paddr on word 7 in one in
1,024. The floor script now favours paddr values of words 0 to 15 and
a zero in bits 35:32 of the scaled mean, and draws any word small (below
2^k, k up to 24) in a fifth of the vectors. These options are off for the
merge-rule script, whose draws are unchanged. ``make eco-floor-fault``
now gives:

.. list-table::
   :header-rows: 1

   * - netlist checked against the floor target
     - points that differ
   * - routed revision A, unpatched
     - 157 (the 32 registers missing, and their points)
   * - floor patch without the read data and pslverr rectification
     - 9
   * - floor patch without the threshold rectification
     - 20

The equivalence check was also run once by hand on the netlist without
the threshold rectification. It gave no proof (exit 2) after 6 min 51 s
and named the 20 threshold points as differing.

Not checked
-----------

- No timing was run on either patched netlist. The threshold patch puts
  the floor compare and a select between ``scaled_mean`` and
  ``threshold``, and the load banks put a select before each new register.
- The three load banks came out of synthesis for area as 14 cells each
  (AOI gates and inverters) where eight 2-input muxes would do. The count
  is within the budget, so this was left.
- The signature check of the merge-rule run on the floor-patched netlist
  uses the unbiased draws, so it sees the floor points only weakly. Its
  equivalence proof covers them.
- The new hold_data bits cross to clk_core through the existing
  handshake. The crossing check of the sign-off command was not run on
  the patched netlist.
- The testbench was not run on either patched netlist.
