R04: scan chains stitched in placement
======================================

The placement stage now stitches the scan flops after the first global
placement (``flow/scan_stitch.tcl``), rebuilds the scan_en tree by
location and repairs the design once more before detailed placement.
Commit 7029f9a, 24 lanes, four threads.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - clk_core
     - 781
   * - 1 to 7
     - clk_core
     - 780 each
   * - 8
     - pclk
     - 332

The ten synchronizer first stages stay plain flops on no chain. Each scan
output passes an AND with test_mode, so it is low in functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - R03
     - R04
   * - cells
     - 40,500
     - 42,686
   * - cell area (um2)
     - 728,565
     - 748,373
   * - utilization
     - 45.48%
     - 45.97%
   * - worst setup slack, func, slow corner
     - +0.661 ns
     - +0.664 ns
   * - scan_en, port to farthest SE pin
     - 3.45 ns, 14 levels
     - 0.75 ns, 4 levels

The stitch removed the tie cell that had held 6,573 scan inputs. The
repair after stitching also split constant nets into tie cells and
buffered some unrelated nets, about 2,200 cells in all.

Shift mode at 40 ns (``make shift-timing``, placement estimate, ideal
clocks): every scan port is timed on its chain's clock at 10 ns with more
than 27 ns of slack, and check_setup is clean. The first run showed
-3.725 ns setup on four paths from presetn to the enable synchronizers,
which test mode resets straight from the port: the crossing bound of
8.68 ns had been applied to the port's 10 ns budget. The bound now starts
at pclk registers, and setup in shift mode is +6.358 ns. Hold in shift
mode is -0.580 ns at the slow corner on 226 endpoints, all of them SRAM
inputs, the hold that the plan expects the clock-tree stage to repair.
The worst hold on a scan data pin is +0.064 ns at the fast corner.

The shift test (``make scan-shift``) shifts a pattern through each chain
of the placed netlist from an unknown start and checks every flop in
order: all nine pass. On a copy with two flops of chain 3 swapped and
chain 6 cut it fails on exactly those chains. The placed netlist is still
proved equal to the RTL with scan_en held at 0.
