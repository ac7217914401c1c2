R07: SRAM clock branches against their input registers
======================================================

``make sram-branches`` traces every input of the 13 SRAMs back to its
first registers on the routed layout of revision A, and compares the
clock of the SRAM with theirs. It reads the per-corner SPEFs of ``make
clock-figures`` (calibrated nominal rules, scaled by the kit's min/max
spread). Skew is the SRAM's clock arrival minus that of each input
register, given as the smallest and largest value.

Every SRAM sits on one gated branch with the registers that drive its
address, data and enables. Each capture SRAM and its 43 registers hang
on the clock gate of their antenna and side (u_gate_a0_s0 and so on),
and the profile SRAM hangs on trunk tap u_6, which also clocks 54 of its
86 registers. The other 32 are on tap u_7, the neighbouring tap of the
same trunk. Within the branch, no SRAM shares a leaf buffer with its
registers, and every SRAM is clocked 0.15 to 0.27 ns ahead of them at the
slow corner and 0.07 to 0.11 ns at the fast one.

We then tried leaves in common: the SRAM clock pins were taken off before
the tree was built and each was hung afterwards on the leaf that clocks
most of its registers (5 or 6 of them), with at most 8 loads a leaf
(``make final THREADS=4`` from that clock-tree script). The change was not
kept, because it made the figures worse.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - SRAMs on register leaves (trial)
   * - input registers on the SRAM's leaf
     - 0 for every SRAM
     - 5 or 6
   * - skew slow, min / max over the 13 SRAMs
     - -0.267 / -0.154 ns
     - -0.274 / +0.352 ns
   * - skew fast, min / max
     - -0.111 / -0.067 ns
     - -0.089 / +0.124 ns
   * - hold cells on SRAM inputs, count and area
     - 391, 4,692 um2
     - 724, 9,907 um2
   * - worst fast hold at SRAM inputs
     - +0.072 ns
     - +0.085 ns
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

Per SRAM on revision A (skew in ns, hold slack at the fast corner):

.. list-table::
   :header-rows: 1

   * - SRAM
     - registers / leaves
     - skew slow
     - skew fast
     - hold cells, um2
     - hold fast
   * - u_sram_a0_s0_b0
     - 43 / 13
     - -0.247 .. -0.199
     - -0.111 .. -0.080
     - 38, 544
     - 0.098
   * - u_sram_a0_s0_b1
     - 43 / 13
     - -0.248 .. -0.200
     - -0.111 .. -0.081
     - 20, 263
     - 0.098
   * - u_sram_a0_s0_b2
     - 43 / 13
     - -0.218 .. -0.169
     - -0.101 .. -0.071
     - 16, 205
     - 0.104
   * - u_sram_a0_s1_b0
     - 43 / 13
     - -0.227 .. -0.179
     - -0.091 .. -0.077
     - 45, 595
     - 0.094
   * - u_sram_a0_s1_b1
     - 43 / 12
     - -0.227 .. -0.185
     - -0.091 .. -0.081
     - 32, 425
     - 0.075
   * - u_sram_a0_s1_b2
     - 43 / 13
     - -0.196 .. -0.154
     - -0.078 .. -0.067
     - 29, 368
     - 0.086
   * - u_sram_a1_s0_b0
     - 43 / 15
     - -0.248 .. -0.229
     - -0.101 .. -0.093
     - 50, 684
     - 0.093
   * - u_sram_a1_s0_b1
     - 43 / 15
     - -0.249 .. -0.230
     - -0.102 .. -0.094
     - 35, 479
     - 0.108
   * - u_sram_a1_s0_b2
     - 43 / 16
     - -0.267 .. -0.232
     - -0.104 .. -0.093
     - 27, 370
     - 0.097
   * - u_sram_a1_s1_b0
     - 43 / 15
     - -0.236 .. -0.185
     - -0.096 .. -0.074
     - 48, 633
     - 0.091
   * - u_sram_a1_s1_b1
     - 43 / 14
     - -0.236 .. -0.185
     - -0.096 .. -0.075
     - 44, 501
     - 0.082
   * - u_sram_a1_s1_b2
     - 43 / 15
     - -0.228 .. -0.177
     - -0.094 .. -0.072
     - 23, 323
     - 0.072
   * - u_sram_profile
     - 86 / 31
     - -0.208 .. -0.193
     - -0.085 .. -0.077
     - 130, 1,404
     - 0.089

The hold cells are there for the SRAMs' own hold times (0.17 ns at the
fast corner on A_MEN, up to about 1 ns at the slow one), not for skew. An
SRAM clocked ahead of its registers has more hold margin at its inputs,
so moving it onto their leaves delayed its clock, nearly doubled the hold
cells and cost 0.46 ns of setup at the slow corner. The south row (a1_s1)
spread furthest. The clock tree therefore stays as it was: the branch is
shared, the leaves are not.

A first reading of this report used the kit's absolute min/max rules,
which gave about twice the wire capacitance of the calibrated rules and a
fast hold of -0.100 ns at u_sram_a1_s1_b0 in the trial. With the
calibrated rules that input holds by +0.085 ns.

Not done: a leaf cluster built with the SRAM and its registers from the
start, and a sign-off run of the trial layout.
