R09: merge-rule ECO on the routed netlist of revision A
=======================================================

``make eco-merge-A`` computes the merge-rule change of revision B as edits
of revision A's routed netlist (``build/final/srch.v``, 45,221 cells), and
proves the patched netlist equal to the RTL with the merge patch alone. The
floor ECO is not part of this run.

The patch is built at the RTL signals that change, not by copying cones
from a new synthesis. Nets are found by their values on random register
states (8,192 vectors, with register words drawn close to each other so
that delays fall near each other and energies tie). Each patch piece is a
small module over the nets found, synthesized for area and spliced in.

- Near (16 entries). The distance of 24 is the distance of 32 with the
  band 25 to 32 removed. Within 32 the band is fixed by the low six bits
  of cand_delay - delay_q, so each entry gets near_b = near_a & ~band,
  built from bit 5 of the difference and the low compares where nets
  carry them (8 to 23 cells an entry). Where a net carries the distance
  test without valid_q, that net is rectified in place of near.
- Merge loss. B compares with goes_before. Synthesis spread A's loss
  (cand_energy below energy_q[i]) over nets gated by near, by the first
  near entry, by no near entry above, and ungated, and took partial ORs of
  them into the shift selects. Every gated form that still has loads is
  rebuilt as the same gate AND ~goes_before[i] (1 or 2 cells). Loads that
  build goes_before themselves keep the old net.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 237 (budget 452, 1% of 45,221)
   * - cells removed
     - 38
   * - pins rewired
     - 69
   * - signature check, seeds 2 to 4, 8,192 vectors each
     - 0 of 752 path-list points differ
   * - equivalence to the merge-patched RTL
     - EQUIVALENT (exit 0), 8 s
   * - wall time of the ECO script
     - 142 s

How we got there
----------------

- A first patch took the tie case out of accept and insert alone. It
  passed the signature check on one seed, but other seeds showed 26 to
  301 points differing, and equivalence gave no proof (exit 2) after
  7 minutes, with all 752 path-list points named. The cause was the
  partial ORs of the loss nets, which reach the shift selects without
  passing accept.
- Rectifying the ungated loss net of an entry closed a loop, because the
  same net builds goes_before. Such loads are now skipped.
- ``make eco-merge-fault`` runs the same signature check on the unpatched
  routed netlist and must see it fail. It does, with 752 points.

Not checked
-----------

- No timing was run on the patched netlist. The patch deepens the near
  and loss logic of the one-cycle list loop by two to four cells.
- The edits have not been placed or routed, because the apply script of
  the ECO flow was not available here.
- The merge ECO on the floor-patched netlist was not run, because the
  floor ECO does not exist yet.
