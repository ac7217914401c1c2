R02 and R03: first placements on the plan's outline
===================================================

Both runs took the synthesized netlist through floorplan, scan-flop swap,
power grid, global and detailed placement on the plan's first outline
(core 2,542.08 x 1,587.60 um), eight or four threads, with the slow-corner
estimate of ``flow/report_place.tcl``. Floorplan and grid take about 3 s,
placement under 10 s.

.. list-table::
   :header-rows: 1

   * - figure
     - R02, 32 lanes
     - R03, 24 lanes
   * - cells after placement
     - 45,688
     - 40,500
   * - cell area (um2)
     - 839,920
     - 728,565
   * - utilization, cells and SRAMs over the core
     - 48.23%
     - 45.48%
   * - worst setup slack, slow corner
     - +1.135 ns
     - +0.661 ns
   * - WNS, TNS
     - 0, 0
     - 0, 0

Worst path of each class in R03 (slack in ns):

.. code-block:: text

   SRAM read         1.125  u_sram_a1_s1_b2.u_macro/A_DOUT[25] -> u_reader...data[89]
   SRAM inputs       5.864  u_capture...address[5] -> u_sram_a0_s1_b0.u_macro/A_ADDR[5]
   path-list loop    0.661  u_peak.cand_energy[2] -> u_pathlist.energy_q[10][2]
   energy            1.658  u_energy.antenna_0[1] -> u_energy.energy[25]
   code broadcast    5.844  u_codegen.code_i -> g_group[2].u_group_a0.group_code_i
   pclk to clk_core  6.458  u_rst_apb...second_stage -> u_enable_sync.first_stage[0]/RESET_B
   clk_core to pclk  7.477  u_status_xfer.hold_data[14] -> u_status_xfer.dst_data[14]

Placement repair added about 4,100 cells at 24 lanes, most of them on
scan_en (a buffer tree) and on the reset nets, which the placement repair
builds as long chains. The clock tree and its repair will rebuild those.

At 32 lanes the utilization was above the floorplan check's band (44 to
48%). At 24 lanes, the lane count that R01 chose by cell count, the design
sits 0.5 points under the plan's 46%.

In the layout picture the west corridor is nearly empty: the placer put
the capture packers into the bands next to their SRAMs, and antenna 1's
lanes start about 430 um east of the west edge. The cells of one antenna
stay in its own band, and the energy unit sits where the bands meet, as
planned.

Not yet judged here: hold (no clock tree), routing congestion, and the
scan chains (the flops are swapped, their scan inputs tied until the
chains are stitched).
