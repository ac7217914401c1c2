Searcher interface
==================

The searcher is seen from outside through four interfaces: the sample
input and the path report on clk_core, and the APB3 register port with its
done interrupt on pclk. This document gives what is seen at the ports and
registers, with the outcome wherever two requests meet on one address or
resource. The design behind it is in the Searcher specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 115.2 MHz
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - smp_data
     - in
     - 16
     - clk_core
     - one sample of both antennas
   * - smp_valid
     - in
     - 1
     - clk_core
     - smp_data holds a sample
   * - smp_slot
     - in
     - 1
     - clk_core
     - this sample is the first of a slot (only with smp_valid)
   * - rpt_data
     - out
     - 64
     - clk_core
     - path report word
   * - rpt_valid
     - out
     - 1
     - clk_core
     - rpt_data holds a word
   * - rpt_ready
     - in
     - 1
     - clk_core
     - the word is taken in a cycle with rpt_valid and rpt_ready high
   * - paddr
     - in
     - 12
     - pclk
     - APB address (byte address, bits 1:0 ignored)
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - pwdata
     - in
     - 32
     - pclk
     - APB write data
   * - prdata
     - out
     - 32
     - pclk
     - APB read data, valid with pready
   * - pready
     - out
     - 1
     - pclk
     - APB ready
   * - pslverr
     - out
     - 1
     - pclk
     - APB error, valid with pready
   * - irq_done
     - out
     - 1
     - pclk
     - done interrupt, active high, level
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 9
     -
     - scan chain inputs (chains 0 to 7 on clk_core, 8 on pclk)
   * - scan_out
     - out
     - 9
     -
     - scan chain outputs, low while test_mode is 0

In functional mode scan_en and test_mode are held at 0.

Sample input
------------

A sample is taken in every clk_core cycle with smp_valid high. Samples
normally arrive at twice the chip rate, one every 15 cycles, but the input
accepts one in every cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - smp_data[7:4]
     - antenna 0, I, two's complement
   * - smp_data[3:0]
     - antenna 0, Q, two's complement
   * - smp_data[15:12]
     - antenna 1, I, two's complement
   * - smp_data[11:8]
     - antenna 1, Q, two's complement

The sample with smp_slot high is the first sample of a slot. The input has
no back-pressure, and samples that arrive while clk_core is in reset are
dropped.

Capture and sides
-----------------

The searcher holds two snapshot sides. Each side stores 6,144 consecutive
samples of both antennas (one slot of 5,120 samples plus a 512-chip
window). A side is in one of four states.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - free
     - holds nothing that is needed
   * - 1
     - capturing
     - is being written, sample by sample
   * - 2
     - full
     - holds a complete snapshot that waits for a search
   * - 3
     - searching
     - is read by the running window

The rules are:

- A slot counter counts slot strobes. It is 8 bits wide, wraps, and starts
  at 0 after rst_core_n, so the first strobe after reset is slot 0. It
  counts every strobe, whether capture is enabled or not.
- At a slot strobe with CAPTURE_EN set, the lowest-numbered free side
  starts capturing with that sample as its sample 0, and latches the number
  of that slot. With no side free, the strobe is counted as a missed slot
  (8 bits, wrapping). With CAPTURE_EN clear, no side starts and no slot is
  missed.
- A capturing side takes every valid sample until it holds 6,144 samples,
  whatever strobes arrive in between, and then becomes full. Both sides can
  capture at once, since a slot strobe arrives before the previous side
  has taken its last 1,024 samples. Strobes may arrive at any sample.
- Clearing CAPTURE_EN lets a running capture complete and stops new ones.
- A window searches the full side that became full first. The side is
  searching from the start of the window and becomes free when the
  window's correlation ends (its last profile write), before the peak scan.

Search function
---------------

A window correlates one snapshot against the cell's downlink scrambling
code at 1,024 half-chip delays and reports the strongest paths. Its
settings are those of the commit that it loaded (see Registers).

Scrambling code
~~~~~~~~~~~~~~~

The code generator holds an 18-bit x state, an 18-bit y state and a chip
number in the frame. At the window's first chip they hold CODE_X, CODE_Y
and CHIP. Bit i of a state is element i of its sequence, so bit 0 is the
element in use. For each chip t of the window (t = 0, 1, ...):

- I bit: x[0] xor y[0]
- Q bit: x[4] xor x[6] xor x[15] xor y[5] xor y[6] xor y[8] xor y[9] xor
  y[10] xor y[11] xor y[12] xor y[13] xor y[14] xor y[15]
