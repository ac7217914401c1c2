R29: make signoff from a clean checkout with stepping C metal's goals counting the rename, and its release run
=============================================================================================================

A fresh clone of commit 902dff0, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. The commit differs from R27's
(218e2c0) in stepping C metal's goals (cells_added and cells_removed at
most 1, cells_moved and cells_resized at 0; design review, SM-6), in
the removed pending row, in ``runs/release-1.5.sha256``, which ``make
released-unchanged`` now checks as well, in the OVERFLOW premises
monitor and its fault test (R28), and in CI's thread count.

.. code-block:: text

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_compact_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revc: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revc_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 72 passed, 0 failed
   exit 0 wall 9745 s

The run took 2 h 42 min (9,745 s) at 8 threads: the layouts 36 minutes
(06:08 to 06:44), the nine sign-offs three at a time 1 h 40 min (to
08:25, the last two stepping C's and stepping C metal's), and the own
scripts 26 minutes (to 08:51). All nine configurations end SIGNOFF PASS
with no pending row (the project has no pending list), and all 72 steps
passed, the OVERFLOW premises fault test among them (13 idle_full and 34
set_clear cycles on its two planted faults). The lock check is not
applicable in a clone, which has no locked copies beside it; ``signoff
lock`` in the working checkout passes.

What the run shows
------------------

- ``released-unchanged``: 48 files, no mismatch. The final DEF and
  netlist of the nine configurations of release 1.5 are byte for byte
  those of ``runs/release-1.5.sha256``, the eight of release 1.4 those of
  ``runs/release-1.4.sha256`` and the seven of release 1.3 those of
  ``runs/release-1.3.sha256``.
- Stepping C metal's synthesized netlist, final DEF and final netlist are
  byte for byte those of R27 and of the working build (SHA-256 of
  ``revc_metal/final/srch.def`` begins 4f6b2f8debdd2204, of
  ``revc_metal/final/srch.v`` faa77ae85d4cebc7, of
  ``revc_metal/synth/srch.v`` 818ddfb34dc292af).
- ``masks-revc-metal``: 6 masks changed against stepping C's GDS
  (Metal1, Metal2, Via1, Via2, Metal3, Via3); 29 of 35 layer and
  datatype pairs unchanged, as in R26 and R27.

Cells of stepping C metal
-------------------------

The figures are the same before and after the goal change; only the
bounds changed.

.. code-block:: text

   R27, goals of 0 added:   cells_added 1 (at most 0: fail), cells_moved 0 (at most 0)
                            SIGNOFF OPEN on the pending row srch_revc_metal:goals:cells_added
   R29, goals of the rename: cells_added 1 (at most 1), cells_removed 1 (at most 1),
                            cells_moved 0 (at most 0), cells_resized 0 (at most 0)
   both runs:               nets_rerouted 22
   own check, both runs:    cells 220147 (fill and macros included), renamed 1
                            added 0, removed 0, resized 0, moved 0

The one cell added and the one removed are the spare flop
``spare_report_12`` under its new name ``u_pathlist.overflow_q``, with
stepping C's master and place; the frozen check's base_layers item holds
every cell, master and place of stepping C (12 of 12 items passed).

Stepping C metal's figures (this run's report, the same as R26's and
R27's):

.. code-block:: text

   func   setup / hold: slow +0.372 / +0.260, typ +2.697 / +0.154, fast +3.140 / +0.082 ns
   shift  setup / hold: slow +4.587 / +0.172, typ +5.950 / +0.071, fast +6.745 / +0.019 ns
   power 39.74 mW, IR drop 2.11% (25.35 mV), DRC 0, LVS clean, utilization 46.12%

Release run of stepping C metal
-------------------------------

``signoff run signoff/srch_revc_metal.toml --release -j 8`` on this run's
build, after the run ended (840 s, exit 0):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 137 s
   PASS  frozen       12 of 12 items passed, 185 s
   PASS  rtl          7 of 7 items passed, 477 s
   PASS  lvs          11 of 11 items passed, 631 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch_revc_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

Under the release bars every check passed, so release 1.5 is signed off:
the nine configurations of this run end SIGNOFF PASS, and stepping C
metal's release run passes. The release runs of the eight earlier
configurations are those of their own releases (Configurations and results names
them); they were not repeated on this build.

CI
--

From a fresh clone of bdf558b (this run's commit without its last two
documentation commits) with an empty HOME, ``.ci/run`` took 966 s (16.1
minutes), 14 of 14 steps, with each step at eight cores and stepping C
metal's bench built and run once in each simulator. From a fresh clone of
a11f882, which adds only documentation, it took 1,075 s (17.9 minutes),
14 of 14 steps.
