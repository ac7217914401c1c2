Searcher specification
======================

The searcher estimates the multipath delay profile of one WCDMA cell from a
one-slot snapshot of two receive antennas. It correlates the snapshot
against the cell's downlink scrambling code at 1,024 half-chip delays (a
512-chip window), sums the energy of both antennas non-coherently over up
to ten CPICH symbols, and reports the 16 strongest paths with their delay
to 1/32 chip. It sits between the RX front-end filter to the west and the
rake finger manager to the east, and is one hardened block of the modem,
implemented flat as the level ``srch`` (top module ``srch``).

What is seen at the ports and registers, the exact search function and the
outcome of colliding requests are given in the Searcher interface. This
document gives the design behind it: pipeline, units, schedule, clocking,
floorplan and the budgets that size them.

Function and pipeline
---------------------

A window runs in four phases, each on clk_core:

#. Capture. Samples of both antennas are packed four to a 32-bit word and
   written into the free side of a ping-pong snapshot, 6,144 samples
   (3,072 chips) a side.
#. Correlation. Passes of LANES hypotheses each run back to back,
   symbol-major, and each pass adds its energies into the profile SRAM.
#. Peak scan. The profile is read at one entry a cycle. Candidates are
   interpolated and merged into the 16-entry path list.
#. Report. The list goes out on the path report, one word a path, and
   the done event crosses to pclk.

Capture of the next slot overlaps every phase. Correlation of the next
window overlaps the report of the previous one, and the next peak scan
waits until that report has been taken.

Bit widths
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - reason
   * - sample I or Q
     - 4, signed
     - RX filter output
   * - code chip
     - 2 bits (I, Q)
     - +1 or -1 each
   * - lane accumulator I or Q
     - 14, signed
     - 256 chips x at most 16 a chip gives [-4,096, 4,096]
   * - energy of one symbol
     - 27
     - four squares of at most 4,096^2, that is 2^26
   * - profile entry
     - 32
     - ten symbols stay below 2^30, so no saturation
   * - noise sum
     - 40
     - 1,024 entries of at most 2^30
   * - threshold
     - 32
     - saturated
   * - floor term (revision B)
     - 20
     - THR_FLOOR x 4,096, at most 1,044,480
   * - path delay
     - 14
     - 16 x 1,022 + 8 = 16,360 in 1/32 chip
   * - slot number
     - 8
     - wraps after 256 slots (171 ms)

Correlator pass
~~~~~~~~~~~~~~~

A pass correlates one symbol k (256 chips) at LANES consecutive half-chip
delays starting at h0 = LANES x b. Lane j accumulates

    acc += s(512k + h0 + j + 2n) x conj(c(256k + n)),  n = 0..255

for each antenna. With the code chip at +1 or -1 in I and Q, the product
is two additions or subtractions of the sample's I and Q, so a lane has
no multiplier.

- The reader fetches one word per antenna every two cycles from the
  searched side. The start sample 512k + h0 is a multiple of four at 24,
  32 and 40 lanes, so every pass starts on a word boundary.
- Each antenna's tap line holds LANES samples and shifts by two samples
  (one chip) a cycle. Lane j reads tap j, so its wiring is local and no
  sample is multiplexed.
- A pass runs from its first tap-line shift to its dump: LANES/2 cycles
  of priming and 256 accumulate cycles, 272 cycles at 32 lanes. A pass
  reads (510 + LANES)/4 words per antenna, 136 at 32 lanes.
- The code generator is loaded at the window start from the working copy
  of the settings. The state and chip number at the start of the current
  symbol are saved and reloaded at the start of every pass of that
  symbol. When the chip number wraps from 38,399 to 0, x reloads from
  the frame-start register and y from all ones, so a window may cross a
  frame boundary. The code chip reaches the lanes through one register
  copy per lane group.
- At the end of a pass the accumulators load in parallel into dump
  registers of the same width and clear. The dump registers of each
  antenna form one chain that shifts one lane a cycle into the energy
  unit, so the 64 dumps never meet in a multiplexer.
- Where ceil(1024/LANES) x LANES exceeds 1,024, the last pass of each
  symbol masks lanes at h >= 1,024 (their energies are not written), and
  reads past word 1,535 of a side return zeros.

Energy, profile and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The energy unit squares the I and Q dumps of both antennas and adds them
in a three-stage pipeline. The profile unit does a read-modify-write of
the 512x64 profile SRAM, two reads and then the two writes of the same
words, at one word every two cycles on average: 32 cycles a pass against
the pass's 272. Symbol 0 writes without reading. No word is touched
twice within a pass, so no bypass is needed.

During the last symbol the written entries are summed. At the end of the
correlation the threshold is formed in a pipelined multiply by the 8-bit
multiple. In revision B the floor joins in the last threshold stage (see
Revision B).

Peak search and path list
~~~~~~~~~~~~~~~~~~~~~~~~~

The profile is scanned at one entry per cycle, one 64-bit word every two
cycles. A candidate is never adjacent to another, because it needs
E(h) > E(h-1) while the previous entry needed E(h-1) >= E(h). The
interpolation divider therefore has two cycles a result: it is a
restoring divider of four quotient bits, two a cycle.

The path list takes a candidate in one cycle, since the next candidate's
insertion depends on the list state. Each entry compares its delay with
the candidate's (a subtraction and a compare against the merge distance)
and its energy with the candidate's (a 32-bit compare whose equal term
carries the tie rule). From these the list forms the merge set, the
survivor, the removals and the insertion position, and shifts every
entry by at most two places in one step. The merge distance and the tie
rule are each one term of the entry logic, so revision B's merge rule
touches only those cones.

Units
-----

The sizing parameter is LANES, the correlator lanes per antenna: 24, 32 or
40, a multiple of the lane group of eight. The block is built with
LANES = 24, the count whose first synthesis came nearest the early
estimate of 31,000 cells, against 39,612 logic cells at 32 lanes and
44,317 at 40 (run R01). The planned size of the block is therefore the
measured one at 24 lanes: 34,932 logic cells, and 36,395 counting every
cell of the netlist with the SRAMs (run R01, first synthesis). Nothing
was padded or cut to reach it. The delivered revision A synthesizes to
34,854 logic cells and 36,560 cells in all (R30, sign-off figures).

The throughput targets are stated for 32 lanes, and the pass count and
window time scale inversely with the lane count. At 24 lanes the
ten-symbol window target is 87,552 x 32 / 24 = 116,736 cycles (1.013 ms),
against 115,271 cycles measured. The pass target of 272 cycles holds at
every lane count.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - top
     - srch
     - both
     - instances, reset and crossing arrangement, SRAMs
   * - registers
     - srch_apb
     - pclk
     - APB3 slave, register file, interrupt, status copy
   * - crossings
     - srch_sync, srch_reset_sync, srch_handshake
     - both
     - two-flop synchronizer, reset synchronizer, four-phase
       request/acknowledge with held data
   * - capture
     - srch_capture
     - clk_core
     - sample packing per side, side states, slot and missed counters,
       SRAM writes
   * - SRAM wrappers
     - srch_sram_512x32, srch_sram_512x64
     - clk_core
     - single-port macros, A_DLY tied high, BIST and bit mask inactive
   * - clock gate
     - srch_clock_gate
     - clk_core
     - sg13g2_slgcp_1, test enable from scan_en
   * - reader
     - srch_reader
     - clk_core
     - read addresses, one output register per SRAM, side and bank select
   * - tap line
     - srch_tapline
     - clk_core
     - one per antenna, two samples a cycle, fixed tap per lane
   * - code generator
     - srch_codegen
     - clk_core
     - two 18-bit LFSRs, frame wrap, symbol-start save and reload
   * - lanes
     - srch_lane, srch_lane_group
     - clk_core
     - I/Q accumulators and dump registers; eight lanes a group with one
       clock gate and one code register copy
   * - energy
     - srch_energy
     - clk_core
     - squares and sum of both antennas
   * - profile
     - srch_profile
     - clk_core
     - read-modify-write of the profile SRAM, noise sum, threshold
   * - peak
     - srch_peak
     - clk_core
     - profile scan, candidate test, interpolation
   * - path list
     - srch_pathlist
     - clk_core
     - 16 entries, one-cycle insert and merge
   * - report
     - srch_report
     - clk_core
     - report stream
   * - sequencer
     - srch_ctrl
     - clk_core
     - settings copies, window, symbol and pass counters, status sender

Memories
~~~~~~~~

Each antenna and side has three RM_IHPSG13_1P_512x32_c2_bm_bist macros,
instances ``u_sram_a{0,1}_s{0,1}_b{0,1,2}`` (antenna, side, bank). Sample
n of a side is byte n mod 4 of word n/4, in bank (n/4)/512 at address
(n/4) mod 512. The profile SRAM is one RM_IHPSG13_1P_512x64_c2_bm_bist,
``u_sram_profile``, with E(2w) in bits 31:0 and E(2w+1) in bits 63:32 of
word w. Capture and search always use different sides, so no SRAM sees a
read and a write in one cycle. The side that is neither capturing nor
searching has its SRAM clocks and read registers gated off.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - LANES
     - passes a symbol
     - pass cycles
     - window cycles, ten symbols
     - window time
   * - 24
     - 43
     - 268
     - 115,271
     - 1.001 ms
   * - 32
     - 32
     - 272
     - 87,079
     - 0.756 ms
   * - 40
     - 26
     - 276
     - 71,807
     - 0.623 ms