- A code bit of 0 is the chip value +1, and 1 is -1. The code chip is
  c(t) = cI(t) + j cQ(t).
- Next state, when the chip number is 38,399: x = CODE_XF, y = all ones,
  chip number 0. Otherwise: x shifts down by one with x[0] xor x[7] into
  bit 17, y shifts down by one with y[0] xor y[5] xor y[7] xor y[10] into
  bit 17, and the chip number counts up.

These are the sequences of 3GPP TS 25.213, section 5.2.2. Firmware
computes CODE_X for the window's first chip from the code number and the
chip number, and CODE_XF is the x state at chip 0 of a frame for that
code.

Correlation
~~~~~~~~~~~

Let s(i) be sample i of a snapshot side for one antenna, as the complex
value I + jQ, with s(i) = 0 for i >= 6,144. For symbol k (0 <= k < SYMBOLS)
and hypothesis h (0 <= h < 1,024), each antenna gives

    A(k, h) = sum over n = 0..255 of s(512k + h + 2n) x conj(c(256k + n))

whose real and imaginary parts are integers in [-4,096, 4,096]. The energy
of a hypothesis is

    E(h) = sum over k of ( Re(A0)^2 + Im(A0)^2 + Re(A1)^2 + Im(A1)^2 )

for antennas 0 and 1, which fits 32 bits without saturation.

Threshold
~~~~~~~~~

- noise mean = (sum of E(h) over all 1,024 hypotheses) >> 10
- threshold = (noise mean x THR_MULT) >> 4, saturated to 2^32 - 1.
  THR_MULT is unsigned with four fractional bits.

Revision B adds a floor to this noise threshold:

- threshold = max((noise mean x THR_MULT) >> 4 saturated, THR_FLOOR x 4,096)

THR_FLOOR x 4,096 lies from 0 to 1,044,480 and is compared with the full
32-bit noise threshold. With THR_FLOOR at 0 the threshold is revision A's.

Peaks
~~~~~

Hypothesis h (1 <= h <= 1,022) is a candidate when E(h) > threshold,
E(h) > E(h-1) and E(h) >= E(h+1). Its delay, in 1/32 chip, is

    delay = 16h + offset

with a = E(h-1), b = E(h), c = E(h+1), den = 2(2b - a - c) (always
positive) and q = ``floor((32 |a - c| + den) / (2 den))``, which is ``16 |a - c|
/ den`` rounded to the nearest integer, halves away from zero, and lies in
0 to 8. The offset is +q when c > a and -q otherwise. Candidates are taken
in increasing order of h.

Path list
~~~~~~~~~

The path list holds up to 16 paths {delay, energy}, ordered by energy,
largest first, and among equal energies by delay, smallest first. It is
empty at the start of each peak scan. Each candidate C is taken in turn:

- The merge set M holds the listed paths whose delay differs from C's by
  at most 32 (one chip).
- M empty, list not full: C is inserted in order.
- M empty, list full: if C's energy is larger than that of the last path,
  the last path is removed and C is inserted in order. Otherwise C is
  dropped.
- M not empty: let P be the first path of M in list order. If C's energy
  is at least P's, every path of M is removed and C is inserted in order.
  Otherwise P stays, the other paths of M are removed, and C is dropped.

Listed paths are therefore always more than one chip apart, so M holds at
most two paths. In a scan it holds at most one: candidates come in
increasing h and never at adjacent h, so every listed path lies at least 16
units below the candidate, and two listed paths cannot both lie within 16
to 32 units of it.

Revision B changes two rules and keeps the others:

- M holds the listed paths whose delay differs from C's by at most 24
  (three-quarters of a chip).
- M not empty: every path of M is removed and C is inserted in order when
  C sorts before P in list order, that is when C's energy is larger than
  P's, or equal with a smaller delay. Otherwise P stays, the other paths of
  M are removed, and C is dropped.

On equal energy P therefore stays when its delay is smaller or equal. In a
scan every listed path lies at least 16 units below the candidate, so P
always stays on equal energy. Listed paths are more than 24 units apart,
and M holds at most one path in a scan. Revision B without the merge rule
keeps revision A's path list.

Path report
-----------

After the peak scan each listed path goes out as one word, in list order.
An empty list sends one word with NO_PATH and LAST set, INDEX 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 13:0
     - DELAY
     - path delay in 1/32 chip (0 with NO_PATH)
   * - 15:14
     -
     - 0
   * - 47:16
     - ENERGY
     - path energy E(h) (0 with NO_PATH)
   * - 51:48
     - INDEX
     - position in the list, 0 to 15
   * - 52
     - LAST
     - last word of this window
   * - 53
     - NO_PATH
     - the list is empty
   * - 54
     - OVERFLOW
     - paths were lost to a full list (stepping C metal, 0 in every other
       configuration)
   * - 55
     -
     - 0
   * - 63:56
     - SLOT
     - slot number of the searched snapshot

