R21: compact base and compact metal
===================================

``make compact-layouts THREADS=8`` took the compact layout of R20
(45,265 cells) through the stages of B base and B metal: the merge rule's
patch on its routed netlist, the merge stage on its database as the
trial, the spare pool (compact base), the patch against compact base's
netlist and the metal step (compact metal). The merge-rule ECO needed
work first, and the pool found no room for general clusters.

Merge-rule patch on the compact netlist
---------------------------------------

The patch script (``flow/eco_merge_points.py``) finds the nets of the
start netlist that carry revision A's near test and tie loss by their
signatures, and rectifies them. Revision A's netlist carries each of them
on a net of its own. The compact layout's netlist is the floor-only
synthesis of the whole RTL, which folds valid_q and the compares into
later gates, and the attempts went as follows:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - 1. the script as for B base
     - stopped: no net carries near[15]
   * - 2. near rebuilt from valid_q and the distance test where no net
       carries it, and the loss of entry 0 from valid_q and the compare
       where no net carries goes_before
     - 249 cells; 484 compare points still differ on the check's seeds,
       all from one case, equal energies at the first near entry
   * - 3. as 2, each differing compare point given a copy of the target
       netlist's logic
     - dropped: 329 more cells (579 of 452), and 435 points still differ
       on other seeds, because the patch's own seed sees few such cases
   * - 4. as 2, every net that matches a target net except in the
       failing vectors replaced by a copy of that net's logic
     - correct (0 points differ), but 131 nets and 1,268 more cells
   * - 5. as 4, the three nets that the most other such nets follow from,
       the copy reusing nets of either polarity
     - kept: 3 nets, 46 cells, 0 compare points differ on seeds 2 to 4
       with 8,192 vectors each

Reading the differing vectors against a model of the path list's
decision showed that every one had equal energies at the first near
entry, and that no net of the patched netlist carried revision B's keep
or stay select of entries 0, 1 and 9: synthesis folds them into larger
gates, where no single net carries revision A's tie rule for the script
to find. The steps of attempts 2 and 5 run only where the start netlist
lacks those nets or under ``--folded-compares``, which the compact
targets give. Revision B's and B base's patches came out byte for byte
as before (edits and netlist compared with the build of R19's layouts).

.. code-block:: text

   near misses on seed 101: 40 vectors differ, 3 nets replaced, 46 cells, 10 pins moved
   cells added: 306, registers added: 0, cells removed: 33, pins rewired: 76
   budget: 306 of 452 (1% of 45278)
   signature check ... on 8192 vectors of each of seeds 2, 3, 4: 0 compare points differ
   (equivalence proof of the patched netlist: EQUIVALENT, exit 0)

The patch is 306 cells against 237 on the floor stage of revision A.

Trial, pool and metal step
--------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trial (merge stage on the compact layout)
     - 306 cells, 42 repair buffers; func setup slow +0.183 ns by the
       stage's own timing
   * - pool (compact base)
     - 356 targeted cells (306 patch cells, 42 repair buffers, 8 antenna
       diodes, same masters at the free filler site nearest their trial
       place, mean 1.5 um, largest 18.7 um) and 94 tie cells, 450 of the
       budget of 452; no cell moved; no general cluster
   * - metal step (compact metal)
     - 348 of 356 spares used (none of another drive), 8 diodes left;
       33 dead cells, their 100 inputs tied; 406 of 754 touched nets
       rerouted; 9 masks changed (Metal1 to Metal5, Via1 to Via4),
       TopVia1 and TopMetal1 unchanged; no cell added, removed, resized
       or moved

The pool takes its targeted part first and then clusters of eight
general gates while the budget lasts. The targeted part and its ties took
450 of the 452 cells, so no cluster was placed. The general part is
therefore missing from the compact pool: a later fix outside the merge
rule needs new base masks there.

Sign-off and own checks
-----------------------

Both configurations were signed off in the working checkout with
``--record``, which wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS srch_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS srch_compact_metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - compact base
     - compact metal
   * - func setup slow / typ / fast
     - +1.346 / +2.956 / +3.516 ns
     - +0.458 / +2.956 / +3.516 ns
   * - func hold slow / typ / fast
     - +0.274 / +0.166 / +0.092 ns
     - the same
   * - shift setup slow / typ / fast
     - +6.706 / +7.464 / +7.891 ns
     - the same
   * - shift hold slow / typ / fast
     - +0.154 / +0.060 / +0.012 ns
     - the same
   * - IR drop, power
     - 1.77% (21.3 mV) at 37.0 mW
     - 1.78% (21.3 mV) at 37.0 mW
   * - utilization, cells added / moved (sign-off frozen)
     - 63.39%, 442 / 0 (the 8 diodes not counted)
     - 63.39%, 0 / 0
   * - mutants all / control, coverage lines / branches
     - 90.0% / 85.0%, 100% / 99.1%
     - 86.7% / 85.0%, 100% / 99.1%

The list loop of compact metal meets setup at the slow corner with OCV
by +0.458 ns, against +0.589 ns in B metal. Its worst path runs from
``u_peak.cand_delay[1]`` through the delay subtractor (2.9 ns) and the
spare ``spare_list_249`` (NOR3 at 35 fF, 0.39 ns) to
``u_pathlist.delay_q[5][3]``.

The own checks passed on both: ``eco-checks-compact`` and
``eco-checks-compact-metal`` (cell count, frozen macros, pins, grid and
clock tree, floorplan and scan targets with the derivative's settings,
shift through every chain, clock figures per corner and region),
``eq-compact`` and ``eq-compact-metal`` (EQUIVALENT against the floor-only
RTL and revision B's RTL), the four-state reset runs, the site map's
fault test and the views (14 of 14 checks each; the two abstracts are the
same). The site map's fault test first failed on the compact layout: it
looked for free sites within 200 um of the core's middle, which lies in
the centre SRAM rows there. It now looks within 400 um, which finds the
same places on the floor stage.

The slow models of compact base and compact metal differ by more than
10 ps in clk_core's minimum period only (7.588 against 8.513 ns). Against
B base and B metal, whose outline differs, 628 of the 962 tables differ
(Hand-off views of the compact derivative compared).

The release runs on the same layouts (``signoff run ... --release -j 4``,
each in its own folder) passed as well:

.. code-block:: text

   SIGNOFF PASS srch_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_compact_metal: 31 passed; not applicable: rebuilt, levels, faults

The clean-checkout run is R22.
