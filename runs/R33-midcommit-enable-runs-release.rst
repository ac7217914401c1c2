R33: test=midcommit's window D, the enable bench's missed-count and held-clock runs, and release runs of the nine layouts
=========================================================================================================================

The specification's testbench
-----------------------------

The specification's testbench gained a case at the end of
``test=midcommit``: window D leaves a full side and an unused commit
waiting with SEARCH_EN clear for 1,500 clk_core cycles, and the window
must start at once when SEARCH_EN is written. Commit 306c50e copies it;
``signoff lock`` then passes (228 locked files, none changed). The ECO
testbench patches (``eco/floor_tb.patch``, ``eco/merge_tb.patch``,
``eco/overflow_tb.patch``) apply to it unchanged.

Runs with that testbench, on the working build:

.. code-block:: text

   make bench THREADS=4 (306c50e)          lock, design, bench 16/16, coverage, mutants: PASS (SIGNOFF PARTIAL, as --only gives)
   tb/run_bench.sh all, revision A         25 passed, 0 failed; Verilator 22.6 s summed, within the 40 s budget
   make tb-revb THREADS=4 (5929a2f)        25 passed, 0 failed; Verilator 33.7 s; bench-judge: PASS, 24 of 24 runs passed
   make tb-revb-floor THREADS=4 (306c50e)  25 passed, 0 failed; Verilator 35.7 s; bench-judge: PASS, 24 of 24 runs passed

test=midcommit passed in both simulators in each. The first ``make
tb-revb`` at 306c50e summed 42.6 s in Verilator, every run passing, and
the target stopped on the bench script's own exit status before the
bench judgement ran: the recipe ran the script and ``cat`` as one line
under ``-e``. Commit 5929a2f gives the verdict to the judgement in
``tb-revb`` and ``tb-revb-floor``, as ``overflow-premises`` already did.

Revision A's mutant draw
------------------------

In ``make bench`` at 306c50e the sign-off's draw of revision A is 26 of
30 over all modules and 16 of 20 in control logic (86.7% and 80%), the
same by the main bench alone, which is what binds at a release. Mutant 2
(the clk_core copy of SEARCH_EN held at 1) is now caught by the main
bench's test=midcommit; before, only the enable bench caught it, and the
main bench alone caught 25 of 30. The survivors:

.. code-block:: text

   survivor 1 (all): rtl/srch_ctrl.sv:159: the case match for 'CORRELATE: begin' stuck at 0
   survivor 6 (all): rtl/srch_apb.sv:105: u_apb.commit_busy stuck at 0 in 'commit_waiting | commit_busy'
   survivor 29 (all): rtl/srch_ctrl.sv:208: u_ctrl.position[4] stuck at 0 in 'position <= 9'd1'
   survivor 30 (all): rtl/srch_pathlist.sv:116: 'removed_two[i] & pushed[i]' stuck at 0
   survivor 93 (control): rtl/srch_peak.sv:173: '~scan_start' stuck at 1 in 's1_valid & ~scan_start'
   survivor 98 (control): rtl/srch_apb.sv:212: u_apb.stat_valid stuck at 1 as the condition of 'end else if (stat_valid) begin'
   survivor 107 (control): rtl/srch_peak.sv:89: u_ctrl.scan_start stuck at 0 as the condition of 'end else if (scan_start) begin'
   survivor 108 (control): rtl/srch_profile.sv:80: '~read_word[9]' stuck at 1

1, 29, 30, 93, 107 and 108 are revision B's survivors, reasoned
unreachable in the testbench notes. 6 and 98 were read from the RTL:

- Mutant 98 loads the SLOTS missed count from the status crossing's
  held word in every cycle. The held word is not cleared by a core reset,
  and nothing changes in clk_core after the release, so no snapshot
  replaces it: after rst_core_n alone the mutant shows the count from
  before the reset, where the RTL shows 0. No run of the main bench
  reads SLOTS there with a missed count held.
- Mutant 6 drops COMMIT_BUSY from the COMMIT_WAITING bit. With both
  clocks running the loaded event of a prompt window comes after
  COMMIT_BUSY has fallen (at least 3 clk_core cycles and 1 pclk cycle
  later, counted in the testbench notes), so the term changes nothing.
  When clk_core stops after the load has been sent, the acknowledge's fall
  waits while the load reaches pclk. Revision B's test=apb stops clk_core
  in that way and catches this mutant in revision B's draw
  (``STATUS has COMMIT_BUSY without COMMIT_WAITING`` in its mutant run 6);
  revision A's bench does not stop clk_core.

