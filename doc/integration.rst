Searcher integration notes
==========================

These notes give what the chip needs to place, feed, clock and test the
searcher block ``srch``. Ports and registers are in the Searcher interface,
and the design in the Searcher specification.

Outline and pins
----------------

The block is a rectangle with its long edge east-west. Its core lies about
10 um inside the die. Signal pins sit at the die edge, on Metal2 on the
south edge and Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - smp_data, smp_valid, smp_slot, at mid-height, facing the RX filter
   * - east
     - rpt_data, rpt_valid, rpt_ready, facing the rake finger manager
   * - south
     - APB (paddr, psel, penable, pwrite, pwdata, prdata, pready,
       pslverr), irq_done, clk_core, rst_core_n, pclk, presetn, scan_en,
       test_mode, scan_in, scan_out
   * - north
     - none

Signals inside the block use Metal1 to Metal5. The chip may route over the
block on TopMetal2 only.

Power
-----

- The block's supply pins are its TopMetal1 straps of VDD and VSS, 4 um
  wide, vertical, one of each net about every 100 um.
- The chip feeds the block where its own TopMetal2 straps cross them. The
  block's IR-drop figure assumes horizontal chip straps at a pitch of
  200 um per net, VDD at y = 50 + 200k um and VSS at y = 150 + 200k um
  from the die's south edge, with a via array at every crossing.
  ``flow/power_sources.py`` turns this into the feed points of the
  sign-off run.
- The static drop inside the block is held to 3% of the supply. The chip's
  own drop down to the TopMetal2 straps adds to it, so the chip must keep
  its share within its own budget.

Clocks
------

- clk_core, 115.2 MHz, and pclk, 50 MHz, are asynchronous to each other.
  Both enter on the south edge.
- The clk_core insertion delay is at most 3.0 ns and its skew at most
  0.6 ns over every flip-flop and SRAM clock pin, so the chip can balance
  clk_core with the rake and descrambler blocks. The measured figures of
  each revision stand in its sign-off record.
- Port budgets count from the mean clock arrival at the block's
  registers: sample inputs 3.5 ns, path report 3.9 ns (rpt_ready 3.9 ns),
  APB 10 ns, at 8.68 ns and 20 ns.

Resets
------

Both resets are asserted asynchronously and must be held low for at least
80 ns. Either may be asserted alone. The chip needs no ordering between
them.

Test
----

- Modes: func (scan_en 0, test_mode 0) and shift (both 1, both clocks at
  40 ns).
- Nine scan chains: scan_in[i] to scan_out[i], chains 0 to 7 on clk_core
  and chain 8 on pclk. Scan outputs are low while test_mode is 0.
- Stuck-at capture pulses one clock per capture cycle, never both.
- The SRAMs' BIST ports are tied inactive. Memory test goes through the
  functional path.

Views
-----

Each revision hands over the GDS, a LEF abstract, Liberty views for the
slow, typical and fast corners, the netlist, the SPEF and the SDC of each
mode, built by ``make`` from the repository.
