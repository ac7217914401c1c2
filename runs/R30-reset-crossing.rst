R30: the reset crossing mended, and six configurations laid out and signed off again
====================================================================================

The pclk copy of rst_core_n (``u_peer_apb``) was reset by presetn to
"core in reset", so for two pclk cycles after presetn alone STATUS read
CORE_RESET and an enable write or a commit was refused. The clk_core copy
of presetn (``u_peer_core``) did the same after rst_core_n alone, and the
clk_core copies of CAPTURE_EN and SEARCH_EN (``u_enable_sync``) were
cleared asynchronously by the APB reset. Every configuration carried
these lines. Commit beb9930 takes the reset off all three synchronizers
and clears the enable copies through the peer copy of presetn, in the
same cycle as the other settings. The layouts were then built again from
the mended RTL by the same scripts, on the working build at
``THREADS=8``: revision A anew, both ECOs on it, the spare pool and the
metal step on that, and stepping C. The compact derivative and stepping C
metal stopped in their stages (see below).

Before the mend
---------------

On the RTL of release 1.5 the new ``test=apb`` of the testbench fails in
both simulators:

.. code-block:: text

   BENCH FAIL apb at 12084.040 ns: STATUS read as presetn rose shows CORE_RESET (... core_reset=1 paths=0 (0x00000080)), but clk_core was never in reset
   BENCH FAIL apb at 13924.040 ns: write of 0x00000002 CTRL: pslverr 1, expected 0
   BENCH FAIL apb at 14024.040 ns: enable written as presetn rose: CTRL reads 0x00000000, expected 0x00000002

A zero-delay simulation cannot show the asynchronous clear of the enable
copies. With the crossing entry that waived it removed (commit d3740ab),
the sign-off's crossings check fails on revision A's layout of release
1.5, which this machine rebuilt byte for byte (``signoff run
signoff/srch.toml --only crossings``):

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 49 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_rst_apb.u_release.second_stage (pclk) to u_enable_sync.second_stage[1] (clk_core).

After the mend the same check passes in all nine configurations with no
such entry, and all twelve bench runs pass in both simulators.

What the new layouts needed
---------------------------

The netlist changed by a few cells (36,573 against 36,584 synthesized in
revision A), and four scripts met cases that the old layouts had not
shown. Each fix is its own commit.

- Placement (d47b311). The placer drew all 18 sample input registers
  150 to 250 um east into the bands, so the west corridor held no
  clk_core sink, and the clock figures stopped the tree stage. An
  inclusive region now holds them in the corridor beside their pins, as
  the floorplan plans it. The sample-input class gained 0.83 ns at
  placement (4.319 against 3.493 ns).
- The ECO stage (d1e126c). The hold repair put a delay cell on the scan
  link that the floor stage chose for a new register, and the link check
  accepted buffers only. A delay cell does not invert, so the check now
  follows it.
- The merge-rule ECO (2e19d59). Synthesis kept the reject at the last
  entry apart, as valid_q[15] & ~greater & ~(distance & equal), which no
  rectified form carried. The patch was wrong in one vector of 8,192
  (424 compare points). The script now gives that function the B tie rule
  (6 cells). Revision B's patch is 258 cells and 32 removed against a
  budget of 457, and its proof ends EQUIVALENT.
- The scan fault test (e982bfb) found the first stage of ``u_peer_core``
  by a name that now has another cell-type suffix.

The mutant draw changed with the new line in ``srch.sv``. Its mutant of
the clk_core copy of SEARCH_EN stuck at 1 survived every run of the
testbench, because no run leaves SEARCH_EN clear while a side is full and
a commit waits, and revision A's draw caught 25 of 30 (at least 26
needed). The directed bench ``tests/enable_tb.sv`` (commit 33966a2, see
the testbench notes) catches it, and the sign-off counts it as an extra
bench in every configuration.

Sign-off
--------

Each configuration's sign-off ran as ``make signoff-runs`` runs it (three
at a time, in ``build/signoff/NAME``), with ``--record``, which renewed
its rows of ``runs/signoff.csv``; so the record check reads "written, not
compared". Revision A, B without the merge rule and revision B ran at
``-j 4`` beside the layouts of the others, the rest at ``-j 5``. The last
lines:

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_revc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - func setup slow
     - func hold fast
     - shift setup slow
     - shift hold fast
     - IR drop
     - power
     - utilization
     - mutants all / control
   * - ``srch``
     - +1.252 ns
     - +0.089 ns
     - +7.520 ns
     - +0.089 ns
     - 2.25%
     - 37.6 mW
     - 45.93%
     - 86.7% / 80.0%
   * - ``srch_revb_floor``
     - +1.252 ns
     - +0.089 ns
     - +7.520 ns
     - +0.089 ns
     - 2.25%
     - 37.7 mW
     - 46.01%
     - 90.0% / 85.0%
   * - ``srch_revb``
     - +0.429 ns
     - +0.089 ns
     - +7.520 ns
     - +0.089 ns
     - 2.25%
     - 37.7 mW
     - 46.08%
     - 86.7% / 85.0%
   * - ``srch_revb_spare``
     - +1.236 ns
     - +0.089 ns
     - +7.520 ns
     - +0.089 ns
     - 2.25%
     - 37.7 mW
     - 46.12%
     - 90.0% / 85.0%
   * - ``srch_revb_metal``
     - +0.367 ns
     - +0.089 ns
     - +7.520 ns
     - +0.089 ns
     - 2.25%
     - 37.7 mW
     - 46.12%
     - 86.7% / 85.0%
   * - ``srch_revc``
     - +0.729 ns
     - +0.080 ns
     - +6.977 ns
     - +0.035 ns
     - 2.72%
     - 39.1 mW
     - 45.79%
     - 86.7% / 85.0%

