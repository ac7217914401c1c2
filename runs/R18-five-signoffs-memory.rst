R18: five sign-offs side by side from a clean checkout, one killed
==================================================================

A fresh clone of commit d51ba2c, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=8``. It built all five layouts (revision
A, both ECO stages, the spare pool and the metal step), byte for byte those
of the working checkout (R16, R17), and then started the five sign-offs
side by side at ``SIGNOFF_JOBS=3`` each.

Three minutes in, the kernel ran out of memory and killed revision B's
sign-off (the ``srch_revb`` process, 5.8 GB resident):

.. code-block:: text

   Out of memory: Killed process 7933 (python3) total-vm:10250588kB, anon-rss:5788320kB
   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_floor: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  grid         7 of 7 items passed, 435 s
   sign-off of srch_revb did not pass
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 29 passed, 1 failed
   exit 2 after 5019 s

The other four ran to SIGNOFF PASS, and every own script of the five
revisions passed: eco-checks of each stage (5 of 5 each), the proofs of
the five routed netlists (EQUIVALENT), the four-state runs, the site-map
fault test, the picture and the pool table, the five views (14 of 14 each),
``revb-unchanged`` and the views comparison with its fault test. Three
sign-offs side by side had fit in R14. ``make signoff`` now runs at most
three at a time (``SIGNOFF_PARALLEL=3``, 5 cores each), and R19 repeats
the whole run from a clean checkout of that commit.

Release runs of B base and B metal
----------------------------------

On this build, ``signoff run --release`` of the two new configurations
first ran side by side (``-j 3`` each) with their OOM score raised, so
that the kernel would pick them before R19's runs. Once R19's first three
sign-offs were running beside them, the kernel killed both, as intended.
They then ran again one at a time (``-j 4``), beside R19's last two
sign-offs:

.. code-block:: text

   SIGNOFF PASS srch_revb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults   (27 min)
   SIGNOFF PASS srch_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults   (25 min)

Their DRC ran the main rules of the kit's deck ("the kit's extra rules
were not run: this is a release of over 10,000 cells", "density was not
checked"). The release runs of revision A, revision B without the merge
rule and revision B were not repeated here (R14).
