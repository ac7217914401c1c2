R07: SRAM clock leaves against their input registers
=====================================================

``make sram-branches THREADS=4`` traced every input of the 13 SRAMs back to
its first registers on the routed layout of R06 (commit 46ad814). It reads
wires extracted in the same session with the kit's maximum rules (slow
corner) and minimum rules (typ and fast). Skew is the SRAM's late clock
arrival minus that of each input register, given as the smallest and
largest value.

No SRAM shares a leaf buffer with any of its input registers. Each capture
SRAM is on the gated branch of its row, as its 43 registers are, but on a
leaf of its own. The profile SRAM hangs on tap u_6, while 32 of its 86
registers are on tap u_7. Every SRAM is clocked 0.15 to 0.36 ns ahead of
its registers at the slow corner, and 0.06 to 0.13 ns at the fast one.

We then tried the obvious fix in the clock-tree script: the SRAM clock pins
were taken off before the tree was built and each was hung afterwards on the
leaf that clocks most of its registers (5 or 6 of them), with at most 8
loads a leaf. ``make final THREADS=4`` rebuilt the layout from it. The
change was not kept, because it made every figure worse.

.. list-table::
   :header-rows: 1

   * - figure
     - R06 layout
     - SRAMs on register leaves
   * - input registers on the SRAM's leaf
     - 0 for every SRAM
     - 5 or 6
   * - skew slow, min / max over the 13 SRAMs
     - -0.355 / -0.147 ns
     - -0.685 / +0.840 ns
   * - skew fast, min / max
     - -0.131 / -0.058 ns
     - -0.224 / +0.291 ns
   * - hold cells on SRAM inputs, count and area
     - 391, 4,692 um2
     - 724, 9,907 um2
   * - worst fast hold at SRAM inputs (kit rules)
     - +0.095 ns
     - -0.100 ns (u_sram_a1_s1_b0)
   * - setup slow / typ / fast (final report)
     - +1.186 / +3.184 / +3.632 ns
     - +0.723 / +2.950 / +3.489 ns
   * - hold slow / typ / fast (final report)
     - +0.227 / +0.146 / +0.090 ns
     - +0.234 / +0.151 / +0.094 ns
   * - clk_core insertion slow / typ / fast (tree stage)
     - 2.073 / 1.384 / 0.981 ns
     - 2.690 / 1.794 / 1.259 ns
   * - clk_core skew slow / typ / fast (tree stage)
     - 0.292 / 0.187 / 0.136 ns
     - 0.459 / 0.347 / 0.260 ns
   * - cells, router markers, antennas
     - 45,208, 0, 0
     - 45,771, 0, 0

Per SRAM on the R06 layout (skew in ns, hold slack at the fast corner):

.. list-table::
   :header-rows: 1

   * - SRAM
     - regs / leaves
     - skew slow
     - skew fast
     - hold cells, um2
     - hold fast
   * - u_sram_a0_s0_b0
     - 43 / 13
     - -0.253 .. -0.169
     - -0.096 .. -0.075
     - 38, 544
     - 0.095
   * - u_sram_a0_s0_b1
     - 43 / 13
     - -0.254 .. -0.170
     - -0.097 .. -0.076
     - 20, 263
     - 0.193
   * - u_sram_a0_s0_b2
     - 43 / 13
     - -0.288 .. -0.201
     - -0.110 .. -0.087
     - 16, 205
     - 0.353
   * - u_sram_a0_s1_b0
     - 43 / 13
     - -0.307 .. -0.214
     - -0.115 .. -0.093
     - 45, 595
     - 0.154
   * - u_sram_a0_s1_b1
     - 43 / 12
     - -0.307 .. -0.214
     - -0.116 .. -0.093
     - 32, 425
     - 0.184
   * - u_sram_a0_s1_b2
     - 43 / 13
     - -0.294 .. -0.201
     - -0.109 .. -0.087
     - 29, 368
     - 0.316
   * - u_sram_a1_s0_b0
     - 43 / 15
     - -0.303 .. -0.271
     - -0.117 .. -0.102
     - 50, 684
     - 0.123
   * - u_sram_a1_s0_b1
     - 43 / 15
     - -0.306 .. -0.273
     - -0.119 .. -0.104
     - 35, 479
     - 0.204
   * - u_sram_a1_s0_b2
     - 43 / 16
     - -0.355 .. -0.293
     - -0.131 .. -0.112
     - 27, 370
     - 0.183
   * - u_sram_a1_s1_b0
     - 43 / 15
     - -0.267 .. -0.147
     - -0.101 .. -0.058
     - 48, 633
     - 0.119
   * - u_sram_a1_s1_b1
     - 43 / 14
     - -0.260 .. -0.148
     - -0.099 .. -0.058
     - 44, 501
     - 0.135
   * - u_sram_a1_s1_b2
     - 43 / 15
     - -0.330 .. -0.218
     - -0.126 .. -0.085
     - 23, 323
     - 0.209
   * - u_sram_profile
     - 86 / 31
     - -0.278 .. -0.223
     - -0.107 .. -0.087
     - 130, 1,404
     - 0.150

The hold cells are there for the SRAMs' own hold times (0.17 ns at the
fast corner on A_MEN, up to about 1 ns at the slow one), not for skew. An
SRAM clocked ahead of its registers has more hold margin at its inputs,
so moving it onto their leaves delayed its clock and nearly doubled the hold
cells. The south row (a1_s1) spread furthest, up to 0.84 ns behind some
registers. We take that to be the wire from a distant leaf buffer to the
SRAM's clock pin, which was not measured. The fast hold
miss of -0.100 ns is seen with the kit's rules only; the flow's own
extraction read +0.094 ns. Setup at the slow corner lost 0.46 ns.

Not done: a leaf cluster built with the SRAM and its registers from the
start, and the sign-off run on either layout.