Window cycles count from the first snapshot read to the last profile
write: passes x pass cycles, plus LANES + 7 cycles. Seven are the read fill
(SRAM, its output register, the select register) and the drain behind the
last dump (three energy stages and the profile write), and LANES is the
last dump chain shifting out. The figures above are those that the RTL
gives in simulation, as WINDOW_CYCLES. The peak scan then takes 1,033
cycles from its start to its last candidate, and the report one cycle a
word without back-pressure.

A slot is 76,800 cycles (5,120 samples at one every 15 cycles). A side
fills in 92,160 cycles, so both sides capture at once for the last 1,024
samples of each side. A side is busy for its capture and its correlation,
at least 179,200 cycles at 32 lanes, which is more than two slots, so in
continuous operation some slots find no free side and are counted as
missed. Firmware reads the slot number of each side and of each report to
tie results to their code state.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - clk_core
     - 8.680 ns (115.2 MHz, 30 x chip rate)
     - modem PLL
     - datapath, SRAMs, path report
   * - pclk
     - 20.0 ns (50 MHz)
     - APB
     - registers and interrupt; asynchronous to clk_core

Crossings
~~~~~~~~~

Only these signals cross between the clocks:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - pclk
     - clk_core
     - CAPTURE_EN, SEARCH_EN
     - two-flop synchronizer each, with no reset, cleared by the peer-reset
       copy of presetn as a synchronous clear; quasi-static levels sampled
       only at a slot strobe or a window start
   * - pclk
     - clk_core
     - settings (82 bits)
     - four-phase handshake, data held in pclk until acknowledged
   * - clk_core
     - pclk
     - status snapshot with done and loaded events (63 bits)
     - four-phase handshake, data held in clk_core until acknowledged
   * - presetn
     - clk_core
     - peer-reset copy
     - two-flop synchronizer with no reset, used as a synchronous clear
   * - rst_core_n
     - pclk
     - peer-reset copy
     - two-flop synchronizer with no reset, used as a synchronous clear

A receiving handshake side captures the held data when its synchronized
request rises, and applies it three of its own cycles later unless the
other domain's reset has been seen in between. Since the peer-reset copy
reaches the receiving side within three cycles of the other reset's
assertion, a transfer whose source was cleared while it was being
captured is always discarded. Multi-bit status crosses as one snapshot, so
an APB read never mixes bits of two clk_core cycles, and the done event
travels with the fields of its own window.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through
a two-stage reset synchronizer in their own domain. Each domain also
holds a peer-reset copy of the other domain's reset, passed through two
flops of its own clock on assertion and release, and used only as a
synchronous clear of that domain's side of the crossings and, in
clk_core, of the enable copies. The peer-reset copies and the enable
copies have no reset, so they follow their input through a reset of
either domain. No register in a surviving domain is cleared
asynchronously by the other domain's reset, so logic that keeps running
(the sequencer, the working settings) never samples a signal while it is
being cleared, and a reset of one domain alone never shows the other
domain as in reset.

- rst_core_n alone clears the datapath, sides, counters, path list,
  report and the pending and working settings. The registers keep their
  values. CORE_RESET reads 1, and a commit or an enable written meanwhile
  is refused with pslverr.
- presetn alone clears the registers and both sides of every crossing,
  which discards a commit in flight or waiting. A window already running
  completes, its report goes out, and its done event is kept in a flag in
  clk_core that only rst_core_n clears, and sent once the crossing is
  released.

The minimum length of each reset is 80 ns, four pclk cycles. The binding
case is a reset that the other domain must see through its two-flop
synchronizer: an assertion is captured for certain only when it spans two
rising edges of the sampling clock with setup and hold met, one edge being
allowed to go metastable. For pclk that is 40 ns plus the flop's setup and
hold. Once captured, the peer copy stays asserted until two to three of
its edges after the port rises, which clears that domain's side of every
four-phase transfer for at least one cycle. The remaining 40 ns cover
clock-tree latency and the reset ports' own transition. Within 80 ns clk_core sees at least nine
edges, more than its synchronizer and the three-cycle apply delay need.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - func
     - 0
     - 0
     - clk_core 8.68 ns, pclk 20 ns
   * - shift
     - 1
     - 1
     - both 40 ns

- In test_mode the reset synchronizers are bypassed and the scan outputs
  are enabled. Scan outputs are held low while test_mode is 0.
- Scan chains 0 to 7 are on clk_core and chain 8 is on pclk, so no chain
  crosses clocks and no lockup latch is needed. No chain ends on a
  synchronizer's first stage.
- Clock gates take scan_en as their test enable, so every flop shifts in
  shift mode.
- Stuck-at capture uses the shift clocks with scan_en at 0 and pulses one
  clock per capture cycle, so no path between the two clocks is launched
  and captured together. The crossings are not timed functionally, and
  pulsing both clocks at once would race on every pclk to clk_core path.

Floorplan
---------

The RTL is frozen, and with it the outline: a core of 2,576.64 x
1,610.28 um (1.6001:1, long edge east-west), sized from the measured cell
area after the clock tree and repair (794,582 um2, run R05) and the SRAMs
at 46% utilization, standard cells and macros over the core. From here on
an RTL change needs a reason from a report, a review or a failing test.
The table below gives the plan's first outline, from which the frozen one
was derived.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - macro area
     - 1.107 mm2
     - 12 x 416.64 x 191.34 um plus 784.48 x 191.34 um
   * - cell area, first estimate
     - 0.75 mm2
     - cells at 32 lanes with hold buffers on the SRAM inputs
   * - core area
     - 4.039 mm2
     - (0.75 + 1.107) / 0.46, at 1.6:1
   * - capture SRAM row
     - 1,289.9 um
     - three macros of 416.64 um with two gaps of 20 um
   * - macro rows
     - 765.4 um
     - four rows of 191.34 um
   * - frozen core
     - 2,576.64 x 1,610.28 um
     - (0.795 + 1.107) / 0.46 = 4.13 mm2 at 1.6:1, on 5,368 sites of
       0.48 um by 426 rows of 3.78 um, with equal bands; 45.82% planned,
       45.93% in the delivered revision A (R30, sign-off); margins
       10.08 um east and west, 11.34 um north and south
   * - bands L and U
     - 419.58 and 415.80 um
     - 111 and 110 rows: the 426 rows less four SRAM rows of 51 (an SRAM
       of 191.34 um on 192.78 um of rows) and one empty row between the
       centre rows, whose wells must stand 1.8 um apart (rule NW.b1);
       halos of 10 um inside
   * - west corridor
     - 80.16 um
     - 70 um beside the halos: 146 tracks each on Metal2 and Metal4 for
       the sample inputs and capture control
   * - gap between SRAMs in a row
     - 20.16 um
     - 20 um on the site grid, placement blockage inside

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north row, R0, pins south
     - u_sram_a0_s1_b0..2 (west part), u_sram_profile (east part)
   * - band U
     - antenna 0 read registers, tap line and lanes
   * - centre rows, back to back
     - MX: u_sram_a0_s0_b0..2 above, R0: u_sram_a1_s0_b0..2 below
   * - band L
     - antenna 1 read registers, tap line and lanes
   * - south row, MX, pins north
     - u_sram_a1_s1_b0..2 (west part)
   * - west corridor
     - capture control and packers, sample pins at mid-height
   * - east region
     - energy, profile logic, peak, path list, report, registers; report
       pins east, APB and test pins south

- Each band faces the pins of its own antenna's six SRAMs, so the read
  registers, tap line and lanes of one antenna share one band.
- The bands meet east of the centre rows, where the energy unit takes
  both dump chains. The profile SRAM faces the profile logic from the
  north edge, and the peak unit and path list sit between it and the east
  pins.
- SRAMs in a row are 20 um apart, with placement blockages in the gaps
  and a 10 um halo. Routing stays open in the gaps.
- Signals route on Metal1 to Metal5. SRAMs block Metal1 to Metal4, so
  only Metal5 (horizontal) crosses them, and nothing crosses a row
  north-south.
- Pins: samples and strobe on the west edge, path report on the east edge,
  APB, interrupt, clocks, resets and test on the south edge, none on the
  north edge.

Clock tree
----------

- clk_core enters on the south edge just east of the south row. A trunk
  runs north along the east end of the centre rows, with one spine west
  along each band and one into the east region. The tree builder works
  below the spine taps. SRAM clock pins hang on the register tree.
- Each SRAM and the registers that drive its inputs hang on one gated
  branch, so the hold that SRAM inputs need is not increased by skew
  between them.
- Leaf buffers drive at most six loads, two below the kit's fanout limit
  of 8, so flops added by a later change can join them.
- pclk enters on the south edge beside the APB pins and clocks only the
  registers and their crossing sides.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns over the clock