In stepping C metal OVERFLOW is set in every word of a window in which at
least one candidate met a full list (16 valid entries) with no listed path
within the merge distance, so that the candidate was dropped or the last
path was pushed out. A candidate that merges into a listed path, and a list
that fills to exactly 16 entries with no further candidate, leave it 0.
The flag is cleared by rst_core_n and when the list is cleared at the
start of the peak scan. The NO_PATH word carries 0, since a list that has
been full is not empty. The flag holds still while a report is out,
because the next peak scan waits for the last word to be taken. Between
reports bit 54 shows the running scan's flag, while the other bits keep the
last word. It clears one cycle after the scan starts and sets one cycle
after the first candidate that meets a full list.

rpt_valid rises when a word is ready and stays high, with rpt_data
unchanged, until the word is taken. Back-pressure holds the report as long
as rpt_ready stays low. The next window's correlation may run meanwhile,
but its peak scan waits until the last word of the previous report has
been taken. The done event is raised when the last word is taken.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] CAPTURE_EN, [1] SEARCH_EN, [2] COMMIT (write 1 to commit, reads 0)
   * - 0x004
     - SYMBOLS
     - RW
     - 1
     - [3:0] symbols per window, 1 to 10
   * - 0x008
     - CODE_X
     - RW
     - 0
     - [17:0] x state at the window's first chip
   * - 0x00C
     - CODE_Y
     - RW
     - 0
     - [17:0] y state at the window's first chip
   * - 0x010
     - CODE_XF
     - RW
     - 0
     - [17:0] x state at chip 0 of a frame
   * - 0x014
     - CHIP
     - RW
     - 0
     - [15:0] chip number in the frame of the window's first chip, 0 to 38,399
   * - 0x018
     - THR_MULT
     - RW
     - 0
     - [7:0] threshold multiple, unsigned, four fractional bits
   * - 0x01C
     - THR_FLOOR, revision A
     - reserved
     - 0
     - reads 0, writes are ignored without error
   * - 0x01C
     - THR_FLOOR, revision B
     - RW
     - 0
     - [7:0] threshold floor, in units of 4,096 energy
   * - 0x020
     - STATUS
     - RO
     - 0
     - [1:0] side 0 state, [3:2] side 1 state, [4] BUSY, [5] COMMIT_BUSY,
       [6] COMMIT_WAITING, [7] CORE_RESET, [12:8] PATHS (of the last
       window)
   * - 0x024
     - SLOTS
     - RO
     - 0
     - [7:0] side 0 slot number, [15:8] side 1 slot number, [23:16]
       missed slots
   * - 0x028
     - WINDOW_CYCLES
     - RO
     - 0
     - [17:0] clk_core cycles of the last window, from its first snapshot
       read to its last profile write
   * - 0x02C
     - PASS_CYCLES
     - RO
     - 0
     - [8:0] clk_core cycles of the longest pass of the last window, from
       its first tap-line shift to its dump
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, set by each done event, cleared by writing 1
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE enable

irq_done is high while DONE and its enable are both set.

SYMBOLS, CODE_X, CODE_Y, CODE_XF, CHIP and THR_MULT are the settings. A
write to CTRL with COMMIT set hands a copy of all six to clk_core. In
revision B, THR_FLOOR is a seventh setting, and a commit hands over all
seven. A window starts only with an unused commit: it needs SEARCH_EN, a
full side, an idle searcher, and a commit that no window has loaded yet.
A window starts in the first clk_core cycle in which its four conditions
hold there, and makes its first snapshot read in the next cycle.
The searcher is idle from the cycle after the previous window's peak scan
has taken its last candidate, even though that window's side was freed
earlier. A window loads its commit at its start and uses it to the end of
its peak scan, so a commit during a window changes only a later window. A
commit serves exactly one window.

STATUS bits:

- BUSY: a window is correlating or scanning, or its report has not been
  taken.
- COMMIT_BUSY: a commit is on its way to clk_core (unacknowledged).
  COMMIT_BUSY clears within 20 pclk cycles after the commit's access
  completes, and the commit reaches clk_core within 12 clk_core cycles
  after it.
- COMMIT_WAITING: a commit has been accepted and no window has loaded it
  yet. COMMIT_BUSY implies COMMIT_WAITING.
