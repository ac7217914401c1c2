R23: stepping C at 8.138 ns
===========================

Stepping C is revision B's RTL (both patches of ``eco/`` applied to a
copy in ``build/revc/src``) synthesized whole with clk_core at 8.138 ns,
and laid out anew in ``build/revc`` by revision A's floorplan, grid,
placement, tree and routing scripts with stepping C's own SDC
(``make revc-layouts THREADS=8``). The first layout met timing, so no
RTL change of the list loop was needed and no second layout was run.

Synthesis and placement
-----------------------

Synthesis gave 36,765 cells with 6,615 flops (revision B's whole
netlist at 8.68 ns: 36,618). Its own estimate ended at -1.135 ns on the
SRAM reads, as every synthesis of this block does, and at +0.09 ns on
the logic, the list loop among it (cand_delay to delay_q, +0.093 ns).

Placement was judged before the tree was built (slow corner, ideal
clocks, estimated wires):

.. list-table::
   :header-rows: 1

   * - class
     - revision A, 8.68 ns
     - stepping C, 8.138 ns
   * - utilization
     - 44.68%
     - 44.93%
   * - path-list loop
     - +0.516
     - +0.332 (u_peak.cand_delay[0] -> u_pathlist.energy_q[5][21])
   * - SRAM read
     - +1.168
     - +0.684 (profile SRAM -> u_profile.old_word[63])
   * - energy
     - +1.451
     - +1.085
   * - path report
     - +2.142
     - +1.930
   * - sample inputs
     - +3.827
     - +2.838

With every class positive at placement and the SRAM reads inside the
0.73 to 0.77 ns that the specification derives, the layout went on.
Global route ended with 8 tracks of overflow after the first routes
and none after rerouting. The routed layout had 45,874 cells, flow
slack +0.735 / +2.622 / +3.071 ns setup and +0.237 / +0.149 / +0.083 ns
hold (slow / typ / fast), and no antenna, DRC or wiring fault.

Pool
----

The general pool (``flow/spare_plan.py --general``) put 22 clusters on
free sites of the routed layout by B base's stage: one at every unit
that exists once, at the two tap lines, four in each lane band and three
beside the path list's registers. Each holds two inv_1, nand2_1, nor2_1,
a21oi_1, o21ai_1, mux2_1, xor2_1, buf_2, buf_4, dlygate4sd3_1, an
antenna diode and two sdfrbpq_1 scan flops, with every input on a tie
cell. With 8 diodes by the path list's energy registers that is 316
cells and 88 ties, 404 of a 1% budget of 458, 44 of them flops.

.. code-block:: text

   spares: 316 cells and 88 ties added, 404 in all
   distance from target: mean 22.4 um, largest 219.9 um
   old cells moved, resized or removed: 0
   routing checks: 0 antenna, 0 DRC, 0 wiring
   masks changed: 7 (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)

The own clock figures, floorplan check and shift run first failed on the
pool: the spare flops are clocked by no clock and sit on no chain. Each
of the three now leaves out a flop only if its name begins with
``spare_``, every
input is on a tie cell and Q is unloaded, and counts the 44 that it
leaves out. ``make spare-flops-fault-revc`` unties one spare's D pin and
each check fails on it.

Sign-off
--------

``signoff run signoff/srch_revc.toml --record`` on this build:

.. code-block:: text

   SIGNOFF PASS srch_revc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typ
     - fast
   * - func setup (ns)
     - +0.750
     - +2.697
     - +3.140
   * - func hold (ns)
     - +0.260
     - +0.154
     - +0.082
   * - shift setup (ns)
     - +4.587
     - +5.950
     - +6.745
   * - shift hold (ns)
     - +0.172
     - +0.071
     - +0.019
   * - clk_core insertion (ns, own)
     - 2.119
     - 1.319
     - 0.872
   * - clk_core skew (ns, own)
     - 0.342
     - 0.214
     - 0.155

The worst setup path in the sign-off is the profile SRAM's read into
u_profile.old_word[63]. The list loop's worst path is +0.683 ns in the
flow's own report of the routed layout (``make path-classes-revc``),
u_peak.cand_delay[3] through the distance subtractor and the insertion
select to u_pathlist.energy_q[5][22], against -0.304 ns for revision B's
layout at the same clock in the same report (R24). The worst hold is
rst_core_n to the first stage of its synchronizer in shift mode at the
fast corner, +0.019 ns (revision A +0.066 ns).

Power is 39.7 mW (internal 32.0, switching 7.8, clock 12.3 mW) with the
locked workload at 8.138 ns, whose sample every 15 cycles is about 7%
more capture activity than 122.88 MHz gives. IR drop is 2.11% (25.4 mV)
on revision A's grid, against 2.17% in revision A. Utilization is
46.12%, DRC clean (density not checked), LVS clean, mutants 86.7% and
control mutants 85.0%, line coverage 100% and branches 99.1%.

Own scripts on this build: ``eco-checks-revc`` (5 of 5), ``eq-revc``
(EQUIVALENT against revision B's RTL), ``four-state-revc``,
``spare-sites-fault-revc``, ``spare-flops-fault-revc``,
``revc-feed-points`` (214 VDD and 208 VSS points, equal to revision A's)
and ``views-C`` (14 of 14). The abstract has revision A's size, pins,
shapes and obstructions; antenna figures differ on 111 pins.

Release run
-----------

``signoff run signoff/srch_revc.toml --release`` on the same build,
after the record was committed:

.. code-block:: text

   SIGNOFF PASS srch_revc: 31 passed; not applicable: rebuilt, levels, faults
