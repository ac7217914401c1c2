R22: release 1.3, make signoff from a clean checkout with seven configurations
==============================================================================

A fresh clone of commit 9d8c22e, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It built revision A to GDS, both
ECOs, the floor stage, B base and B metal, and the compact derivative
(its layout, trial, pool and metal step), then ran the seven sign-offs
three at a time and every own script of each revision.

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 46 passed, 0 failed
   exit 0 wall 8839 s

The run took 2 h 27 min at 8 threads, about 15 cores while the sign-offs
ran. The lock check is not applicable in a clone, which has no locked
copies beside it; it passed in the working checkout's runs of R21.

Every own step passed, among them ``revb-unchanged`` (release 1.0's
hashes) and ``released-unchanged``: the final DEF and netlist of all five
revisions of release 1.2 are byte for byte those of R19. The compact
layouts are byte for byte those of R21's working build, on which the
release runs of compact base and compact metal passed (31 checks each).

The figures of the five earlier revisions are R19's. Those of the compact
derivative equal R21's: func setup at the slow corner +1.346 ns (compact
base) and +0.458 ns (compact metal, the list loop), worst hold +0.012 ns
(shift, fast), clk_core insertion 2.006 / 1.242 / 0.815 ns and skew
0.329 / 0.196 / 0.125 ns (slow / typ / fast, own), IR drop 1.77% and
1.78% at 37.0 mW, utilization 63.39%, DRC and LVS clean. The generated
pool table and the table against stepping B were written from this build
(``make compact-spare-table-doc``, ``make compact-table-doc``), and the
views comparison came out unchanged.

Before this run a first clean run of commit 7c20f3d stopped after
213 s: the floor's patch script shares its ending with the merge rule's
and had no ``--folded-compares`` option (fixed in e40c468). A second one
was stopped by hand after five minutes to take in ``released-unchanged``.
The CI command passed on a clean clone of 7c20f3d with an empty HOME in
1,055 s (11 steps).