The enable bench's new runs
---------------------------

Commit 81a4aac adds two runs to ``tests/enable_tb.sv`` and lists them in
every sign-off configuration:

- ``+missed``: both sides full, two to five strobes that find no free
  side, rst_core_n alone; SLOTS must read 0 for 1,000 pclk cycles, and the
  next strobe must capture as slot 0.
- ``+held``: eleven prompt loads with clk_core stopped 6 to 16 cycles
  after the commit, twelve STATUS reads each; COMMIT_BUSY must never read
  without COMMIT_WAITING, and some read must find BUSY and COMMIT_BUSY
  together. rst_core_n alone ends each window before it reports.

.. code-block:: text

   Verilator, revision A    +seed=1 +missed, +seed=2 +missed, +seed=1 +held, +seed=2 +held: BENCH PASS (22 overlapping reads in each held run)
   simulator, revision A    +seed=1 +missed, +seed=3 +missed, +seed=1 +held (33), +seed=4 +held (22): BENCH PASS
   Verilator, revb, revb_floor, revc, revc_metal sources: +seed=1, +seed=1 +missed, +seed=1 +held: BENCH PASS
   mutant 98 by hand, both simulators, +missed: BENCH FAIL ... SLOTS side0 slot=0 side1 slot=0 missed=4 (0x00040000) after 1 reads, expected 0x00000000
   mutant 6 by hand, both simulators, +held: BENCH FAIL clk_core held 9 cycles after a commit ... STATUS has COMMIT_BUSY without COMMIT_WAITING: side0=3 side1=0 busy=1 commit_busy=1 commit_waiting=0

``signoff run signoff/srch.toml --only design,coverage,mutants`` at
81a4aac's content: coverage 100% of lines and 99.1% of branches; mutants
27 of 30 and 17 of 20 (90% and 85%). Mutant 6 is caught by
``enable_tb.seed=1,held``, mutant 98 by ``enable_tb.seed=1,missed`` and
mutant 2 by ``test=midcommit``. By the main bench alone the figures stay
86.7% and 80%.

Commit 5b75550 adds ``tests/enable_faults.py`` (``make enable-faults``,
a CI step): the two mutants written by hand into copies of revision A's
RTL must fail their runs, and the unchanged RTL must pass all three. On
the working checkout, with ``--control`` (a change that alters nothing):

.. code-block:: text

   ok   unchanged RTL passes 3 runs
   ok   mutant 6: COMMIT_WAITING without the COMMIT_BUSY term: caught by +seed=1 +held (+seed=1: PASS, +seed=1 +missed: PASS, +seed=1 +held: FAIL)
   ok   mutant 98: missed count loaded in every cycle: caught by +seed=1 +missed (+seed=1: PASS, +seed=1 +missed: FAIL, +seed=1 +held: PASS)
   MISS control: no change: +seed=1 +held passed (+seed=1: PASS, +seed=1 +missed: PASS, +seed=1 +held: PASS)
   enable-faults: 2 of 3 faults caught
   (exit status 1, as it must; make enable-faults-control passes on it)

With an RTL copy in which the mutant-6 line is written the other way
round, the script stops with exit status 2 (``... occurs 0 times in
srch_apb.sv, not 1``).

Release runs
------------

``make release`` at 5929a2f (``signoff run --release`` for each of the
nine configurations, three at a time, five jobs each) on the working
build, whose 18 final DEFs and netlists match ``runs/release-1.6.sha256``
(``sha256sum -c``: 18 of 18 OK). The enable bench then had its single
run; at a release it counts for neither coverage nor mutants. Started at
16:11, the first seven ended by 18:16.

