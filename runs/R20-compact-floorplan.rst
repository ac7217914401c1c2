R20: compact derivative, floorplan and layout before the pool
=============================================================

The compact derivative lays the floor-only netlist
(``build/revb_floor/synth/srch.v``, the existing synthesis of the RTL
with the floor patch) anew in the 2,200 x 1,400 um slot. ``make
compact-layout THREADS=8`` runs the stages of revision A with the
derivative's own floorplan, grid and placement scripts
(``flow/compact/``) in ``build/compact``. The first floorplan, which the
specification derives (Compact derivative), was judged at placement and
at global route and was kept, so there was one attempt.

The grid's TopMetal1 offset was first written as 22.34 um less half a
strap, which left 20.34 um to the west core edge and 24.34 um to the
east. It was set to 22.34 um, the same on both edges, before any figure
below was taken.

Placement
---------

The placement estimate (``build/compact/place/place_report.txt``) and the
region report (``make compact-regions``, ``flow/compact/regions.tcl``, at
placement and on the routed layout):

.. code-block:: text

   utilization          61.82 %   (cells 747,315 um2, SRAMs 1,106,741 um2)
   worst slack           0.533 ns (slow, placement estimate, ideal clocks)
   path-list loop        0.533 ns u_peak.cand_delay[0] -> u_pathlist.energy_q[10][4]
   SRAM read             1.178 ns

   region          size um     rows um2    cells um2  density
   corridor        70x1376        96469        13038    13.5%
   band L         1310x284       366500       174039    47.5%
   band U         1310x280       361548       181752    50.3%
   east region    799x1173       936547       378486    40.4%
   global-route congestion markers: 0 (in every region)
   Tightest area (2102.4, 892.8) (2131.2, 921.6) um: 89% of what detailed routing can fill

The global route at placement overflowed by 6,495 tracks on its first
routes and by none after four extra iterations. The tightest area lies in
the east region beside the path list. The placement picture showed the
bands filled from the corridor to the east region, the east region filled
below the profile SRAM except a strip along its east edge and its south
corner, and the corridor nearly empty, as in revision A.

Routed layout
-------------

The clock tree, routing and finish of revision A ran unchanged. The clock
builder found the rows by query and put the spines along the new bands.

.. list-table::
   :header-rows: 1

   * - figure
     - B base (R19)
     - compact layout before the pool
   * - die
     - 2,596.80 x 1,632.96 um
     - 2,199.84 x 1,398.60 um (3,076,696 um2)
   * - utilization, routed
     - 45.87%
     - 63.25% (cells 790,197 um2)
   * - band L / band U / east region density, routed
     - 28.9 / 34.1 / 27.9%
     - 50.9 / 53.5 / 42.3%
   * - global route: first routes, final overflow
     - 
     - 7,160 tracks, 0 after six iterations
   * - wire length (sign-off)
     - 
     - 2.140 m
   * - clk_core insertion / skew, slow, placement estimate
     - 
     - 2.063 / 0.282 ns
   * - func setup slow / typ / fast (sign-off)
     - +1.208 / +3.248 / +3.700 ns
     - +1.346 / +2.956 / +3.516 ns
   * - func hold slow / typ / fast (sign-off)
     - +0.251 / +0.154 / +0.083 ns
     - +0.274 / +0.166 / +0.092 ns
   * - shift hold fast (sign-off)
     - +0.067 ns
     - +0.012 ns
   * - IR drop, power
     - 2.17% at 38.2 mW
     - 1.78% (21.3 mV) at 37.0 mW

The region densities of B base are read by the same script on its routed
database; there its east region is 1,196 um wide, and the area east of the
profile SRAM counts in no region. The worst setup path of the layout is an
SRAM read (``u_sram_a0_s0_b0`` to ``u_reader.g_antenna[0].g_side[0].data[6]``,
+1.346 ns), and the worst hold path is ``rst_core_n`` to the core reset
synchronizer's first stage in shift mode at the fast corner (+0.012 ns,
against +0.066 ns in revision A).

The floorplan check with the derivative's targets
(``make check-floorplan-compact``) passed on the routed DEF with the
stitch's chain record: core 2,179.68 x 1,375.92 um, aspect 1.584, slot,
utilization, rows, halos, keep-outs, pin sides and revision A's pin order,
nine chains (782 or 783 flops on clk_core, 348 on pclk). Its fault test
(``make floorplan-fault-compact``) failed each planted fault, among them
a die 100 um wider and one 100 um taller than the slot, revision A's
layout held to the derivative's targets, and two report pins swapped.

Sign-off of the layout before the pool
--------------------------------------

``signoff run signoff/srch_compact.toml -j 5`` on a copy of this layout in
``build/compact/base`` (a working run, not a result of the release):
28 checks passed, among them bench, mutants, coverage, gatesim, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, DRC (density
not checked), LVS, slack, clocks, electrical and IR. Three failed for
the run's own set-up: frozen (its start is the layout itself),
the pool's goals (no cells_added or cells_moved without a frozen start)
and record (no row for ``srch_compact`` yet).

Not done here: the pool, the metal step and their sign-off (R21).