- CORE_RESET: clk_core is in reset. While it is set, STATUS, SLOTS,
  WINDOW_CYCLES and PASS_CYCLES read their reset values, with CORE_RESET
  set.

Status reaches pclk as one snapshot through a request and acknowledge
handshake, so every field of a read belongs to the same clk_core cycle. A
snapshot is sent whenever a field changes or an event is waiting, and
arrives within 20 pclk cycles. A done event arrives in the snapshot that
carries the finished window's PATHS, WINDOW_CYCLES and PASS_CYCLES, so
DONE is never seen before them.

APB access
----------

Every access, read or write, takes two wait states: pready is low in the
first two cycles of the access phase and high in the third. An access
whose access phase begins during presetn or its release gets its two wait
states after the release. prdata and pslverr are valid with pready. An access is refused with pslverr, and then
changes nothing, in these cases:

.. list-table::
   :header-rows: 1

   * - access
     - refused when
   * - write to a setting
     - COMMIT_BUSY
   * - write to SYMBOLS
     - the value is 0 or above 10
   * - write to CHIP
     - the value is above 38,399
   * - write to CTRL with COMMIT set
     - CORE_RESET, COMMIT_BUSY or COMMIT_WAITING
   * - write to CTRL that sets CAPTURE_EN or SEARCH_EN from 0
     - CORE_RESET
   * - write to STATUS, SLOTS, WINDOW_CYCLES or PASS_CYCLES
     - always
   * - read or write of an unlisted address
     - always (read data 0)

In revision A a write to THR_FLOOR is not refused and changes nothing. In
revision B THR_FLOOR is a setting like the others: a write is refused while
COMMIT_BUSY is set, every value from 0 to 255 is accepted, and bits 31:8
are ignored and read 0. A refused write to CTRL changes neither enable. Writes that only clear CAPTURE_EN or
SEARCH_EN are accepted during a core reset.

An access is judged at the end of its second wait state, and its outcome
shows with pready in the third. CORE_RESET, COMMIT_BUSY and COMMIT_WAITING
are read then, so a core reset that started before the access's setup phase
has reached them. Range checks read the field's bits only (a write of
0xFFFF_FFF5 to SYMBOLS sets 5).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - setting written while a commit is unacknowledged
     - refused with pslverr, value unchanged
   * - commit while a previous commit waits for its window
     - refused with pslverr
   * - commit while a window runs
     - accepted if no commit waits; the next window loads it
   * - commit while clk_core is in reset
     - refused with pslverr
   * - rst_core_n while a commit is in flight or waiting
     - the commit is discarded, COMMIT_BUSY and COMMIT_WAITING clear
   * - presetn while a commit is in flight or waiting
     - the commit is discarded, registers return to reset values
   * - full side, SEARCH_EN set, no unused commit
     - no window starts; the side stays full and later strobes may be missed
   * - slot strobe with no free side
     - missed slot counted, nothing captured
   * - both sides free at a strobe
     - side 0 starts
   * - both sides full
     - the one that became full first is searched first
   * - report back-pressure while the next window's scan waits
     - the correlation completes, the scan waits for the last word to be
       taken; nothing is lost
   * - APB access to a reserved or unlisted address
     - THR_FLOOR in revision A: read 0, write ignored, no error; others:
       pslverr, read 0
   * - THR_FLOOR written while a commit is unacknowledged (revision B)
     - refused with pslverr, value unchanged
   * - THR_FLOOR written while a commit waits for its window (revision B)
     - accepted; the waiting commit keeps the floor it carried, and the new
       value goes with the next accepted commit
   * - commit refused while THR_FLOOR holds a new value (revision B)
     - nothing is sent; THR_FLOOR keeps the value, and the next accepted
       commit carries it
   * - commit with a new THR_FLOOR while a window runs (revision B)
     - the running window keeps its floor to the end of its peak scan; the
       next window loads the new one
   * - rst_core_n while a commit with a new THR_FLOOR is in flight or
       waits (revision B)
     - the commit is discarded and the floor held in clk_core returns to
       0; THR_FLOOR keeps its value for the next commit
   * - presetn while a commit with a new THR_FLOOR is in flight or waits
       (revision B)
     - the commit is discarded and THR_FLOOR returns to 0; a running window
       keeps its floor
   * - presetn falls up to three clk_core cycles before a window would
       start with a waiting commit
     - the window may still load the commit and then runs with it to the
       end and reports, while the registers already read their reset
       values (THR_FLOOR 0 in revision B); later the commit is discarded
   * - noise threshold equal to THR_FLOOR x 4,096 (revision B)
     - the threshold is that value
   * - energy equal to the threshold
     - not a candidate (E(h) > threshold)
   * - candidate at exactly the merge distance
     - merged (32 units in revision A, 24 in revision B)
   * - candidate and listed path of equal energy within the merge distance
     - revision A: the candidate is kept; revision B: the listed path is
       kept when its delay is smaller or equal, which is always so in a scan
   * - full list, candidate of the last path's energy, no merge
     - the candidate is dropped
   * - smp_slot without smp_valid
     - ignored
   * - write of 1 to DONE in the cycle a done event arrives
     - the event wins, DONE stays set
   * - rst_core_n while a done event is on its way to pclk
     - the event is lost with the rest of the core's state
   * - presetn within 100 ns after DONE was set
     - DONE may be set again after the release, for the same window

