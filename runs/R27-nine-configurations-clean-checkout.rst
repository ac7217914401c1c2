R27: make signoff from a clean checkout with nine configurations, and stepping C metal's release run
====================================================================================================

A fresh clone of commit 218e2c0, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It built revision A to GDS, both
ECOs, the floor stage, B base and B metal, the compact derivative,
stepping C and stepping C metal's metal stage, then ran the nine
sign-offs three at a time and every own script of each configuration.

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revc: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN srch_revc_metal (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   sign-off of srch_revc_metal did not pass
   FAILED: signoff-runs
   signoff: 70 passed, 1 failed
   exit 2 wall 10961 s

The run took 3 h 3 min (10,961 s) at 8 threads: the layouts 42 minutes
(01:37 to 02:19), the nine sign-offs 1 h 57 min (to 04:17, the last two
stepping C's and stepping C metal's), and the own scripts 23 minutes.
``make signoff`` therefore fails, as it must: eight configurations end
SIGNOFF PASS, and stepping C metal ends SIGNOFF OPEN on its one pending
``tool:`` row (below). Every one of the other 70 steps passed. The lock
check is not applicable in a clone, which has no locked copies beside it.

What the run shows
------------------

- ``released-unchanged``: the final DEF and netlist of the eight
  configurations of release 1.4 are byte for byte those of
  ``runs/release-1.4.sha256``, and the seven of release 1.3 those of
  ``runs/release-1.3.sha256`` (19 files, no mismatch).
- Stepping C metal's synthesized netlist, final DEF and final netlist are
  byte for byte those of the working build that R26 signed off, rebuilt
  on a replaced machine with an empty cache from the same commit (SHA-256
  of ``revc_metal/final/srch.def`` begins 4f6b2f8debdd2204, of
  ``revc_metal/final/srch.v`` faa77ae85d4cebc7). Its GDS differs in bytes
  only (the stream's date), and the masks check against stepping C's GDS
  gives the same six masks.
- Stepping C metal's sign-off gives R26's figures exactly, and its record
  check passed (17 of 17 items). Its own steps all passed:
  ``cells-unchanged-revc-metal`` (220,147 cells with fill and macros,
  renamed 1, added, removed, resized and moved 0), ``masks-revc-metal``
  (6: Metal1, Metal2, Via1, Via2, Metal3, Via3; 29 of 35 layer and
  datatype pairs unchanged), ``revc-metal-faults``,
  ``eco-checks-revc-metal``, ``eq-revc-metal`` (EQUIVALENT),
  ``four-state-revc-metal``, ``spare-sites-fault-revc-metal``,
  ``revc-metal-feed-points``, ``revc-metal-picture``, ``views-C-metal``,
  ``compare-views-C-metal`` and ``path-classes-revc-metal``.

Stepping C metal's figures (this run's report):

.. code-block:: text

   cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 22
   func   setup / hold: slow +0.372 / +0.260, typ +2.697 / +0.154, fast +3.140 / +0.082 ns
   shift  setup / hold: slow +4.587 / +0.172, typ +5.950 / +0.071, fast +6.745 / +0.019 ns
   power 39.74 mW, IR drop 2.11% (25.35 mV), DRC 0, LVS clean, utilization 46.12%

The pending tool row, tried again
---------------------------------

The row ``srch_revc_metal:goals:cells_added`` was tried again with the
sign-off command of this machine (1.6d), on the working build before this
run, as ``signoff run signoff/srch_revc_metal.toml --only frozen,goals``:
the frozen check passed (12 of 12 items, the clock tree's exception
allowing two changes), and the goal failed as before with cells_added 1,
since the flop renamed to its register counts as one cell added and one
removed. The row stays, with ``make cells-unchanged-revc-metal`` standing
in.

Release run of stepping C metal
-------------------------------

``signoff run signoff/srch_revc_metal.toml --release -j 8`` on this run's
build, after the run ended (858 s):

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 172 s
   PASS  drc          3 of 3 items passed, 706 s
   PASS  lvs          11 of 11 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 858 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL srch_revc_metal (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

Under the release bars every check passed but the goals, where the same
cells_added item fails, since a release run takes no pending row. The
release run of stepping C metal therefore does not pass, and release 1.5
is not signed off.
