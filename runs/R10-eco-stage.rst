R10: ECO stage on revision A's routed database
==============================================

The ECO stage (``flow/eco_apply.tcl``) takes an edits file and applies it
on a routed database. Fill is removed, every old cell is locked, new
flops are made as scan twins, each joins the nearest clock leaf of its
root (the clock port, or the clock gate that the edits name) that has
fewer than 8 loads, and each goes into the scan chain where its detour is
shortest while chains 0 to 7 stay within one flop. New cells are placed
at the middle of their loads and legalized around the locked cells. The
repair may size and buffer only the new cells, the nets that they drive
and the old nets that their logic reads. The nets whose pins changed
lose their wires and are routed again by the incremental global route and
the detailed router, followed by the antenna loop, fill and the routing
checks. ``flow/extract.tcl`` then extracts each corner and
``flow/eco_timing.tcl`` times both modes on those SPEFs.

We ran it twice on the routed database of R08, on 4 threads. Each stage
took under 40 s, and its checks 14 s.

- ``make eco-test``: synthetic edits written by ``tests/eco_mechanics.py``
  (``tests/cases/eco_mechanics.tcl``). Three clk_core flops, one of them
  behind the gate ``u_gate_a0_s0``, and two pclk flops capture existing
  register outputs and feed two spare gates, and two buffer pairs go in
  front of existing loads. They exercise the mechanics only, not a change
  of function.
- ``make eco-merge ECO_FROM=final``: the merge-rule patch computed on
  revision A's routed netlist (237 cells added, 38 removed, no
  registers), copied to ``build/eco/merge_A/edits.tcl``.

Results
-------

Timing is from the extraction of each stage. Revision A's own line is
from the same scripts on ``build/final``'s per-corner SPEFs.

.. list-table::
   :header-rows: 1

   * - run
     - cells changed (budget 452)
     - slow setup (ns)
     - slow hold (ns)
     - fast hold (ns)
     - shift hold, fast (ns)
     - DRC, antenna, wiring
     - clk_core insertion and skew, slow (ns)
   * - eco_test
     - 11 added
     - +1.182
     - +0.240
     - +0.072
     - +0.061
     - 0, 0, 0
     - 1.942, 0.305
   * - eco_merge from final, first try
     - 253 added, 38 removed
     - -0.033
     - +0.240
     - +0.072
     - not run
     - 0, 0, 0
     - not run
   * - eco_merge from final
     - 276 added, 38 removed
     - +0.239
     - +0.240
     - +0.072
     - +0.061
     - 0, 0, 0
     - 1.941, 0.305

Every check of ``make eco-checks`` passed on both stages: the cell count,
``flow/eco_frozen.py`` (13 macros, outline, 192 pins, the grid and 1,576
clock-tree cells unchanged, 5 new flops on leaf nets in eco_test), the
floorplan check with the stage's chain record (chains 781, 781, 780, 780,
781, 781, 780, 780 and 334 in eco_test), the shift through all nine chains
of the stage's netlist, and the clock figures at all three corners. No old
cell moved or changed size in either stage, and slew, capacitance and
fanout showed no violation.

Merge rule: cause and fix
-------------------------

The first try held every old net with dont_touch during the repair, so
only new cells could be sized. The patch puts several new loads on old
register outputs such as ``u_peak.cand_delay[2]`` and
``u_pathlist.delay_q[0][2]``, and the repair warned that 9 drivers stayed
over the fanout limit. On extraction the one-cycle list loop missed:

.. code-block:: text

   0.829    2.695 ^ u_peak.cand_delay[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.524    3.219 v _33553_/Y (sg13g2_inv_1)
   ...
   9.846   data arrival time (u_pathlist.energy_q[9][8]$_DFF_PP0_/D)
  -0.033   slack (VIOLATED)

The old nets that new logic reads are now free for the repair, while those
that only gained a clock, reset or scan pin stay held, because the repair
otherwise buffered a reset net of the test case seven times. The repair
then added 33 buffers on 24 nets for fanout and slew, and 6 more and 40
new cells sized for setup, and slow setup came to +0.239 ns. A second step, which frees the old cells on paths that
still fail through new cells, is in the script but was not needed, so it
has not run yet.

Fault runs
----------

``make eco-faults`` ran on both stages and every check failed where it
must: the cell count on a budget of 10 cells (11 and 314 changed), the
frozen check on six edited DEFs (a macro, the outline, a pin, a grid
stripe, a clock buffer and an old flop moved to another leaf), the
floorplan check on its fault set with the stage's chain record, and the
clock figures on theirs. The scan shift runs its broken netlist on every
call. ``flow/eco_apply.tcl`` stopped on edits that name a missing net.

Not run
-------

- The floor ECO and the order floor then merge: no floor edits existed.
- Equivalence of the stage's routed netlist (``make eco-eq``) and any
  part of the sign-off command on the stages.
- The count of slew, capacitance and fanout violations has not been seen
  to fail on a bad input.