Stepping C and stepping C metal ran first on stale sources: their
patched RTL and testbench in ``build/revc/src`` and
``build/revc_metal/src`` dated from before 306c50e, because ``make
release`` did not run the source stages and only ``tb-revb`` and
``tb-revb-floor`` had refreshed those of revision B and B without the
merge rule. Stepping C's release run ended SIGNOFF FAIL on mutants alone:
25 of 30 (83.3%), with mutant 2 (the clk_core copy of SEARCH_EN held at
1) among the survivors, as on the testbench without window D. Stepping C
metal's ended SIGNOFF PASS with 26 of 30. ``make revc-sources
revc-metal-sources`` then copied and patched them anew (the RTL the same,
file for file, as revision B's for stepping C), and both release runs
were made again at six jobs each, 18:26 to 19:01. Commit 029b330 makes
``signoff-runs`` and ``release`` run the four source stages first.

The verdicts (last lines of ``build/signoff/release_*.log``):

.. code-block:: text

   srch: SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   srch_revb_floor: SIGNOFF PASS srch_revb_floor: 31 passed; not applicable: rebuilt, levels, faults
   srch_revb: SIGNOFF PASS srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   srch_revb_spare: SIGNOFF PASS srch_revb_spare: 31 passed; not applicable: rebuilt, levels, faults
   srch_revb_metal: SIGNOFF PASS srch_revb_metal: 31 passed; not applicable: rebuilt, levels, faults
   srch_compact: SIGNOFF PASS srch_compact: 31 passed; not applicable: rebuilt, levels, faults
   srch_compact_metal: SIGNOFF PASS srch_compact_metal: 31 passed; not applicable: rebuilt, levels, faults
   srch_revc: SIGNOFF PASS srch_revc: 31 passed; not applicable: rebuilt, levels, faults
   srch_revc_metal: SIGNOFF PASS srch_revc_metal: 31 passed; not applicable: rebuilt, levels, faults

Every figure of every release run equals that of the configuration's
sign-off in R30 or R31 except the bench's run time (rtl_simulation_s,
24.5 to 40.6 s). The mutant draws at a release, by the main bench alone:

.. code-block:: text

   configuration        all modules        control logic
   srch                 26 of 30 (86.7%)   16 of 20 (80%)
   srch_revb_floor      27 of 30 (90%)     17 of 20 (85%)
   srch_revb            26 of 30 (86.7%)   17 of 20 (85%)
   srch_revb_spare      27 of 30 (90%)     17 of 20 (85%)
   srch_revb_metal      26 of 30 (86.7%)   17 of 20 (85%)
   srch_compact         27 of 30 (90%)     17 of 20 (85%)
   srch_compact_metal   26 of 30 (86.7%)   17 of 20 (85%)
   srch_revc            26 of 30 (86.7%)   17 of 20 (85%)
   srch_revc_metal      27 of 30 (90%)     17 of 20 (85%)

The bars are 85% and 70%. Revision A's draw keeps mutants 6 and 98,
which only the enable bench catches.

Function checks with the new enable bench
-----------------------------------------

``signoff run --only design,coverage,mutants`` with the three enable
runs (81a4aac's configurations) for all nine configurations: revision A
as above, and the others after their sources were refreshed (the last
four at 060f018, beside CI):

.. code-block:: text

   configuration     coverage (lines, branches)   mutants (all, control)   caught by an enable run
   srch              100%, 99.1%                  27/30, 17/20             6 (held), 98 (missed)
   srch_revb_floor   100%, 99.13%                 27/30, 17/20             none
   srch_revb         100%, 99.13%                 26/30, 17/20             none
   srch_revc         100%, 99.13%                 26/30, 17/20             none
   srch_revc_metal   100%, 99.14%                 27/30, 17/20             none
   srch_revb_spare   100%, 99.13%                 27/30, 17/20             none
   srch_revb_metal   100%, 99.13%                 26/30, 17/20             none
   srch_compact      100%, 99.13%                 27/30, 17/20             none
   srch_compact_metal 100%, 99.13%                26/30, 17/20             none

Every run was SIGNOFF PARTIAL, as ``--only`` gives, with the three
checks passed. The first runs of stepping C and stepping C metal, on the
stale sources, were stopped and made again.

CI
--

CI of 029b330 from a fresh clone in a folder beside the locked copies,
with an empty HOME, at eight cores, with two of the function checks above
running beside it: 16 of 16 steps passed in 1,964 s (``ci: 16 passed, 0
failed``). ``enable-faults`` caught 2 of 2 faults; ``tb-revb-floor``
summed 38.9 s and ``overflow-premises`` 37.7 s in Verilator, within the
40 s budget this time. An earlier CI of 5929a2f was stopped at its fifth
step, since the commits after it change the enable bench.

Open
----

- No ``make signoff`` from a clean checkout has ended as one command
  since the mend: R32's own scripts had 15 of 71 steps unrun at its
  stop. So these release runs, on the working build, do not yet make a
  release 1.6.
- The nine sign-offs without ``--release`` were not run again whole
  with the enable bench's new runs; only their function checks were.
- At a release, revision A's mutant 6 and 98 survive: only the enable
  bench, which a release does not count, catches them.
