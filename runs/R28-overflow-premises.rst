R28: the premises of stepping C metal's two surviving OVERFLOW faults
=====================================================================

Two faults planted by hand in stepping C metal's OVERFLOW register
survive the bench (the set term without cand_valid; the set given
priority over the list's clear). Each can act only in a cycle of its own
kind (``tb/README.rst``, "Stepping C metal's OVERFLOW register"). A
monitor, ``tb/overflow_monitor.sv``, is bound into the path list and
counts those cycles over the twelve bench runs of
``designs/srch_revc_metal.json`` in Verilator; ``tests/overflow_premises.sh``
sums them and fails on any, on a run that fails, on a missing or
unparsed monitor line, and when the runs never set the flag or never hold
a full list without a candidate.

On the working build (``THREADS=8``; stepping C metal's sources are those of R27, and the
monitor and script are those of commit 71a74a1):

.. code-block:: text

   verilator  all runs                     PASS     14.9 s  within the 40 s budget
   13 passed, 0 failed
   monitor over 12 runs: sets=478 full_no_candidate=203085 idle_full=0 set_clear=0
   overflow-premises: PASS

``make overflow-premises-fault`` plants one fault for each kind in a copy
of the RTL, and the monitor failed on both:

.. code-block:: text

   fault 1: the monitor reports 13 idle_full cycles (failed, as it must)
   fault 2: the monitor reports 34 set_clear cycles (failed, as it must)
   overflow-premises-fault: PASS

Fault 1 loads cand_delay in every cycle, not only when a candidate is
done; fault 2 drives the list's clear also by every set. The first
attempt at fault 2 did not plant (the replacement held the delimiter of
the edit), and the script reported it as a failure; the edit is now a
plain string replacement.

``overflow-premises`` takes 2 min 48 s and joins CI; the fault test
(5 min 43 s) joins ``make signoff``'s own steps, after the clean-checkout
run R27, which therefore did not run it. This is evidence over the
bench's runs, not a proof that the two faults are equivalent.