pins of every clk_core flip-flop and SRAM, at each corner with extracted
parasitics. The slow corner binds. The trunk and the longest spine are
about 800 um and 1,300 um. With buffers about every 200 um on Metal4 and
Metal5 (about 0.12 ns each at the slow corner) and four leaf levels of
about 0.2 ns, we planned for 2.3 to 2.6 ns of insertion. The built tree
gives 1.977 ns of insertion and 0.315 ns of skew at the slow corner in
revision A and in both revisions B (R30, own clock figures). Clock gates sit above
their flops by design and are held to clock-gating setup and hold, not to
the skew figure.

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, with
Metal5 straps crossing every SRAM's Metal4 supply pins. The block's supply
pins are its TopMetal1 straps. TopMetal2 belongs to the chip, which feeds
the block where its own TopMetal2 straps cross them. Static IR drop is at
most 3% per rail.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - SRAM read to register
     - 1.27 ns (512x64), 1.31 ns (512x32)
     - 8.68 - 0.26 uncertainty - 6.56 x 1.05 (slow access with 5%
       derate) - scan-flop setup, left for wire and clock skew
   * - SRAM address and data hold
     - up to 1.05 ns at the slow corner
     - 512x64 data input; two or three delay cells on each of about
       600 SRAM inputs
   * - path-list loop
     - about 5.7 ns of 8.42 ns (planned)
     - 32-bit compare, merge and position logic, two-place shift. The
       built loop has a slack of +0.969 ns in revision A and +0.154 ns in
       revision B at the slow corner in the flow's own report (R34,
       ``flow/path_classes.tcl`` on the routed layouts of R30).
   * - sample input
     - 8.68 - 3.5 ns
     - the RX filter abuts; samples land in the west corridor
   * - path report
     - 3.9 ns out, rpt_ready 3.9 ns in
     - rpt_data and rpt_valid come from registers beside the east pins
   * - APB
     - 10 ns in and out
     - outputs from registers
   * - crossings
     - set_max_delay 8.68 ns, no hold check
     - quasi-static levels and held handshake data

Port budgets count from the mean clock arrival at the registers.

Revision B
----------

Revision B (stepping B) is revision A's routed database with two
functional changes, applied in this order:

#. Threshold floor. A new setting, THR_FLOOR, sets a lower limit on the
   detection threshold.
#. Merge rule. The merge distance drops from one chip to three-quarters of
   a chip, and a listed path keeps its place against a candidate of equal
   energy.

