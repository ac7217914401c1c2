R25: release 1.4, make signoff from a clean checkout with eight configurations
==============================================================================

A fresh clone of commit 21182ca, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It built revision A to GDS, both
ECOs, the floor stage, B base and B metal, the compact derivative and
stepping C (synthesis at 8.138 ns, layout and general pool), then ran the
eight sign-offs three at a time and every own script of each
configuration.

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revc: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 59 passed, 0 failed
   exit 0 wall 10509 s

The run took 2 h 55 min (10,509 s) at 8 threads, about 15 cores while the sign-offs ran.
The layouts took 38 minutes, the eight sign-offs two hours (the last,
stepping C's, from 16:33 to 17:18), and the own scripts the rest. The lock
check is not applicable in a clone, which has no locked copies beside it;
it passed in the working checkout's run of R23.

Every own step passed, among them ``released-unchanged``: the final DEF
and netlist of all seven configurations of release 1.3 are byte for byte
those of R22. Stepping C's synthesized netlist and its final DEF and
netlist are byte for byte those of R23's working build, so R23's figures
and its release run (SIGNOFF PASS, 31 checks) stand for this build. The
stepping C steps were ``eco-checks-revc``, ``eq-revc``,
``four-state-revc``, ``spare-sites-fault-revc``, ``revc-feed-points``,
``revc-picture``, ``spare-flops-fault-revc``, ``revc-spare-picture``,
``views-C``, ``compare-views-C``, ``revc-table``, ``revb-at-8138`` (R24's
figures again) and ``path-classes-revc``.