Own scripts
-----------

The own scripts of ``make signoff`` for these six ran one at a time with
``THREADS=8`` once each layout was built. 40 of 41 passed: the 25 of
revision A and the revisions B (clock figures, scan shift, four-state
reset runs, floorplan checks, equivalence of the routed netlists, ECO
checks, planted floor faults, the spare pool's checks and views), the
views comparisons and their fault tests, and 13 of stepping C's.
``revc-table`` failed, because it reads stepping C's sign-off report,
which did not exist yet when it ran; it was not run again.
``released-unchanged`` was not run (no ``runs/release-1.6.sha256``). The
compact derivative's and stepping C metal's steps have no layout to run
on.
``revb-at-8138`` reports revision B timed at 8.138 ns with stepping C's
limits: func setup at the slow corner is now -0.113 ns (26 of 13,831
endpoints, the list loop from ``u_peak.cand_delay[2]``), where release
1.5's revision B had +0.045 ns (R24).

Stepping B at 8.138 ns
----------------------

The figures of ``revb-at-8138`` and ``path-classes-revc`` in full, read
from this run's reports in ``build/signoff/srch_revb_8138``,
``build/signoff/srch_revb_metal_8138``, ``build/revb/path_classes_8138``
and ``build/revc/path_classes``. The layouts that they timed have the DEF
files listed in ``runs/release-1.6.sha256`` (the reports' input lists
give the same SHA-256). Both configurations end:

.. code-block:: text

   SIGNOFF FAIL srch_revb_8138 (not signed off): 8 passed; failed: slack; not run: lock, bench, ...
   SIGNOFF FAIL srch_revb_metal_8138 (not signed off): 8 passed; failed: slack; not run: lock, bench, ...

Slack in ns, sign-off, with OCV and the specification's uncertainty:

.. list-table::
   :header-rows: 1

   * - layout
     - func setup slow / typ / fast
     - func hold slow / typ / fast
     - shift setup slow / typ / fast
     - shift hold slow / typ / fast
   * - revision B
     - -0.113 / +2.447 / +2.962
     - +0.249 / +0.150 / +0.089
     - +6.978 / +7.434 / +7.694
     - +0.249 / +0.150 / +0.089
   * - B metal
     - -0.175 / +2.447 / +2.962
     - +0.249 / +0.150 / +0.089
     - +6.978 / +7.434 / +7.694
     - +0.249 / +0.150 / +0.089

Func setup misses at 26 of 13,831 endpoints in revision B (2.281 ns in
all) and at 42 in B metal (4.054 ns in all). The worst path of both is
the list loop from u_peak.cand_delay[2] (clock arrival 1.93 ns) through
the delay compares, the merge rule's near-above term and the clear of
the last entry's reject, into u_pathlist.energy_q[7][15] in revision B
and u_pathlist.energy_q[6][29] in B metal, where the merge rule's cells
are pooled spares (``spare_list_*``). The worst removal is +0.115 ns
(presetn, shift, fast corner) and every other check passed. The flow's
own report of revision B's layout at 8.138 ns gives the list loop
-0.388 ns (u_peak.cand_delay[2] to u_pathlist.energy_q[6][26]); the same
report of stepping C gives +0.846 ns (u_peak.cand_delay[2] to
u_pathlist.energy_q[14][9]) and +0.720 ns for its worst class, the
profile SRAM read. B metal's layout was not run through the flow's own
report at 8.138 ns.

Not laid out from the mended RTL
--------------------------------

- Compact base and compact metal. The merge rule's trial on the new
  compact layout is 260 cells (budget 460) and matches revision B's
  netlist on three seeds of 8,192 vectors, but the equivalence proof of
  the patched netlist ends ``INCONCLUSIVE (exit 2): no-proof``, with 720
  points of the path list that differ and no trace that reaches them. The
  same proof with both resets named ran for 30 minutes without a verdict
  and was stopped. ``make compact-layouts`` stops there, so compact base,
  whose pool the trial sizes, is not built either.
- Stepping C metal. On the new stepping C the near-above term of the last
  entry is carried only inverted, and the stage's plan stopped. With a
  pooled inverter for such a term (commit 18a0d38) the stage gets to its
  routing, which leaves 3 router DRC markers and 2 wiring faults (a dead
  end on net3 and a loop on a spare tie net).

Their layouts of release 1.5 still carry the old crossing.

Not run
-------

- ``make signoff`` as one command: it stops at the two layouts above.
  The six configurations were laid out by ``make layouts`` on the working
  build (stopping at the compact derivative), then ``make revc-layouts``.
- A clean-checkout run, and ``signoff run --release`` for any
  configuration. At a release the enable bench does not count, and
  revision A's draw is then 25 of 30 (83.3%, at least 85%).
- ``runs/release-1.6.sha256``, which waits for all nine layouts.