The merge rule waits for the customer's field-trial approval, so the floor
alone must be a complete, shippable build. We call it revision B without
the merge rule (``B-floor`` in the model). It is revision A with the floor
added, and it keeps revision A's merge distance and tie rule. Its layout is
the floor stage, the database from which the merge rule starts. Since
release 1.1 it is a revision of its own, with its own sign-off
configuration and hand-off views. Revision A stays buildable from the
frozen RTL and scripts, and neither change moves a macro, pin, power strap
or clock buffer (R30, the sign-off's frozen check). New flops join the
spare loads of existing leaf buffers, and every leaf that they join then
drives 8 loads, with none to spare for a later change (R30, the floor
stage's report). New cells are placed at the middle of their loads,
around revision A's locked cells.

.. list-table::
   :header-rows: 1

   * - build
     - threshold
     - merge distance
     - equal energy in a merge
   * - revision A
     - noise threshold
     - 32 units (one chip)
     - the candidate is kept
   * - revision B without the merge rule
     - larger of noise threshold and THR_FLOOR x 4,096
     - 32 units (one chip)
     - the candidate is kept
   * - revision B
     - larger of noise threshold and THR_FLOOR x 4,096
     - 24 units (three-quarters of a chip)
     - the path that sorts first is kept

Threshold floor
~~~~~~~~~~~~~~~

THR_FLOOR is an 8-bit register at 0x01C, the address that revision A
reserves. It is the seventh setting, and it travels exactly like THR_MULT.
A commit takes it to clk_core with the other six, where it waits in the
crossing's output register (the pending copy). The window that loads the
commit copies it into the working copy in the same cycle as THR_MULT, and
the threshold stages read it from there. The settings word of the crossing
grows from 82 to 90 bits, with the floor in bits 89:82. Its refusal, reset
and collision rules are those of every other setting and are listed in the
Searcher interface.

A window starts only while the sequencer is idle, and the sequencer stays
busy from a window's start until its peak scan has taken its last
candidate. The side is freed earlier, at the last profile write, but the
next window cannot start on it before that scan ends. The earliest start
of the next window is therefore the cycle after the previous scan's last
candidate, more than 1,033 cycles after the previous window's last profile
write. Every scan runs against its own window's THR_MULT and floor, also
when both sides are full and the next commit already waits.

The threshold of a window is

    threshold = max(noise threshold, THR_FLOOR x 4,096)

The noise threshold is revision A's, 32 bits and saturated. THR_FLOOR x
4,096 is the floor in bits 19:12 of a 32-bit word, at most 1,044,480, so the
noise threshold is the smaller exactly when its bits 31:20 are zero and its
bits 19:12 are below THR_FLOOR. The maximum is therefore an 8-bit compare
and a 12-bit zero test. A saturated noise threshold always wins, and with
THR_FLOOR at 0 the threshold is revision A's. The candidate test stays
E(h) > threshold, so an entry whose energy equals THR_FLOOR x 4,096 is not a
candidate.

The working floor is stable from the window start, so the maximum joins
the stage that registers the threshold, in front of its register. The
threshold is still ready five cycles after the last profile write, and the
peak scan starts at the same cycle as in revision A.

The select does not have to wait for the saturation mux. It can be formed
from the unsaturated sum in parallel with it: the noise threshold wins when
bits 35:20 of the sum are not all zero or bits 19:12 are at least
THR_FLOOR. Only the final mux then follows the saturation. The ECO builds
it this way. The compare reads bits 35:12 of the unsaturated sum, and the
select sits at the D pins of threshold bits 19:0 only. Bits 31:20 keep
revision A's nets, since they are zero whenever the floor wins. With the
floor alone the block's worst setup slack stays as in revision A, at
+1.252 ns in sign-off at the slow corner (R30), and the floor stage's own
report gives +0.970 ns. The loop figure of 5.7 ns in the timing budgets is the
plan's estimate, not a measured path. The merge rule's cost to the loop is
given under Merge rule.

A floor step of 4,096 is small against the energy of a useful path. One
symbol of a path at full code gain on one antenna gives 512^2 = 262,144, 64
floor steps, and THR_FLOOR = 255 lies just below four times that.

Merge rule
~~~~~~~~~~

The distance between a candidate and a listed path is the magnitude of the
difference of their 14-bit delays in 1/32 chip, formed in 15 bits as in
revision A. A listed path joins the merge set when the distance is at most
24 in revision B and at most 32 in revision A. Both limits are inclusive.

On equal energy revision B keeps the path that sorts first in the list
(energy descending, then delay ascending). The listed path stays when its
delay is smaller or equal, and the candidate replaces it only when the
candidate's delay is smaller. We adopt this rule, rather than "the listed
path always stays", because it is the list's own order, so the outcome
never depends on which of two equal paths came first.

Within a scan a candidate never has the smaller delay. Candidates arrive in
increasing h, never at adjacent h, and each lies within 8 units of 16h, so
every listed path lies at least 16 units below the candidate. The tie
therefore always keeps the listed path, and a list whose tie term simply
makes the candidate lose is the same at the ports. Three facts follow for
revision B:

- Listed paths are always more than 24 units apart, so two paths 25 units
  (0.78 chip) apart can both be reported.
- The merge set holds at most two entries for any stream, and at most one
  in a scan, as in revision A.
- Distances of 16 to 24 units between a listed path and a candidate arise
  in a scan only for candidates two hypotheses apart whose interpolation
  offsets differ by 8 units or more, the first one's being the larger. The
  revision B cases reach 23, 24 and 25 units from the sample input.

The rule for a full list does not change: with no merge, a candidate
replaces the last path only when its energy is larger.

In the path list each entry's distance compare takes 24 in place of 32, and
each entry's energy-wins term becomes the entry's list-order compare
(candidate energy larger, or equal with the smaller delay). In the RTL that
compare is already formed for the insertion position. The ECO, however,
works on revision A's routed netlist and rebuilds both terms at the nets
that carry them there (R09):

- Each entry's new distance test is revision A's test with the band 25 to
  32 removed, built from bit 5 of the delay difference and the low
  compares (8 to 23 cells an entry).
- Each gated form of revision A's loss term that still has loads is
  rebuilt as the same gate ANDed with the inverted list-order compare
  (1 or 2 cells).

The change touches only those two terms of each of the 16 entries, but it
deepens the near and loss logic of the one-cycle loop by two to four
cells, and the ECO removes 32 cells of revision A (R30). Its cells were
placed around revision A's locked cells, some way from the entries that
they serve. The loop loses 0.82 ns and becomes the block's worst path, at
+0.154 ns in the stage report and +0.429 ns in the sign-off slack check
(R30). Revision B's timing is judged by its own sign-off run, which signs
it off at +0.429 ns (slow corner, func mode, R30), against +1.252 ns in
revision A.

ECO size and scan
~~~~~~~~~~~~~~~~~

Each ECO may add or move at most 1% of the cells of the database that it
starts from, with removed cells counted as well. Revision A's routed
netlist counts 45,600 cells without fill, so the floor's budget is 456
cells. The merge rule starts from the floor stage's 45,776 cells, so its
budget is 457. The built counts below are those of the delivered layouts
(R30, the patch scripts' and ECO stages' reports).

.. list-table::
   :header-rows: 1

   * - ECO
     - planned cells
     - patch logic cells
     - registers
     - repair buffers
     - cells added
     - cells removed
     - budget
   * - threshold floor
     - 110 to 150
     - 125
     - 32
     - 19
     - 176
     - 0
     - 456
   * - merge rule
     - about 100
     - 258
     - 0
     - 67
     - 325
     - 32
     - 457

Against revision A, revision B adds 501 cells and removes 32, and no old
cell moves (R30, the sign-off command's frozen check).

The merge rule adds no flop. The floor adds 32, 16 on each clock, which
join existing scan chains without lockup latches. The plan
counted 24 and left out the eight bits of held data at the pclk end of the
settings handshake.

.. list-table::
   :header-rows: 1

   * - flops
     - clock
     - chain
     - chain length, A to B (R30)
   * - THR_FLOOR register (``u_apb.thr_floor``), 8, and held settings data
       bits 89:82 (``u_settings_xfer.hold_data``), 8
     - pclk
     - 8
     - 332 to 348 (340 planned)
   * - pending floor (``u_settings_xfer.dst_data`` bits 89:82), 8, and
       working floor (``u_ctrl.thr_floor``), 8
     - clk_core
     - 0 to 7, where the scan detour is shortest
     - 780 or 781 to 782, and 783 in chain 5, against 781 to 783
       (chain 0) and 780 to 782 (chains 1 to 7) planned

The clk_core chains stay within one flop of each other, and a full load
takes 783 shift cycles. The new flops hang on leaf buffers outside the
lane clock gates. The flops that balance chains 0 to 7 take scan detours
of up to 2,099 um. Shift mode meets them: every path through the new
cells has at least +7.657 ns of setup slack at the slow corner in the
floor stage's report (R30). The floorplan check takes the new lengths
from each stage's chain record, and the scan shift simulation runs
through every chain of each stage's netlist. The [frozen] table of each ECO sign-off configuration lists
the 32 new flops as exceptions to the unchanged clock tree.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

The floor crosses inside the settings word, through the same four-phase
handshake with the data held in pclk until acknowledged, so it needs no
crossing of its own. A reset of either domain cancels a floor in flight
exactly as it cancels the other settings:

- rst_core_n clears the pending and working floor to 0 with the other
  settings held in clk_core. THR_FLOOR keeps its value, and the first
  commit after the release carries it.
- presetn clears THR_FLOOR to 0 and discards a commit in flight or waiting.
  A window already running keeps its working floor to the end of its scan.
- clk_core sees presetn through its two-flop peer copy, two to three cycles
  after the port falls. A window that starts in that gap loads the waiting
  commit, floor included, runs with it and completes, while pclk already
  reads THR_FLOOR as 0. Revision A behaves the same for its six settings.

Revision B cases
~~~~~~~~~~~~~~~~

The model writes these cases beside revision A's, with an expected report
for each build. The first six floor cases share one snapshot of six code
peaks whose sidelobes pass the noise threshold at THR_MULT = 0x10, and two
of whose peaks have an energy of exactly 64 x 4,096. The four floor
compare cases add a constant sample on antenna 1, which lifts the noise
mean without adding a local maximum. The mid-profile merge cases place the
listed path at list position 0, 8 or 14 when the stronger candidate
arrives. Position 15 is left out. It holds a path only in a full list,
and there a scan candidate removes or keeps the last path alike with and
without the merge, so the report is the same.
All cases run on all three builds, and all are one-symbol windows except
revb_floor_high.

.. list-table::
   :header-rows: 1

   * - case
     - THR_MULT, THR_FLOOR
     - what it shows
   * - revb_floor_above
     - 0x10, 16
     - floor above the noise threshold (6,899) cuts every sidelobe and
       keeps the six peaks
   * - revb_floor_path
     - 0x10, 64
     - two peaks equal to the floor are not candidates
   * - revb_floor_at
     - 0x13, 2
     - floor equal to the noise threshold (8,192)
   * - revb_floor_below
     - 0x40, 5
     - floor below the noise threshold (27,596) changes nothing
   * - revb_floor0
     - 0x40, 0
     - the same report as revision A
   * - revb_floor255
     - 0x10, 255
     - threshold 1,044,480, two peaks left
   * - revb_floor_bits
     - 0x14, 2
     - noise threshold 8,623, bits 19:12 equal to the floor; two
       sidelobes at 8,224 and 8,596 stay below it
   * - revb_floor_high
     - 0x20, 255
     - ten symbols, noise threshold 1,367,644 (bits 31:20 not zero, bits
       19:12 below the floor); a peak of 1,239,888 stays below it
   * - revb_floor_high2
     - 0xA0, 255
     - noise threshold 1,309,840 (bits 31:20 not zero, bits 19:12 below
       the floor); a peak of 1,572,072 lies above it and below 2,093,056,
       which is bits 31:20 of the noise threshold with the floor below them
   * - revb_floor_low
     - 0x1C, 3
     - noise threshold 12,092 (bits 19:12 below the floor, bits 11:0 of
       3,900); the floor gives 12,288, and a peak of 13,204 lies above it
       and below 16,188, the floor with those bits kept
   * - revb_merge23, revb_merge24
     - 0x40, 0
     - a stronger candidate 23 or 24 units from a listed path replaces it
   * - revb_merge25
     - 0x40, 0
     - 25 units apart both paths stay (revision A merges them)
   * - revb_tie24
     - 0x40, 0
     - equal energy 24 units apart, the listed path with the smaller delay
       stays (revision A keeps the candidate)
   * - revb_tie25
     - 0x40, 0
     - equal energy 25 units apart, both stay, the smaller delay first
   * - revb_merge_mid23_p0, revb_merge_mid24_p0, revb_merge_mid25_p0
     - 0x50, 0
     - listed path at position 0, candidate 23, 24 or 25 units above it
   * - revb_merge_mid24_p8, revb_merge_mid25_p8
     - 0x50, 0
     - the same at position 8 (this layout does not reach 23 units there)
   * - revb_merge_mid23_p14, revb_merge_mid24_p14, revb_merge_mid25_p14
     - 0x50, 0
     - the same at position 14 of a full list

Stepping B with spare cells
---------------------------

Stepping B's base masks may have to go out before the field trial
decides the merge rule. Revision A and both ECO stages hold no spare cell,
and every leaf clock net that the floor's flops joined is at 8 loads, so
any change after the base masks would need new base masks. We therefore
build stepping B on a base that carries a spare pool, and take the merge
rule on that base by metal and via masks alone.

.. list-table::
   :header-rows: 1

   * - revision
     - built from
     - function
     - sign-off configuration
   * - B base
     - the floor stage, plus the spare pool (all layers)
     - revision B without the merge rule
     - ``signoff/srch_revb_spare.toml``
   * - B metal
     - B base, with spares rewired (metal and vias only)
     - revision B
     - ``signoff/srch_revb_metal.toml``

Revision A, revision B without the merge rule and revision B stay as they
are, and ``make released-unchanged`` holds their final DEF and netlist,
with those of the other configurations, to ``runs/release-1.6.sha256``.

Pool size
~~~~~~~~~

The pool is inserted for the merge rule, so it takes that change's 1%: at
most 457 of the floor stage's 45,776 cells, tie cells included. B base is
judged against the floor stage, not against revision A, because the
floor's 176 cells and the pool together (about 450 more) would break a 1%
goal on revision A. The floor's own cells stay judged by the sign-off of
revision B without the merge rule.

Every spare input is held by a tie cell, and a tie cell drives at most 8
inputs, the library's fanout limit. The ties therefore cost about one
cell in eight inputs, and they are the largest item after the merge
rule's own cells.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - merge rule's patch, same masters
     - 258
   * - merge rule's repair buffers, same masters
     - 67
   * - antenna diodes, one for each pair of path-list entries
     - 8
   * - targeted part in all
     - 333
   * - general part, 3 clusters of 8 cells
     - 24
   * - tie cells (sg13g2_tielo) of both parts
     - 92
   * - pool
     - 449 of the budget of 457

The figures are those of the delivered B base (R30, the spare stage's
plan and report; the generated table in the integration notes, Stepping B
with spare cells, gives the pool by region and type). The targeted part's
masters come from the merge stage that ``make revb`` builds on the same
floor stage. Its 258 patch cells are mostly two-input XNOR gates, NAND3,
NOR2, NOR3 and AOI/OAI gates of the distance and loss terms of the 16
entries, and its repair buffers are buf_1 to buf_16 of the list loop.

General part
~~~~~~~~~~~~

A cluster holds one each of inv_1, nand2_1, nor2_1, a21oi_1, o21ai_1,
mux2_1, buf_2 and dlygate4sd3_1 (16 inputs, two ties). Clusters go first to
logic that exists once, at the middle of its cells, and then to the lane
bands, at the middle of the west and east halves of each band, in this
order while the budget lasts:

- east region: peak search, energy unit
- registers: the control unit, the APB registers
- west corridor: the capture unit
- lane bands: north west, south west, north east, south east

The targeted part of the delivered B base leaves room for the first three
only: the peak search, the energy unit and the control unit (R30). The
APB registers, the capture unit, the lane bands and the profile, report,
reader and code generator units get no cluster of their own. A fix there
takes spares of the nearest of the three, which lie in the east region
and the south-east registers.

Sites and ties
~~~~~~~~~~~~~~

- A spare takes only sites that held filler. Sites with no cell at all
  (halos, the blocked gaps between SRAMs, the empty row between the
  centre SRAM rows) are never taken. The rows are filled again around
  the pool. No old cell moves.
- The router has run Metal1 and Via1 landings across filler, so a site is
  taken only where the spare's footprint, grown by the Metal1 spacing of
  0.18 um, holds no signal shape on Metal1 or Via1 (``flow/spare_sites.tcl``).
  No old wire crosses a spare. The router still lays some old nets anew
  beside the new tie nets, and the step counts them (120 old nets in the
  delivered B base, with the 92 tie nets, R30).
- A targeted spare goes to the free site nearest the place of its cell in
  the merge stage, which the ECO placed at the middle of the cell's own
  loads and drivers beside the entries. A cluster's cells go to the free
  sites nearest its middle.
- The inputs of each part are held low by sg13g2_tielo cells, the nearest
  eight inputs on each tie, placed at their middle. Outputs stay open.
- Every pool cell is dont_touch and fixed, and its name starts with
  ``spare_`` (``spare_list_N``, ``spare_list_diode_N``, ``spare_UNIT_N``,
  ``spare_tie_N``).

The pool holds no flip-flop. A new register needs a clock leaf with a
free load near it and a place in a scan chain. The leaves near the list
and the registers are those that the floor's flops filled, and a spare
flop tied off would need its clock and scan pins rewired into a frozen
tree, so a change that needs a register needs new base masks.

What a later fix can do with the pool:

- a change of a few gates in logic that exists once, near a cluster
- a hold fix of one delay cell on a path near a cluster
- not a fix repeated in every lane (48 copies) or lane group (6 copies),
  or any fix in the lane bands, which hold no cluster
- not a new register, a new port, or a drive larger than the pool's
  (buf_8 in the targeted part, buf_2 in the clusters)

Metal step
~~~~~~~~~~

B metal starts from B base's routed database. The merge rule's patch is
computed against B base's netlist exactly as release 1.1 computes it
against the floor stage's, and proved equal to revision B's RTL. A trial
of the release 1.1 merge stage then runs on B base with its pool taken out,
which is the database that the pool was planned on. It places the patch
cells and repair buffers and reports them with every net whose pins
change. The metal step maps each trial cell onto a free spare of the same
function, taking the pairs of cell and spare shortest first and a spare
of another drive only when none of the cell's own master is left. It then:

- clears dont_touch on each spare that it uses (the database refuses to
  rewire one that has it) and cuts the spare's inputs from their tie
- joins the spares' pins and the old cells' rewired pins to the trial's
  nets
- leaves the 32 cells that the patch removes in place. Their inputs
  leave their live nets, which would otherwise carry their load, and
  join the nearest tie net of the pool with a free load (the used
  spares free many), so no input floats. Their outputs drive no live
  load.
- routes only the nets whose pins changed, and fixes an antenna by a
  pooled diode, never by a new cell

No cell is added, removed, resized or moved. The trial runs on the
database that the pool was planned on, so it asks for exactly the pool's
targeted cells. The step stops when a trial cell finds no free spare of
its function, and an antenna that no pooled diode can mend stops it too.
Hold and slew could only be mended by pooled cells, and the sign-off run
of B metal shows none needed (R30).

B base and B metal look the same at the register port. Only the reports
tell them apart, exactly as they tell revision B without the merge rule
from revision B.

Masks
~~~~~

The metal step keeps every base layer and TopMetal1 with TopVia1, where
the grid's straps run. The router lays each net whose pins change anew as
a whole, with every layer that it used before. The old nets that gain a
load of the patch include long nets on Metal4 and Metal5, so Metal1 to
Metal5 and Via1 to Via4 change, nine masks (R30,
``build/spare_metal/masks.txt``). A router that adds a
branch to a routed net would leave most of those layers as they were.

Compact derivative
------------------

A cost-down module chip places the searcher beside the same neighbours
in a slot of 2,200 x 1,400 um. It is taped out after stepping B, so the
derivative carries B base's function: the threshold floor, and a spare
pool with a targeted part for the merge rule, which still waits for the
field trial. Compact base (``signoff/srch_compact.toml``, floor-only
bench) is the frozen RTL with the floor patch, synthesized whole and laid
out anew by the scripts in ``flow/compact/``, plus the pool. Compact metal
(``signoff/srch_compact_metal.toml``, revision B's bench) takes the merge
rule on it by metal. Both keep the block's locked limits, with the slot's
die goal (at most 3,080,000 um2) in place of the frozen outline. The
earlier revisions stay as they are and still build byte for byte, and
revision A's floorplan scripts do not change.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

With revision A's margins, which are whole tracks (21 sites east and west,
3 rows north and south), the largest core on the grid that fits the slot
is 4,541 sites by 364 rows. One more site or row would take the die past
2,200 or 1,400 um.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - core
     - 2,179.68 x 1,375.92 um (2,999,065 um2), aspect 1.584
     - 4,541 x 0.48 um by 364 x 3.78 um
   * - die
     - 2,199.84 x 1,398.60 um (3,076,696 um2)
     - margins of 10.08 um east and west and 11.34 um north and south,
       3,304 um2 under the goal
   * - utilization, planned
     - 63.8%
     - B base's 806,635 um2 of cells with its pool (R30, sign-off) and
       1,106,741 um2 of SRAM (12 x 79,719.90 + 150,102.40) over the core;
       the delivered compact base has 63.60% (R31)

The 46% target belongs to the mission's outline and holds for every
revision in it. The derivative has its own target of about 63%, and the
floorplan check holds it to its own settings
(``flow/compact/floorplan_targets.json``), never to widened ones of
revision A:

- core 2,179.68 x 1,375.92 um, within a site and a row
- utilization 60 to 67%, each bound about 100,000 um2 of cells (13%) from
  B base's cell area (revision A keeps 44 to 48%)
- aspect 1.584 +- 0.02, long edge east-west (revision A keeps 1.6 +- 0.02)
- west corridor 60 to 120 um
- die at most 2,200 um wide and 1,400 um high

Floorplan
~~~~~~~~~

The data flow is revision A's, so the macro rows keep revision A's order,
orientations and pin sides, and each band faces the pin edges of its own
antenna's six SRAMs. An SRAM (191.34 um) takes 51 rows, the centre rows
keep one empty row (182) between their wells (rule NW.b1), and the other
159 rows go to the bands, band L taking the odd one. Cells sit only on
rows that no halo touches.

.. list-table::
   :header-rows: 1

   * - region
     - rows
     - height
     - contents
   * - north row, R0, pins south
     - 313-363
     - 192.78 um
     - u_sram_a0_s1_b0..2, u_sram_profile
   * - band U
     - 234-312
     - 298.62 um, 280.06 um between the halos, cells on 237-309
     - antenna 0 read registers, tap line and lanes
   * - centre rows, back to back
     - 131-233
     - 389.34 um
     - MX: u_sram_a0_s0_b0..2 above, R0: u_sram_a1_s0_b0..2 below
   * - band L
     - 51-130
     - 302.40 um, 283.84 um between the halos, cells on 54-127
     - antenna 1 read registers, tap line and lanes
   * - south row, MX, pins north
     - 0-50
     - 192.78 um
     - u_sram_a1_s1_b0..2
   * - west corridor
     - all
     - 80.16 um wide
     - capture control, sample pins
   * - east region
     - 0-309
     - 799.28 um wide, 1,173.14 um high
     - energy, profile logic, peak, path list, report, registers,
       spilled lanes

SRAMs in a row stand 20.16 um (42 sites) apart, where their halos meet.
The gap holds a placement blockage, and routing stays open on its 42
tracks of Metal2 and of Metal4. Measured from the core's west edge, a
capture row ends at 1,370.40 um and its halo at 1,380.40 um, where the
east region begins. The north row adds the profile SRAM (784.48 um) after
one more gap and ends 4.64 um inside the core, so the corridor cannot
grow.

Over the 1,310.24 um from the corridor's halo to the east region, band L
has 366,500 um2 of rows for cells and band U 361,500 um2. One antenna's
lanes, read registers and tap line take about 190,000 um2 after layout,
so we estimate a band that holds them all at about 52% (L) and 53% (U)
dense, against about 37% on revision A's 105 and 104 rows. The delivered
compact base has 63.60% utilization (sign-off), and bands of 50.5% (L)
and 54.5% (U) and an east region of 43.7% on the routed layout (region
report); its routing stage's global route ends with 2 tracks of overflow
(R31, Stepping B and the compact derivative compared in the integration
notes).

East region
~~~~~~~~~~~

The profile SRAM with its halos fills the north edge of the east region,
and below that halo the region has 310 rows of 1,665 sites (0.94 mm2).
The peak unit, path list and report sit there beside the east pins, with
the other units that revision A places east of the capture rows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
   * - path list
     - 7,458
     - 109,800 um2
   * - peak
     - 3,582
     - 62,200 um2
   * - report
     - 1,068
     - 13,900 um2
   * - profile logic and energy
     - 4,688
     - 76,200 um2
   * - registers, sequencer, crossings and synchronizers
     - 2,848
     - 64,700 um2
   * - east region units in all
     - 19,644
     - 326,800 um2

The figures are from the synthesized floor-only netlist, before the clock
tree and repair, with flops counted as the scan flops that replace them.
Only flops keep their unit's name there, so each gate is counted with the
unit of the nearest register or SRAM input that it feeds. The netlist
counts 703,942 um2 this way (171,000 um2 for one antenna's lanes, tap
line and read registers) and B base's layout 1.13 times that, so the
units above take about 370,000 um2 after layout. At the global placement's
target density of 0.6 the region holds about 560,000 um2, which leaves
about 190,000 um2 for lanes that spill from the bands, the east spine and
the pool's clusters.

Channels
~~~~~~~~

Both SRAM masters have every signal pin on Metal2 along the pin edge and
none at the ends. The 512x32 has 188 on its 416.64 um edge, of which 77
carry a function (data in and out, address, clock and three enables) and
111 are tied (bit mask and A_DLY high, the BIST port low). The 512x64 has
348 on 784.48 um, 207 of them tied. Each tied pin gets a tie cell of its
own beside it at placement, 1,539 for the 13 SRAMs. The wires leave the
pins on Metal2 and Metal4 and run along a band on Metal3 and Metal5, and
both rows beside a band face it.

.. list-table::
   :header-rows: 1

   * - routing into a band
     - band L
     - band U
   * - SRAM signal pins on its edges
     - 1,128
     - 1,128
   * - nets along it, from the SRAM ports (per row 9 address, 32 write
       data, write enable, per SRAM enable, read enable, clock) and the
       read data into the side and bank select (192)
     - 294
     - 294
   * - tracks along it on Metal3 and Metal5 at 0.42 um, and the share of
       those nets
     - 1,440 in 302.40 um, 20%
     - 1,422 in 298.62 um, 21%
   * - tracks across one SRAM width on Metal2 and Metal4 at 0.48 um, and
       the share of two facing SRAMs' pins
     - 1,736, 22%
     - 1,736, 22%

The SRAM nets take 15% of the tracks along revision A's bands. The
compact bands still leave about four fifths to the lanes, the tap line
and the code broadcast, and the floorplan run's global route shows
whether that is enough.

Pins
~~~~

Pins keep revision A's edges, order, layers and pitches, and none goes
north. Their positions are found from the placed macro rows, not scaled
from revision A's die. Positions are from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer, pitch
     - position
   * - west
     - smp_data, smp_valid, smp_slot (18)
     - Metal3, 4.2 um
     - 663.60 to 735.00 um, centred on the row edge nearest the middle
       of the centre rows
   * - east
     - rpt_data, rpt_valid, rpt_ready (66)
     - Metal3, 4.2 um
     - 908.04 to 1,181.04 um, centred on band U, 3.44 um below the
       profile SRAM's halo
   * - south
     - clocks, resets, APB, interrupt, scan and test (106)
     - Metal2, 4.8 um
     - 110 slots from 1,390.56 um, just east of the south row's halo, to
       1,913.76 um, clk_core at 1,395.36 um

The south slots take 528 um of the 799 um east of the south row, with an
empty slot on each side of clk_core and pclk. The floorplan script stops
if the east pins reach the halo or the south pins pass the core's edge.

Power grid
~~~~~~~~~~

The Metal1 rails and the Metal5 straps over the core and over the SRAMs
stay as in revision A. Metal5 keeps its pitch because it is the only
signal layer over the SRAM rows. The TopMetal1 straps, which stay the
supply pins, are tightened.

.. list-table::
   :header-rows: 1

   * - TopMetal1
     - compact derivative
     - revision A
   * - straps
     - 4 um every 70 um per net, VDD to VSS 35 um, strap centres
       22.34 um from each core edge (62 straps)
     - 4 um every 100 um per net, VDD to VSS 50 um
   * - via stacks' share of the Metal2 to Metal4 tracks
     - 11%
     - 8%

The block draws the same power from 72% of revision A's core area, so the
current density rises 1.38 times on average and 1.43 times in the bands
(53% against 37% dense). Revision A drops 27.0 mV (2.25%) at 37.6 mW
(R30). Scaled with the current density, its grid would drop about 37 mV
(3.1%) here and leave the chip nothing of the 3% for its own drop. The
drop along a rail between two via stacks grows with the square of their
distance and the current through each stack with the distance, so straps
70 um apart per net bring the estimate back to 27 mV x 1.43 x 0.7 = 27 mV
where the stacks bind, and 27 mV x 1.43 x 0.49 = 19 mV where the rails
do. We aim at 2.2%, and both compact configurations hold the
measured drop to it by a goal beside the 3% limit. The delivered compact base
drops 20.8 mV (1.73%) at 37.10 mW and compact metal 20.9 mV (1.74%) at
37.11 mW (R31, sign-off). As in revision A, the worst node lies in the
east region (VSS, in its south part), so the scaling above is an upper
bound for the bands rather than a model of that node.

``flow/power_sources.py`` writes the feed points from the derivative's
own DEF into ``signoff/srch_compact_power.toml``, where the chip's
TopMetal2 straps (integration notes, Power) cross the block's TopMetal1
straps. Seven chip straps of each net cross this die, against eight on
revision A's.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

clk_core keeps the trunk and spines, and the clock tree script is revision
A's. It finds the SRAM rows by query and lays each spine midway between
two rows, so the spines follow the new bands:

- band U at 1,044.45 um, ten taps every 217.97 um across the core
- band L at 354.60 um, the western eight of those taps
- east region at 700.47 um, four taps every 202.32 um from the centre
  rows' east end

The trunk runs about 680 um north from clk_core (x = 1,395.36 um) to the
junction between the centre rows, against about 800 um in revision A, and
the longest spine about 1,280 um west.

Insertion delay must stay at most 3.0 ns and skew at most 0.6 ns at every
corner, over every clk_core flip-flop and SRAM clock pin, measured by the
clock figures script on the derivative's layout. SRAM hold buffering is as
in revision A, and leaf buffers keep two spare loads below the fanout
limit.

Scan keeps nine chains, eight on clk_core and one on pclk, balanced and
ordered by placement. The floor's 32 flops come out of synthesis with the
rest and are ordinary scan flops here, with none of the ECO's detours. Of
the netlist's 6,615 flops the 10 synchronizer first stages stay plain.
The 348 scan flops on pclk make chain 8, as in revision B, and the 6,257
on clk_core make chains 0 to 7 of 782 or 783.

Spare pool and metal step
~~~~~~~~~~~~~~~~~~~~~~~~~

The pool is made by B base's stages on the compact layout. Its targeted
part comes from the merge rule's trial on that layout, with the trial's
cells and masters at their places beside the path list, its repair
buffers and antenna diodes. General clusters go to each unit and band
while the budget lasts. The pool holds at most 1% of the compact layout's
cells, tie cells included, and its cells count in the utilization.

The compact layout laid out from the mended RTL has 46,026 cells, so the
budget is 460. On its own netlist the merge rule's patch takes 250 cells
and removes 36 (R31): synthesis of the whole floor-patched RTL folds
valid_q and the compares into larger gates, where the patch script
rebuilds the near tests from valid_q and the distance test and moves the
loads of each equal compare to equal and smaller. With its repair buffers
and diodes the targeted part is 302 cells, and seven general clusters of
eight gates and 96 tie cells bring the pool to 454. The general clusters
hold no flip-flop, so a later fix of the compact derivative that needs a
register needs new base masks.

Compact metal takes the merge rule by rewiring spares only, with B metal's
stage. No cell is added, removed, resized or moved, the base layers are
kept and the changed masks are recorded. Its [frozen] table holds it to
compact base, and its list loop must meet setup at the slow corner with
OCV in its sign-off run: the worst func setup there is +0.509 ns (R31),
against +0.367 ns in B metal (R30).

Stepping C
----------

Stepping C is the next all-layer stepping of the block in the mission's
outline. It carries revision B's function, the threshold floor and the
merge rule, in its base netlist, and runs clk_core at 122.88 MHz
(8.138 ns, 32 x chip rate), the faster speed grade of the modem PLL.
Revision B's RTL, made on a copy by the two patches in ``eco/``, is
synthesized whole at 8.138 ns, so the netlist ECOs and their detours
around locked cells are gone. Revision A's floorplan, grid, placement,
clock tree and routing scripts lay it out anew in ``build/revc``, and a
general spare pool is placed on the routed layout. Outline, pins, pin
order and power grid are revision A's, so stepping C takes stepping B's
slot. The abstract's antenna figures differ on 112 pins (R30,
``make views-C``), and the integration notes (Stepping C) ask the chip to
run its antenna check again. No RTL change of its own was needed.

The sign-off configuration ``signoff/srch_revc.toml`` holds the
specification's limits with clk_core and the longest ``set_max_delay`` at
8.138 ns. pclk, the shift clocks, port delays, uncertainty, OCV and the
IR-drop limit are unchanged. Stepping C has its own func and shift SDC,
and revision A's files stay as they are. The bench and its cases are
revision B's, and ``designs/srch_revc.json`` runs them with clk_core at
8.138 ns. The delivered layout is R30's (36,717 cells and 6,615 flops in
the synthesis log), and the sign-off command passed on it (SIGNOFF PASS,
30 checks). The clean-checkout ``make signoff`` of all nine
configurations that rebuilt it byte for byte is R32, and its release run
(31 checks) passed in R33.

Clock and schedule
~~~~~~~~~~~~~~~~~~

At 32 x chip rate a sample arrives every 16 cycles instead of 15. A slot
is 81,920 cycles (5,120 samples) and a side fills in 98,304 cycles (6,144
samples). Pass and window cycle counts do not change (268 and 115,271 in
the workload, R30), so a ten-symbol window takes 0.938 ms against
1.001 ms at 115.2 MHz.

The reset minimum stays 80 ns (four pclk cycles). It spans 9.8 clk_core
periods, so clk_core sees at least nine edges in it, as before.

The locked workload sends a sample every 15 cycles. At 8.138 ns that is
8.19 Msample/s against the chip's 7.68, so the capture activity in the
power figure below is about 7% above the real rate at 122.88 MHz. The
figure leaves out glitch power, because the power check's activity comes
from a run without cell delays.

Budgets
~~~~~~~

Every path that fits in one clk_core cycle has 0.542 ns less than at
8.68 ns. Port budgets are kept in ns and still count from the mean clock
arrival at the port registers. Measured slacks are from the worst path of
each class on the routed layout with the pool, at the slow corner with
its own extraction (``make path-classes-revc``, R30), and from the
sign-off's slack check (R30) where the row says so.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 8.138 ns
     - derivation
     - measured slack (R30)
   * - sample input
     - 4.64 ns, 4.38 ns after uncertainty
     - 8.138 - 3.5, less 0.26
     - +3.033 ns (smp_data[6] to u_capture.sample[6])
   * - path report
     - 4.24 ns, 3.98 ns after uncertainty
     - 8.138 - 3.9, less 0.26, output and ready input alike
     - +1.638 ns (rpt_ready to u_report.word[33]); report outputs
       +2.730 ns in the sign-off (u_report.word[54] to rpt_data[58])
   * - SRAM read to register
     - about 0.73 ns (512x64) and 0.77 ns (512x32) for wire and skew
     - 1.27 and 1.31 ns at 8.68 ns, less 0.542
     - +0.720 ns (u_sram_profile A_DOUT[1] to u_profile.old_word[1])
   * - path-list loop
     - one cycle
     - insert and merge stay in one cycle
     - +0.846 ns (u_peak.cand_delay[2] to u_pathlist.energy_q[14][9])
   * - crossings
     - set_max_delay 8.138 ns, no hold check
     - one clk_core period in both modes
     -
   * - reset ports
     - set_max_delay 8.138 ns, no hold check, in func; tester inputs at
       25% of the period in shift, with removal checked
     - one clk_core period
     - +0.035 ns removal in shift at the fast corner (sign-off)
   * - test ports on clk_core
     - 2.0345 ns
     - 25% of the period
     -

The read register of each SRAM stays beside its output pins, and each
SRAM and its read register stay on one clock branch.

Synthesized whole with the merge rule in, the energy compares and the
distance test are built together, and the loop meets its cycle on the
routed layout. The fallback, registering the energy compares and tie term
(or the distance bounds) in the idle cycle before an insert, is not
built. After routing and the pool the loop's worst path starts at the
candidate's delay. At 8.138 ns, like with like:

- flow's own report: stepping C +0.846 ns (R30), revision B -0.388 ns
  (R30)
- sign-off, slow corner with OCV: stepping C's five worst clk_core
  endpoints are profile SRAM reads at +0.729 to +0.747 ns, so its loop
  has more than +0.746 ns (R30); revision B misses by -0.113 ns and
  B metal by -0.175 ns (R30, ``make revb-at-8138``), from
  u_peak.cand_delay[2] through the delay compares and the merge rule
  into u_pathlist.energy_q[7][15] and u_pathlist.energy_q[6][29]

Power and IR drop
~~~~~~~~~~~~~~~~~

Revision A's grid is kept, so the abstract's supply pins and the chip's
feed points do not change. Scaled with the clock from revision B's
37.7 mW and 2.25% drop (R30, the same grid as revision A's), power would
be about 40.2 mW (x 122.88 / 115.2) and the drop about 2.4% against the
specification's 3% limit. The sign-off of R30 measures less power and
more drop:

.. list-table::
   :header-rows: 1

   * - figure
     - scaled from revision B
     - stepping C (R30)
     - revision B (R30)
   * - power, workload at the typical corner
     - about 40.2 mW
     - 39.1 mW
     - 37.7 mW
   * - worst static drop
     - about 2.4%
     - 2.72% (32.6 mV, VSS, at 2,578.92, 1,175.96 um)
     - 2.25% (27.0 mV, VSS, at 2,585.72, 1,288.77 um)
   * - drop on the other rail
     -
     - 2.57% (30.8 mV, VDD, at 2,585.73, 1,118.71 um)
     - 2.05% (24.5 mV, VDD)

Both worst nodes lie by the east edge, beside the path list and the
report. Stepping C leaves the chip 0.28% of the 3% for its own drop to
the TopMetal2 straps (integration notes, Stepping C).

The feed points that ``make revc-feed-points`` writes from stepping C's
DEF equal revision A's (214 VDD, 208 VSS, R30), and the sign-off's IR check
uses them.

Clock tree
~~~~~~~~~~

clk_core keeps revision A's trunk and spines, built anew for the new
netlist by the same script with clusters of six loads. The 1,188 nets
that drive clock pins of flops or SRAMs in the routed layout each drive
six pins or fewer, two below the kit's fanout limit of 8 (R30, counted in
its DEF, the pool's tie nets left out). The clock figures script on the
layout with the pool (R30, ``build/revc/spare_base``, each corner with
its own extraction) covers 6,263 flops and 13 SRAM clock pins. It leaves out the
44 spare flops, whose every input is tied.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion latest / earliest (ns)
     - skew (ns)
   * - slow
     - 2.083 / 1.705
     - 0.379
   * - typical
     - 1.300 / 1.052
     - 0.248
   * - fast
     - 0.864 / 0.681
     - 0.183

Every region stays within the specification's 3.0 ns insertion and
0.6 ns skew limits. Revision B has 1.977 ns and 0.315 ns at the slow
corner (R30). The sign-off's clocks check gives 1.892 ns of mean latency
and 0.204 ns of skew at the slow corner (R30).

Spare pool
~~~~~~~~~~

After routing, B base's stage places a general pool on free filler sites
(``flow/spare_plan.py --general``), and no old cell moves. The pool holds
22 clusters of 14 cells, one each of nand2_1, nor2_1, a21oi_1, o21ai_1,
mux2_1, xor2_1, buf_2, buf_4, dlygate4sd3_1 and an antenna diode, with two
inv_1 and two sdfrbpq_1 scan flops. Clusters are placed as follows:

- three beside the path list
- one each at the peak search, energy unit, control unit, APB registers,
  capture unit, code generator, profile logic, reader and report, and at
  the tap line of each antenna
- four in each lane band

Eight more antenna diodes stand along the path list. Every spare input is
held by one of 88 sg13g2_tielo cells. The pool is 316 cells and 88 ties,
404 of a budget of 454 (1% of the cells of the routed layout before it),
and its cells stand 21.5 um on average and at most 212.1 um from their
planned places (R30).

The 44 spare flops have CLK, RESET_B, D, SCD and SCE tied low, so they sit
in reset on no clock and no scan chain. The integration notes (Spare pool
and metal-only changes) give how a metal-only change brings one into use.

Sign-off timing
~~~~~~~~~~~~~~~

Worst slacks of the sign-off (R30, laid out from the mended reset
crossing), with extracted parasitics and 5% OCV. In shift mode the worst
setup figure is the settings handshake's held data into its destination
register, and the worst hold figure a removal check (rst_core_n at its
synchronizer's first stage).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.729
     - +0.258
   * - func
     - typical
     - +2.647
     - +0.158
   * - func
     - fast
     - +3.109
     - +0.080
   * - shift
     - slow
     - +6.977
     - +0.223
   * - shift
     - typical
     - +7.431
     - +0.102
   * - shift
     - fast
     - +7.693
     - +0.035

The func setup figure at the slow corner is the profile SRAM's read into
u_profile.old_word[1].

Stepping C metal
----------------

Stepping C metal is a metal-only functional change of stepping C. It adds
OVERFLOW, bit 54 of the path report, whose rule is given in the Searcher
interface (Path report). The rake finger manager can tell from it that a
window held more separate rays above threshold than the list's 16
entries and that the weakest were lost. It is built from stepping C's
routed database with cells of the general pool, one spare scan flop among
them, and changes only metal and via masks. Stepping C and every earlier
configuration stay as they are.

The RTL is stepping C's with ``eco/overflow_rtl.patch`` applied to a copy,
and the same patch synthesized at 8.138 ns is the sign-off's equivalence
reference. The sign-off configuration ``signoff/srch_revc_metal.toml``
includes stepping C's limits and uses stepping C's func and shift SDC
unchanged. The frozen figures count cells by name, so the used spare
flop, renamed to its register, counts as one cell added and one removed:
the sign-off reports cells_added 1, cells_removed 1, cells_moved 0 and
cells_resized 0. The goals allow that rename and nothing more (at most 1
added and 1 removed, none moved or resized), and the base layers check
holds every cell, master and place of stepping C. Beside them, the own
cell check (``make cells-unchanged-revc-metal``) reports 1 renamed and 0
added, removed, resized or moved (design review, SM-6).

Flag
~~~~

One clk_core register, ``u_pathlist.overflow_q``, holds the flag, with
the core reset. The list's clear has priority over the set term
``cand_valid & list_full & ~any_near``, where list_full is ``valid_q[15]``
and any_near is the merge rule's test against every listed path. The
report drives ``rpt_data[54]`` from the register directly.

Synthesis keeps no net of any_near. The valid entries always form a
prefix of the list, so with ``valid_q[15]`` set any_near is the OR of two
nets that stepping C's netlist does carry: the merge set above the last
entry (near in entries 0 to 14) and the last entry's distance test.
Stepping C laid out from the mended RTL (R30) carries the merge set above
the last entry only inverted, so the pooled gates are (R31):

.. list-table::
   :header-rows: 1

   * - gate
     - inputs
     - output
   * - nand2_1
     - cand_valid, valid_q[15]
     - not (valid and full)
   * - nor2_1
     - the nand2's output, last entry's distance test
     - valid and full, and the last entry beyond the distance
   * - a21oi_1
     - the nor2's output, inverted merge set above the last entry,
       overflow_q
     - not (set or overflow_q)
   * - nor2_1
     - clear, the a21oi's output
     - D, which is not clear and (set or overflow_q)
   * - buf_4
     - overflow_q
     - the input of rpt_data[54]'s port buffer, which was tied low

Where a net carries the merge set in its true form, as on stepping C of
release 1.5, the stage takes six gates instead: the nand2_1, an inv_1 of
its output, a nor2_1 of the merge set and the distance test, the a21oi_1
of those two and overflow_q, the nor2_1 with clear, and the buf_4. A term
that no net carries in the polarity its gate takes comes through a pooled
inv_1.

The nets that carry cand_valid, valid_q[15], the two compares and clear
are found by simulation of stepping C's routed netlist against the same
functions of a model of the list (``flow/overflow_points.py``, 8,192
vectors). The routed netlist with the change is proved equal to the
patched RTL.

Output budget
~~~~~~~~~~~~~

rpt_data[54] was a constant and becomes a registered output with the
report's output delay. Its budget is stepping C's path report row (Stepping
C, Budgets), 3.98 ns after uncertainty, counted from the mean clock
arrival at the port registers. The flag's flop may sit on the latest
leaf, 2.083 ns at the slow corner against the sign-off's mean latency of
1.892 ns (R30), so 0.19 ns later. OCV of 5% on the launch path and on the
reference path, less their common part, takes up to about 0.2 ns more.
About 3.6 ns are left for clock to output, the pooled buffer, the port
buffer and the wire to the east edge.

Metal stage
~~~~~~~~~~~

``make revc-metal-stage`` works on a copy of stepping C's final database
in ``build/revc_metal/stage``:

1. Edit (``flow/overflow_metal.tcl``). Each of the eight free scan flops
   of the path list's and the report's clusters is tried with the free
   gates of each kind nearest to it, and the one with the shortest total
   of set-term and output wiring is used. Its inputs are cut from the
   tie, its dont_touch is cleared and it takes the register's name. Of
   each function the copy nearest the gate with a load to spare is taken.
   A net whose wiring reaches above Metal3 counts 1,000 um more, because
   a branch of it is anchored at one pin (step 3), which leaves the
   router fewer ways into it. CLK
   joins the nearest ungated clk_core leaf with fewer than eight loads,
   RESET_B the nearest core reset net of the path list with fewer than
   eight, and SCD and SCE are spliced into a clk_core chain of 782 flops
   where the detour is shortest. The chain record grows by one.
2. Trim (``flow/trim_def.py``). A net that loses a pin keeps its wiring
   but for the stub that led to that pin. A pin counts as reached only on
   its own layer, so a via that stands over a kept pin is trimmed too.
   Wiring on the layer above a lost pin, inside the pin's box, is cut,
   because it would crowd the access of the net that takes the pin over;
   a net left in pieces by that cut is routed as a branch. The pool's
   ties that stay on Metal1 to Metal3 are routed again whole instead.
   Their wiring crowds the tracks around the cells that come into use.
3. Route (``flow/overflow_route.tcl``) in a scratch database read from
   the DEF, where every wire that stays becomes a fixed special wire, in
   one pass with the top layer at Metal3. A branch of a net whose wiring
   reaches above Metal3 is anchored: its own wiring is held whole as
   special wiring of the net, every old pin but the one nearest the new
   loads leaves the net in the scratch database, and the router joins
   that pin and the new ones. Routed with its old wiring as it was, such
   a branch either loses its upper wiring (the router strips wiring above
   its top layer) or, with the upper layers open, gains new Metal4 wires;
   held only above Metal3, its lower pieces were joined anew below
   (R31). The routed nets are spliced into the DEF
   (``flow/splice_def.py``), where an anchored branch's new wiring joins
   its old wiring, and a new via beside the old via into the anchor pin
   gives way to a short run on the via's top layer.
4. Check and save (``flow/overflow_finish.tcl``). Antenna, DRC and wiring
   checks, a check that every net with loads has wiring, then the
   database, netlist and SDC. The stage's finish then extracts each
   corner, times both modes and writes the GDS, and
   ``flow/mask_count.py`` compares the GDS with stepping C's by layer and
   fails the stage on any mask outside Metal1 to Metal3, Via1 and Via2.

Masks
~~~~~

The flop's and the gates' pins are on Metal1, and the runs between the
clusters, the path list's nets and the port buffer need Metal2 and
Metal3, so Metal1, Via1, Metal2, Via2 and Metal3 are the masks that the
new wires need, and stepping C metal changes those five (R31). Via3,
Metal4 and every layer above are stepping C's, and the sign-off's frozen
check holds them. The count is an XOR of the two GDS files. Both nets
that carry the set's near terms have wiring on Metal4, 70 to 90 um south
of the path list's clusters, and their branches are anchored (above).
The attempts that led here, with their masks, are in runs R26 and R31.
The sign-off counts 21 rerouted nets, the new ones and the branches,
trims and ties among them.

.. image:: images/srch_revc_metal_change.png
   :width: 100%

The changed area (``make revc-metal-picture``, R31): new nets in the
first highlight colour, the nets that gained a branch with their whole
wiring in the second, and the cells that came into use in the third.

Timing and clock
~~~~~~~~~~~~~~~~

The set term loads nets of the list loop, so the loop is given at its own
endpoints, in the flow's path classes (slow corner, the stage's own
extraction, ``make path-classes-revc`` and ``make
path-classes-revc-metal``):

.. list-table::
   :header-rows: 1

   * - path
     - stepping C (R30)
     - stepping C metal (R31)
   * - list loop, flow
     - +0.846 ns (u_peak.cand_delay[2] to u_pathlist.energy_q[14][9])
     - +0.841 ns (same endpoints)
   * - worst class, flow
     - +0.720 ns (profile SRAM read)
     - +0.720 ns (profile SRAM read)

The loop loses 5 ps: the set term's branches leave the merge set's driver
and the distance test's at their own anchor pins.

Worst slacks of the sign-off (R31), with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.729
     - +0.258
   * - func
     - typical
     - +2.647
     - +0.158
   * - func
     - fast
     - +3.109
     - +0.080
   * - shift
     - slow
     - +6.977
     - +0.223
   * - shift
     - typical
     - +7.431
     - +0.102
   * - shift
     - fast
     - +7.693
     - +0.035

The worst setup and hold figures equal stepping C's of R30 (Stepping C,
sign-off timing). The sign-off's clocks check gives 1.892 ns of mean
latency and 0.204 ns of skew. Power is 39.12 mW and the worst static
drop 2.72% (32.6 mV), stepping C's figures of R30. The slow model's
clk_core minimum period is 7.418 ns in both (``make
compare-views-C-metal``).

The leaf that takes the flop, clknet_leaf_22_clock_tap_e_3_net, goes
from five loads to six, and the core reset net that takes RESET_B
(net5691) from five to six (the stage's edit record, R31). Chain 7 grows from 782 to 783 flops, the
length of chain 0, and the clk_core chains stay within one of each other.

Verification
------------

- The reference model (``model/``) implements the Searcher interface's
  search function directly and generates the test cases in
  ``tests/cases/``. It takes the revision as a setting (A, B, or B-floor
  for revision B without the merge rule).
- The revision B cases are named ``revb_``. Their settings file holds a
  seventh line, THR_FLOOR, written to 0x01C, which revision A ignores.
  ``NAME.rpt.hex`` holds revision B's report, ``NAME.rpt_bfloor.hex``
  that of revision B without the merge rule and ``NAME.rpt_a.hex`` that of
  revision A, so every build runs every case against its own report.
  Both revision B builds also run the revision A cases, on which the model
  gives them revision A's reports.
- The self-checking testbench drives the ports only. Its runs are listed
  in the testbench notes.
- The sign-off command checks the bench on RTL and netlists, coverage,
  mutants, equivalence, crossings, timing in both modes and the layout.