Resets
------

Each reset is asserted asynchronously and released two cycles of its own
clock after the port rises. Each must be held low for at least 80 ns (four
pclk cycles), long enough for the other domain to see it through its own
two-stage synchronizer and clear its side of every crossing.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_core_n alone
     - clears sides, slot and missed counters, the path list, the report
       (rpt_valid low), the running window and the settings held in
       clk_core, and discards a waiting commit. Registers keep their
       values. CORE_RESET reads 1, and clears two to three pclk cycles
       after rst_core_n rises.
       In revision B the floor held in clk_core returns to 0, and
       THR_FLOOR keeps its value.
   * - presetn alone
     - clears the registers (CAPTURE_EN and SEARCH_EN too, and THR_FLOOR
       in revision B) and both sides of every crossing, and discards a
       commit in flight or waiting. A
       window already running completes and its report goes out. Its
       done event is kept in clk_core and delivered once the crossing is
       released, so DONE is set after the reset (irq_done stays low until
       the enable is written again). DONE is set within 20 pclk cycles
       after the release. A done event is never lost to presetn:
       if presetn falls within 100 ns (five pclk cycles) after DONE was
       set, clk_core cannot tell whether pclk took the event, and DONE may
       be set once more after the release for the same window. Later than
       that, the event counts as delivered and DONE stays clear. STATUS,
       SLOTS, WINDOW_CYCLES and PASS_CYCLES then read their reset values
       until the core's next snapshot arrives, within 20 pclk cycles after
       the release.
   * - both
     - everything returns to its reset value.

While its own domain is in reset no port accepts a transfer: pready stays
low during presetn and its release, so an access in the first cycle after
presetn rises completes once the release is over; samples are dropped and
rpt_valid is low during rst_core_n and its release. The first sample taken
after rst_core_n is the one at the third clk_core edge after the port
rises. A transfer between the
clocks that the other domain's reset cuts short is discarded on both
sides: a receiving side applies a transfer only when three of its own
cycles have passed after it without the other domain's reset being seen.
No reset of either domain alone creates a done event, a commit or a
status change that did not happen, apart from the reset values that the
status registers read after presetn alone.

Throughput
----------

The block is built with LANES = 24 correlator lanes per antenna.

A pass takes LANES/2 + 256 cycles, and a window of S symbols
S x ceil(1024/LANES) passes plus LANES + 7 cycles: at 32 lanes 272 and
87,079 cycles for ten symbols, at 24 lanes 268 and 115,271. The peak scan
starts seven cycles after the last profile write, or two cycles after the
cycle in which the previous report's last word is taken if that is later.
It takes the candidate of entry h h + 10 cycles after its start and ends
1,033 cycles after its start. The first report word is valid two cycles
after the end. WINDOW_CYCLES and PASS_CYCLES report the measured figures of
the last window.

Revision B
----------

Revision B adds the threshold floor and changes the merge rule, and
revision B without the merge rule adds the floor only. Nothing else at the
ports changes: the ports, timing of every access, status fields and report
format are revision A's. With THR_FLOOR at 0 both give revision A's
threshold, and revision B without the merge rule gives revision A's
reports. Its register port still differs from revision A's in two ways:
THR_FLOOR reads back the value written, and a write to it is refused while
COMMIT_BUSY is set.

Firmware can tell revision A from revision B by writing a non-zero value
to THR_FLOOR while no commit is on its way and reading it back. Revision A
returns 0. Firmware must write THR_FLOOR back to 0 after that read,
because the next commit would otherwise carry the test value as a floor.

The two revision B builds cannot be told apart at the register port, and
no register is added for it. They differ only in the reports of windows
that hold two candidates 25 to 32 units apart, or of equal energy within
32 units, so firmware has to learn the build from outside the block.
