R24: stepping B timed at 122.88 MHz
===================================

``make revb-at-8138 THREADS=4`` ran the sign-off command's timing checks
(design, parasitics, electrical, slack, corners, constrained, clocks,
exceptions, sdc) on the routed layouts of revision B and B metal, with
stepping C's limits and SDC (clk_core at 8.138 ns, every crossing and
reset-port bound at 8.138 ns). The configurations are
``runs/timing_8138/srch_revb_8138.toml`` and
``srch_revb_metal_8138.toml``. This is a record of whether stepping B
parts run at the faster grade, not a sign-off of stepping B at that clock.
The layouts are R22's, byte for byte.

.. code-block:: text

   SIGNOFF PARTIAL srch_revb_8138 (not signed off): 9 passed; not run: lock, bench, ...
   SIGNOFF PARTIAL srch_revb_metal_8138 (not signed off): 9 passed; not run: lock, bench, ...

Every timing check that ran passed. Slack in ns, sign-off, with OCV and
the specification's uncertainty:

.. list-table::
   :header-rows: 1

   * - layout
     - func setup slow / typ / fast
     - func hold slow / typ / fast
     - shift setup slow / typ / fast
     - shift hold slow / typ / fast
   * - revision B
     - +0.045 / +2.705 / +3.157
     - +0.251 / +0.154 / +0.083
     - +5.903 / +6.778 / +7.272
     - +0.251 / +0.131 / +0.067
   * - B metal
     - +0.047 / +2.705 / +3.157
     - +0.251 / +0.154 / +0.083
     - +5.903 / +6.778 / +7.272
     - +0.251 / +0.131 / +0.067

The worst path is the list loop in both, as the 0.542 ns shorter period
predicts from revision B's +0.587 ns at 8.68 ns:
u_peak.cand_energy[4] (clock arrival 1.861 ns) through four rebuffers at
fanout 5 to 8 (0.83 ns), the 32-bit energy compares and the tie term, to
u_pathlist.delay_q[5][2]. The next paths end at delay_q[5][3] (+0.060 ns)
and delay_q[7][5] (+0.068 ns).

The flow's own report of the same layout at 8.138 ns
(``make path-classes-revc``, revision B's extraction of the merge stage)
gives -0.304 ns for the loop, the same gap to the sign-off that the plan
measured at 8.68 ns. So stepping B parts meet 122.88 MHz in the sign-off
with 45 ps to spare and nothing beyond that. Hold and shift are unchanged
from 8.68 ns.
