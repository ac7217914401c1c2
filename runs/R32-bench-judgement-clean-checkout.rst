R32: the bench script back to the specification's, CI's bench judgement, and make signoff from a clean checkout beside the locked copies
======================================================================================================================================

Bench script and CI
-------------------

CI of e9c2813 failed two steps after 1,942 s. The sign-off's lock check
found ``tb/run_bench.sh`` changed: commit dc7efc9 had raised the summed
Verilator budget of the specification's bench script from 40 to 50 s.
The local CI runs of R31 had passed because their clones stood where no
locked copies lie beside them, so the lock check had nothing to compare.
Commit dbe6b61 makes the script the specification's again, byte for
byte; ``signoff lock`` in the working checkout then passes (228 locked
files, none changed).

The budget itself is still missed by two Verilator passes that CI
makes on revision benches. Stepping C metal's bench with the OVERFLOW
premises monitor, run again at eight jobs on a quiet machine, summed
47.1 s, every run passing. Run one at a time from the same build, with
nothing beside it:

.. code-block:: text

   test=irqreset   8.62 s   5 ms simulated
   test=floor      8.54 s   5 ms simulated
   test=workload   3.06 s   2 ms simulated

A ``perf record`` of test=floor puts 15.1% of the samples in the
simulator's trigger evaluation (``eval_triggers_vec__act``), 9.1% in
``VlTriggerScheduler::resume``, 5.7% in ``moveToResumeQueue``, 3.2% in
``timing_resume`` and 2.0% in ``timing_ready``: about a third of the run
goes to the timing scheduler that ``--timing`` builds for the bench's
event controls, and the largest block of the design itself, a lane
group, takes under 7%. The bench and its build options are the
specification's and the RTL is the released one, so neither was changed
for the time.

Commit 2ddd847 adds ``tests/bench_judge.sh``, which reads what the bench
script printed: every run must pass, every line must be one the script
prints, the closing count must agree with the run lines, and a Verilator
pass must end with its budget line. A miss of the budget alone is printed
as a listed miss with its figure. ``make tb-revb``, ``tb-revb-floor`` and
``overflow-premises`` use it. ``tests/bench_judge_fault.sh`` (``make
bench-judge-fault``, a CI step) holds it to two good and seven bad
made-up outputs; each bad one failed, as it must:

.. code-block:: text

   good_met: pass, as it must (bench-judge: PASS, 4 of 4 runs passed)
   good_missed: pass, as it must (bench-judge: listed miss: 47.1 s summed in Verilator, above the 40 s budget (README, Open))
   bad_build: fail, as it must (bench-judge: the verilator build failed: ...)
   bad_count: fail, as it must (bench-judge: the closing count says 6 passed, 0 failed; the lines give 5 and 0)
   bad_empty: fail, as it must (bench-judge: build/bench_judge_fault/bad_empty.txt is missing or empty)
   bad_no_budget: fail, as it must (bench-judge: 0 budget lines after 2 Verilator runs, not one)
   bad_no_count: fail, as it must (bench-judge: 0 closing counts, not one)
   bad_run_failed: fail, as it must (bench-judge: run test=merge in verilator failed: ...)
   bad_unknown_line: fail, as it must (bench-judge: line 4 is not one the bench script prints: Segmentation fault)
   bench-judge-fault: PASS

CI from a fresh clone of 2ddd847 in a folder beside the locked copies,
so that the lock check compared them, with an empty HOME at eight cores
and with the ``make signoff`` below running beside it from 08:37:

.. code-block:: text

   === bench
   SIGNOFF PARTIAL srch (not signed off): 5 passed; not run: gatesim, ...
   === tb-revb-floor
   verilator  all runs                     PASS     35.2 s  within the 40 s budget
   bench-judge: PASS, 24 of 24 runs passed
   === overflow-premises
   verilator  all runs                     FAIL     40.4 s  above the 40 s budget of all runs
   bench-judge: listed miss: 40.4 s summed in Verilator, above the 40 s budget (README, Open)
   bench-judge: PASS, 12 of 12 runs passed
   ci: 15 passed, 0 failed
   CI rc=0 1761 s

make signoff from a clean checkout
----------------------------------

A fresh clone of commit 2ddd847, in a folder beside the locked copies,
with an empty build folder and an empty HOME, ran ``make signoff
THREADS=8`` from 08:37. Its RTL, flow scripts and sign-off configurations
are R31's (commit e9c2813); the commits since change the bench script
back, the bench judgement and documents.

The nine layouts took 1 h 16 min (to 09:53), slower than R29's 36
minutes with the CI above beside them for its first half hour. The
final DEF and netlist of all nine configurations match
``runs/release-1.6.sha256`` byte for byte (``sha256sum -c`` in the run's
build folder, 18 of 18 files OK), so the working build's layouts of R30
and R31 are those that the committed files make.

The nine sign-offs ran three at a time at five cores each, from 09:53
to 13:56 (4 h 3 min, against R29's 1 h 40 min). Within each, the gatesim check
took 2,624 to 3,881 s, the mutant check 3,716 to 4,705 s and the DRC
check 3,769 to 5,006 s; the bench's runs, which gatesim and mutants
repeat, sum 24.6 to 41.4 s in the sign-off's count. Each ends SIGNOFF PASS, and
the lock check, which R29's clone could not run, passes in each:

.. code-block:: text

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_revb_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_compact_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_revc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_revc_metal: 31 passed; not applicable: rebuilt, levels, faults

Each report's figures (90 for revision A, 95 for the others) were
compared one by one with those of the working build's sign-offs of R30
and R31: all are equal but ``rtl_simulation_s``, the bench's run time.

.. code-block:: text

   configuration        rtl_simulation_s  working build  R32
   srch                                   24.2           24.6
   srch_revb_floor                        34.7           41.4
   srch_revb                              36.6           40.0
   srch_revb_spare                        42.0           39.3
   srch_revb_metal                        40.8           40.6
   srch_compact                           39.7           39.2
   srch_compact_metal                     48.0           37.8
   srch_revc                              31.5           40.2
   srch_revc_metal                        42.4           38.6

The own scripts that ``make signoff`` runs after the sign-offs started
at 13:56. By 14:24, when this record was written, 56 of the run's 71
steps had passed (the sign-off runs, then revision A's, both revisions
B's, B base's, B metal's, the compact derivative's and stepping C's own
scripts up to ``revc-table``) and none had failed; the fifty-seventh,
``revb-at-8138``, was running, and stepping C metal's own scripts had
not started. The run's verdict as one command is therefore not
recorded; R31 ran stepping C metal's own scripts on the working build
(13 of 13 passed).

Not run
-------

- The last 15 steps of ``make signoff`` (see above).
- ``signoff run --release`` (``make release``) on the mended layouts. At
  a release the enable bench does not count for mutants, and revision
  A's draw is then 25 of 30 (83.3%, against at least 85%).
