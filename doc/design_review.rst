Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, with only the requirements and the plan, and worked concrete cases
through it by hand. A second reading of the plan against the requirements
added SR-1 to SR-3, and DR-12 was found in the design later. Every finding below changed the plan as stated. The
last column names the test or run that covers it; bench runs are listed
in the testbench notes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - The code registers were loaded with the window's first chip and only
       stepped on. A window starting at chip 37,000 passes the frame end
       after 1,400 chips, so symbols 5 to 9 used a wrong code (2.8 dB of
       path energy lost, one window in 15).
     - Chip-in-frame counter; x reloads from a frame-start register and y
       from all ones at the wrap; counter saved and restored with the
       symbol state.
     - model case ``frame``; bench run ``test=frame``
   * - DR-2
     - serious
     - Only 32 lanes divide 1,024 hypotheses. At 24 lanes the last pass
       covers 1,008 to 1,031, wraps onto profile words 0 to 3 and reads
       past the snapshot.
     - LANES is 24, 32 or 40; ceil(1024/LANES) passes; the last pass
       masks h >= 1,024; reads past word 1,535 return zeros.
     - model self-check (pass-by-pass at 24, 32, 40 lanes); bench at 32
       lanes
   * - DR-3
     - serious
     - A pclk-only reset could fire a start with reset-value settings, and
       a start written just after rst_core_n fell was accepted and lost.
     - Peer-reset copies in both domains; crossing logic held by them;
       commits refused during a core reset; minimum reset length from the
       slower synchronizer.
     - bench run ``test=resetmin`` (each reset in every cycle of a settings
       transfer); ``test=resets``
   * - DR-4
     - serious
     - Settings went straight into the single clk_core copy, so a symbol
       count changed during a window ran it past the snapshot or ended it
       early.
     - Pending copy in clk_core; working copy loaded only at a window
       start; symbol counts outside 1 to 10 refused with pslverr.
     - bench run ``test=midcommit``; ``test=apb``
   * - DR-5
     - serious
     - Skew measured over clock-gate pins could not meet 0.6 ns, since a
       lane-group gate sits two buffer levels above its flops.
     - Insertion and skew over flip-flop and SRAM clock pins; gates held
       to clock-gating checks.
     - clock figures script, first clock-tree run
   * - DR-6
     - minor
     - A snapshot could not be tied to its slot, since capture or miss
       depends on a race of a few hundred cycles.
     - Slot counter latched per side at capture start, in status and in
       every report word.
     - bench run ``test=slots``
   * - DR-7
     - minor
     - Counted from its first read, the first pass took about 275 cycles.
     - A pass runs from its first tap-line shift to its dump; the window
       figure includes the first fill.
     - bench figures pass_cycles and window_cycles
   * - DR-8
     - minor
     - In stuck-at capture both clocks pulsing together race on every
       pclk to clk_core path.
     - Capture pulses one clock per capture cycle.
     - Searcher specification, Modes
   * - DR-9
     - minor
     - A done event raised while pclk was in reset was dropped, so
       irq_done never fired for a reported window.
     - Done-pending flag in clk_core, reset only by rst_core_n, sent once
       the crossing is released.
     - bench run ``test=irqreset``
   * - DR-10
     - minor
     - SRAM figures were optimistic: hold up to 1.05 ns at the slow corner,
       read slack 1.27 and 1.31 ns.
     - Figures corrected; delay cells budgeted; each SRAM on one gated
       branch with its drivers.
     - placed and routed timing at both corners
   * - DR-11
     - minor
     - The first outline (2,530 x 1,580 um) gave 46.45%, not 46%.
     - 2,542 x 1,589 um; outline fixed at RTL freeze from measured area.
     - floorplan check in CI
   * - SR-1
     - serious
     - A window could start with another slot's settings: a side filled
       during the previous window starts the next one at once with the
       pending copy still holding the previous commit, so a commit 1 us
       later is too late and the report carries the new slot's number
       with paths from the wrong code. After a core-only reset the next
       side was searched with cleared settings.
     - A commit serves exactly one window; a window starts only with an
       unused commit; a further commit is refused while one waits; either
       reset discards a waiting commit.
     - bench run ``test=midcommit``; ``test=resets``
   * - SR-2
     - serious
     - With asynchronous peer-reset assertion, presetn falling just before
       the clk_core edge of a window start clears the pending settings
       while the sequencer samples them, so the window can start with a
       mix of old and cleared bits. rst_core_n could change pslverr in
       mid-access.
     - Peer-reset copies synchronized on assertion too and used as
       synchronous clears; they and the clk_core copies of CAPTURE_EN and
       SEARCH_EN have no reset, so no register is cleared by the other
       domain's reset and neither reset alone shows the other domain in
       reset; the enable copies are cleared through the peer copy of
       presetn; a received transfer is applied only after three receiving
       cycles without the peer reset; APB accesses judge CORE_RESET in
       their last cycle after two wait states.
     - bench runs ``test=resetmin`` and ``test=apb`` (a STATUS read and a
       SEARCH_EN write in the first cycle after presetn alone); sign-off
       crossings check, with no entry that lets a reset reach the other
       domain's registers
   * - SR-3
     - serious
     - Side states, slot numbers, missed count and paths found crossed bit
       by bit, so a read could return a slot number that never existed
       (7 to 10 read as 15 or 2), and nothing ordered the paths found
       against the done interrupt.
     - All status crosses as one snapshot through a four-phase handshake;
       the done event travels in the snapshot of its window.
     - sign-off crossings check on the placed netlist (the snapshot as a
       qualified crossing, its request and acknowledge as synchronizers);
       bench runs ``test=slots`` and ``test=workload`` (status fields
       checked against the reports)
   * - DR-12
     - serious
     - Found later, reading the status crossing: clk_core cleared its
       done-pending flag when the snapshot left, so a presetn that fell
       while that snapshot was on its way discarded it in pclk, and DONE
       never came for a window whose report had gone out (20 of 46 reset
       positions in the sweep lost it).
     - The event stays pending until the handshake has ended and three
       more cycles pass without the pclk reset, and is sent again
       otherwise; the interface allows a second DONE within 100 ns after
       the first.
     - bench run ``test=irqreset`` (presetn swept across the delivery)

Revision A implementation
-------------------------

A reading of the routed, frozen revision A against the requirements found
the following faults in its scripts. The design itself did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - IR-1
     - minor
     - The clock figures read one SPEF, extracted at one RC, for all
       three corners, so the fast and typical insertion and skew rested on
       the slow corner's wires, and no figure showed that the 3.0 ns cap
       reaches flops on every side of the SRAMs.
     - Each corner is extracted with its own RC (calibrated nominal
       rules, scaled by the kit's max/nom at slow and min/nom at fast),
       and insertion is reported per region (west corridor, bands U and
       L, both SRAM row edges, centre rows, east region).
     - ``make clock-figures`` and its fault test; run R08
   * - IR-2
     - minor
     - The floorplan check held the placed design to utilization,
       keep-outs, pin sides, macro orientation and layers, but not to the
       scan targets: a cut chain or an unbalanced one passed it.
     - The check traces the nine chains from the DEF (through hold and
       clock-tree cells), and holds their clocks, balance, south-edge
       ports and last stages.
     - ``make floorplan-fault`` (cut, unbalanced and first-stage
       chains), on the placed and the routed DEF
   * - IR-3
     - minor
     - ``make signoff`` ran the sign-off command alone, so the clock
       figures, the scan shift test on the final netlist, the four-state
       run and the routed floorplan check could fail unseen.
     - ``make signoff`` runs all of them after the sign-off command and
       fails on any, or on a verdict other than SIGNOFF PASS.
     - run R08 from a clean checkout

Revision B plan
---------------

The revision B plan got the same review, from the requirements and the
plan alone, before any revision B design work. Every finding changed the
plan as stated. Bench runs are named by their plusargs in the revision B
bench, and model cases by their files in ``tests/cases/``. The table says
what covers each finding. The testbench notes give the results.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RB-1
     - minor
     - The plan kept one working floor but did not say when the next
       window may load its commit. Had window N+1 started one cycle after
       N's last profile write, it would have loaded N+1's floor (255)
       before N's threshold register, so N would report against the wrong
       floor.
     - The floor travels with THR_MULT through the pending and working
       copies. The sequencer stays busy until N's scan has taken its last
       candidate, so N+1 starts no earlier than the next cycle, and every
       scan uses its own window's floor. Written into both documents.
     - ``+test=floor``, windows A and B back to back
       (``revb_floor_above`` with floor 16, then ``revb_floor_path`` with
       floor 64 committed while A correlates, which would cut A's report
       from six paths to four), and window C (``revb_floor255``) committed
       during B's peak scan
   * - RB-2
     - serious
     - Revision A's bench expects 0x01C to read 0, so it fails on B, and
       nothing tested the floor register, its refusal during COMMIT_BUSY
       or either reset at its minimum length across a commit carrying a
       floor.
     - A revision B bench as a patch in ``eco/``, run on the RTL and on
       both ECO netlists.
     - ``+test=apb`` (floor register, its refusal while COMMIT_BUSY,
       rst_core_n with a commit waiting); ``+test=floor`` (floor commits,
       each reset with a floor commit waiting); ``+test=resetmin
       +reset=pclk,core,both +case=revb_floor_above`` (each reset at 80 ns
       across a commit of floor 16). Run on the RTL, not on the
       netlists.
   * - RB-3
     - minor
     - No case told a floor compare that ignores bits 11:0 (N = 8,623,
       bits 19:12 equal to the floor) or one that skips the test of bits
       31:20 (N of 2^20 or more) from the correct one.
     - Three cases added. The model checks that each fault changes exactly
       its own case's report.
     - ``+test=floor``, cases ``revb_floor_bits``, ``revb_floor_high``
       and ``revb_floor_high2`` (a compare that skips bits 31:20 but keeps
       them from the noise threshold); model check
       ``floor_compare_faults``.
   * - RB-4
     - minor
     - Merge and tie cases ran on B only, and every merge pair sat at one
       list position, so B without the merge rule and a distance constant
       left at 32 in another entry went unseen. The plan did not say what
       B expects of revision A's cases.
     - Every ``revb_`` case carries a report for A, B without the merge rule
       and B. Mid-profile cases put the listed path at positions 0, 8 and
       14. Both B builds run revision A's cases against A's reports.
     - ``+test=merge`` on both B builds, each against its own reports
       (``ties``, ``revb_merge23`` to ``revb_tie25``, the eight
       ``revb_merge_mid*`` cases); revision A's cases in the other runs of
       both builds; model check ``entry_distance_faults``
   * - RB-5
     - minor
     - The plan placed new flops on leaf buffers but not on scan chains,
       although about 24 are added and chain lengths change.
     - 8 pclk flops join chain 8, 16 clk_core flops go two to each of
       chains 0 to 7. Planned lengths 783, 782 and 340 stated.
     - ECO runs (R09 and later): scan shift simulation through every
       chain, floorplan check of the chains
   * - RB-6
     - note
     - No ECO gave a cell count against the 1% limit, and the limit was
       taken from the 31,000 estimate.
     - Budget of 452 cells per ECO, 1% of the 45,208 cells of R06 after
       routing without fill; logic that ECO 1 leaves unused is removed.
     - ECO runs (R09 and later), ECO sign-off configuration
   * - RB-7
     - minor
     - presetn falling within the cycles before clk_core sees it, as a
       window starts with a waiting commit, lets the window use the
       commit while pclk already reads THR_FLOOR = 0. The plan said only
       that the commit is discarded.
     - That outcome is stated in the interface, for revision A's settings
       too.
     - ``+test=floor``, presetn sweep on ``revb_floor_above`` (presetn in
       each clk_core cycle from 3 before to 12 after the edge that takes
       the last sample, with a commit waiting)
   * - RB-8
     - note
     - The maximum was placed after saturation, adding five to seven
       levels, and the loop figure was the plan's estimate, not a
       measured slack.
     - The select may be formed in parallel with the saturation mux.
       Stage and loop figures for A and B come from the ECO runs.
     - ECO runs (R09 and later), slow-corner timing before and after
   * - RB-9
     - note
     - The case table gave THR_MULT of revb_floor_at as 19 while the
       other rows used hex. Read as 0x19, N is 10,779, not 8,192.
     - Written as 0x13, and every THR_MULT in the tables in hex.
     - ``+test=floor``, case ``revb_floor_at`` (the model asserts N =
       8,192)
   * - RB-10
     - note
     - The detection write leaves THR_FLOOR non-zero, so the next commit
       on B applies it, and no register tells B from B without the merge
       rule.
     - Firmware writes THR_FLOOR back to 0 after detection. The interface
       states that the two B builds cannot be told apart at the register
       port. No register is added.
     - ``+test=apb`` (floor 128 read back and 0 written back, then a
       commit of the six revision A settings whose ``short`` report holds
       for floor 0 only)

Release 1.0 reading
-------------------

A reading of release 1.0 (both revisions signed off) found the following,
and the work for release 1.1 found RL-4 and RL-5. None changed the RTL or
a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RL-1
     - minor
     - The README gave "equivalence and RTL match: proved", while the
       sign-off RTL check rests 49 of its compare points on 20,000 random
       cycles, and the own proof of revision A took the placed netlist
       only.
     - Revision A's routed netlist gets its own proof as the revisions
       B had. The README states what each proof covers: the own proofs
       end EQUIVALENT on every output and SRAM pin with registers
       unpaired, so the 49 points are proved through what they reach,
       not one to one.
     - ``make eq-routed``, ``eco-eq-floor``, ``eco-eq``; run R14
   * - RL-2
     - minor
     - "DRC clean" in the README and the integration notes did not say
       that the sign-off DRC check ran without the density rules, or that
       the block has no metal fill.
     - Both say so for every revision, and the integration notes say
       what the abstract lets the chip's fill do over the block. The
       density rules are still not run.
     - README, integration notes (Metal density and fill)
   * - RL-3
     - minor
     - Revision B without the merge rule, the fallback of revision B,
       had no sign-off of its own, no views and no integration notes.
     - Its own sign-off configuration and design description, its
       layout folder (the floor stage, unchanged), proofs, reset run,
       views and notes.
     - ``make signoff``; run R14
   * - RL-4
     - minor
     - The LEF abstract obstructed only the routed shapes, so it left
       free areas on Metal1 to Metal5 inside the outline, and revision
       B's obstructed 42,424 um2 of Metal4 and 39,004 um2 of Metal5 that
       revision A's left free. A chip routed into those areas over
       revision A could not take revision B.
     - Each used layer is obstructed over the whole outline, and the
       views check fails on an abstract that leaves part of a layer free.
       The three abstracts are now the same.
     - ``make compare-views``, ``views-fault`` (case ``lef_obs``); run
       R14
   * - RL-5
     - minor
     - No case told the floor from a floor that keeps bits 11:0 of the
       noise threshold, and the sign-off mutant draw on the floor-only
       build held no mutant of the floor logic.
     - Nine faults planted in the floor logic of that build by script;
       the case ``revb_floor_low`` added for the one that survived.
     - ``make floor-faults``; model check ``floor_compare_faults``

Stepping B spare plan
---------------------

The plan for stepping B with spare cells (Searcher specification,
Stepping B with spare cells) was reviewed before its design work, from the
requirements and the plan, for faults of the budgets and of what a
metal-only change can do: SP-1 to SP-4. The plan as written was then
reviewed again, from the requirements, the specification, the kit's
Liberty and LEF files and the sign-off command's help alone, by a reviewer
who had no part in it and ran no tool: SP-5 to SP-12. Every finding
changed the plan or the flow as stated, except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SP-1
     - serious
     - Judged against revision A, B base counts the floor's 170 cells and
       the pool together: with the smallest pool that carries the merge
       rule (276 cells and 16 ties) that is 462, above 452, and a goal
       raised to fit no longer holds the pool to its own 453.
     - B base is judged against the floor stage (45,378 cells), with at
       most 453 cells added and none moved. The floor against revision A
       stays judged by the sign-off of revision B without the merge rule.
     - [frozen] and goals of ``signoff/srch_revb_spare.toml``;
       ``make eco-checks-spare`` (449 of 453); runs R16, R19
   * - SP-2
     - serious
     - Filler carries only the rails, so the router ran Metal1 and Via1
       across it. A spare placed on such a site shorts to an old wire, and
       DRC and LVS fail.
     - A site is taken only where the spare's footprint grown by the
       Metal1 spacing holds no old Metal1 or Via1 signal shape.
     - ``make spare-sites-fault`` (a planted Metal1 wire and a planted
       Via1 are refused); DRC and LVS of B base, R16, R19
   * - SP-3
     - minor
     - The database refuses to rewire a dont_touch instance, so the
       first spare that the metal step uses stops it.
     - dont_touch is cleared on each spare that is used and kept on the
       rest.
     - the metal step's run, R17
   * - SP-4
     - minor
     - After the targeted part about 160 cells remain. A one-gate fix in
       every lane group or lane needs many copies, which the lane bands
       cannot supply.
     - The general part goes mainly to logic that exists once, two
       clusters to each lane band. The integration notes state what the
       pool cannot carry.
     - integration notes, pool by region
   * - SP-5
     - serious
     - Sites "where filler stood or no cell" include the empty row
       between the centre SRAM rows (kept empty for NW.b1), the macro
       halos and the blocked gaps between SRAMs. The Metal1 test finds
       nothing there, so a spare could break NW.b1 or a keep-out.
     - A spare takes only sites that held filler. No spare had stood on
       any other site, so B base came out byte for byte the same.
     - ``flow/spare_sites.tcl``; DRC of B base, ``eco-checks-spare``
       (floorplan and keep-out targets), R16
   * - SP-6
     - serious
     - The 38 cells that the patch removes stay in B metal with their
       inputs on live nets. The trial removed them, so it never saw that
       load, a net at 8 loads in the trial has 9 in B metal, and a dead
       input whose net loses its driver floats.
     - The metal step takes every input of a dead cell off its net and
       ties it to the nearest pooled tie net with a free load (110
       inputs). Outputs that meet another driver are cut.
     - the metal step's run (R17); sign-off electrical and structure
       checks of B metal, R19
   * - SP-7
     - minor
     - The targeted part holds exactly the merge stage's cells. A trial
       on B base sees the pool's cells and ties, places the patch
       elsewhere and may ask for other repair buffers or resize an old
       cell, which no spare can carry.
     - The trial runs on B base with the pool taken out, the database
       the pool was planned on, so it reproduces the merge stage. The
       step stops on a resized old cell or on a trial cell with no free
       spare of its function.
     - R17: 276 of 276 cells matched, none of another drive, 0.7 um
       from the trial's place on average
   * - SP-8
     - minor
     - Eight diodes serve hundreds of rerouted nets, and a metal step
       cannot add one.
     - Kept at eight. A net that breaks a ratio takes the nearest pooled
       diode, and the step stops when none is left. Layer changes are
       left to the router.
     - R17: no antenna violation, no diode used; sign-off antenna check
       of B metal, R19
   * - SP-9
     - minor
     - The router moves neighbouring wires, so "no old net is routed
       again" for the pool and "only the nets whose pins changed" in the
       metal step do not hold.
     - Both steps now compare their DEF with their start and count the
       old nets whose wiring changed (131 in B base, 378 in B metal,
       beside 93 and 276 new nets). Holding untouched nets as special
       wiring and splicing the new routes in was not done (open).
     - ``build/spare_base/masks.txt``, ``build/spare_metal/masks.txt``;
       the sign-off frozen figure nets_rerouted, R19
   * - SP-10
     - minor
     - Counted as the patch is, the pool's 449 cells and the 38 cells
       that the patch removes make 487, above 453.
     - The metal step removes no cell (the 38 stay, tied off), so B metal
       adds and removes none, and the pool's 449 is B base's whole count
       against the floor stage.
     - goals of both configurations, R19
   * - SP-11
     - minor
     - The plan gave 8 copies of the lane-group logic. At 24 lanes there
       are three lane groups on each antenna, 6 copies.
     - Corrected in the specification and the integration notes.
     - specification, integration notes
   * - SP-12
     - minor
     - No register tells B base from B metal, and the plan did not say
       which views go with which mask set, that release 1.1's revision B
       cannot share base masks with B base, or that the chip's DRC and
       LVS must run again after the metal change.
     - The integration notes say all three. No mask-set identification
       register was added, since the RTL is frozen.
     - integration notes (Stepping B with spare cells)

Release 1.1 reading
-------------------

A reading of release 1.1 found the following.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - RM-1
     - minor
     - The specification was behind the built design. "ECO size and
       scan" gave 24 floor flops (8 on pclk, chain 8 at 340) where R12 and
       R14 count 32 (16 on pclk, chain 8 at 348), and "Merge rule" said
       that no logic level is added to the list loop and that revision
       B's sign-off run had not been made.
     - Brought to the built design, each figure with its run, planned
       figures marked as planned.
     - specification (Revision B and its subsections)
   * - RM-2
     - minor
     - The integration notes said what the chip's fill may do over the
       block, but gave no density figure.
     - The kit's density rules ran once on revision A's GDS in a
       configuration of their own. 13 of 37 rules fail, every one a
       minimum density (no fill, no TopMetal2); no maximum-density rule
       fails. Nothing is waived.
     - ``signoff/srch_density.toml``; run R15; integration notes

Compact derivative plan
-----------------------

The plan for the compact derivative (Searcher specification, Compact
derivative) was reviewed against the requirements by one reviewer who
had no part in it. The reviewer recomputed its figures from the row grid,
revision A's floorplan script and the kit's SRAM LEF files, and ran no
tool. Every finding changed the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CD-1
     - serious
     - The plan gave the east region 880 um. The 2,179.68 um core less the
       80.16 um corridor, a 1,290.24 um capture row and its 10 um halo
       leaves 799.28 um, while the profile SRAM with both halos is
       804.48 um wide. The north row then ends 4.64 um inside the core,
       and nothing fits east of the profile SRAM, where revision A keeps
       the path list and report.
     - East region of 799.28 um, its north edge filled by the profile
       SRAM, and the corridor fixed. Peak, path list and report go south
       of the profile SRAM beside the east pins, in an area budget from
       their synthesized cells.
     - ``make check-floorplan-compact`` (macros inside the core,
       corridor); ``make floorplan-fault-compact`` (a die wider than the
       slot)
   * - CD-2
     - serious
     - The floorplan check allows 44 to 48% utilization. At 46% the
       cells and SRAMs need 4.14 mm2 of core, more than the 3.08 mm2
       slot, which they fill to 61.8% even with the core as large as the
       die. The check would fail, or be widened for the derivative and
       lose the mission's target.
     - The 46% target stays with the mission's outline and every
       revision in it. The derivative's own target of about 63% stands in
       settings of its own (core, utilization 60 to 67%, aspect,
       corridor, slot width and height).
     - ``make check-floorplan-compact``; ``make floorplan-fault-compact``
   * - CD-3
     - serious
     - Revision A's 26.0 mV, scaled to the smaller core, becomes
       26.0 mV x 4.149 / 2.999 = 36 mV (3.0%), and a grid sized to the
       full 3% leaves the chip nothing for its own TopMetal2 drop.
       Revision A's feed points miss the new straps, and many lie
       outside the new die.
     - TopMetal1 straps every 70 um per net, aiming at revision A's
       2.2%. Metal5 keeps revision A's pitch, being the only layer over
       the SRAM rows. Feed points generated from the derivative's own DEF
       into a file of its own.
     - sign-off IR check of compact base and compact metal
   * - CD-4
     - serious
     - Built with revision A's function and general spares only, the
       derivative could not take the merge rule by metal (237 logic
       cells and 39 repair buffers up to buf_8, with 8 diodes beside the
       path list in B base), and THR_FLOOR would read back 0 on a chip
       taped out after stepping B.
     - The derivative carries B base's function. The frozen RTL with the
       floor patch is synthesized whole, the pool has a targeted part for
       the merge rule, and compact metal takes it by metal as B metal
       does.
     - sign-off of compact base on the floor-only bench and of compact
       metal on revision B's bench, with the proofs of both routed
       netlists
   * - CD-5
     - serious
     - The plan gave the two bands about 610 um. On the row grid four
       SRAM rows of 51 rows and the empty row between the centre rows
       leave 159 rows (601.02 um), about 561 um once the four halos are
       out, so a band gets about 280 um against 398 um in revision A. One
       antenna's lanes, read registers and tap line (about 190,000 um2
       after layout) make it about 53% dense against 37%.
     - Band heights derived on the row grid with their halos, band
       density stated as an estimate, and lanes allowed to spill into the
       east region below the profile SRAM within its area budget.
     - global-route overflow per region and band density, in the
       floorplan run record (run R20)
   * - CD-6
     - minor
     - South pins scaled from revision A's die put clk_core at
       x = 1,182 um, under the south SRAM row, and about 50 other south
       pins with it.
     - Pins placed by query against the new macro rows, as in revision
       A, never scaled.
     - ``make check-floorplan-compact`` (pin sides and keep-outs)
   * - CD-7
     - minor
     - A die goal of at most 3,080,000 um2 alone passes a 2,300 x
       1,300 um die, which is 100 um wider than the slot.
     - The floorplan check holds the die to at most 2,200 um wide and
       1,400 um high.
     - ``make check-floorplan-compact``; ``make floorplan-fault-compact``
   * - CD-8
     - minor
     - The core on the grid has an aspect of 1.584, within 0.004 of the
       edge of revision A's band (1.6 +- 0.02), and the plan gave the
       derivative no band of its own.
     - The derivative's settings state its own aspect band, 1.584 +-
       0.02.
     - ``make check-floorplan-compact``; ``make floorplan-fault-compact``

The reviewer found no failing case in clock insertion and skew against
the 3.0 ns and 0.6 ns caps (a shorter trunk, spines still about 1,290 um
long), in the scan chains and SRAM hold buffering, or in judging the
derivative by the locked testbench, since its RTL is the released one.

Compact derivative section
--------------------------

The written section (Searcher specification, Compact derivative) was
reviewed against the requirements by one reviewer who had no part in it.
The reviewer recomputed its figures from the row grid, the kit's SRAM and
cell LEF files and the scripts in ``flow/compact/``, ``flow/cts.tcl`` and
``flow/check_floorplan.py``, and compared them with the layout then in
``build/compact`` (before the pool, with no run record) and with its IR
run in ``build/signoff/compact_ir``. No layout tool or sign-off run was
started. The only check run was the floorplan check with the derivative's
targets on that layout's placed DEF, which passed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CW-1
     - minor
     - Two figures do not match the scripts. The TopMetal1 straps cannot
       stand 22.34 um from each core edge, because 62 straps 35 um apart
       and 4 um wide span 2,139 um of the 2,179.68 um core. The layout
       puts the first VSS strap 18.34 um from the west edge and the last
       VDD strap 22.34 um from the east edge. The band heights less halos
       (278.62 and 282.40 um) take an SRAM as 51 rows, but it is
       191.34 um high, so 280.06 and 283.84 um lie between the halos.
     - The section and the comments in ``flow/compact/pdn.tcl`` and
       ``flow/compact/floorplan.tcl`` give the figures of the layout, or
       the strap offset is set for 20.34 um on both sides.
     - feed points in ``signoff/srch_compact_power.toml``; floorplan
       check (bands equal)
   * - CW-2
     - minor
     - The 2.2% aim is not a bar anywhere. Both compact configurations
       take the locked 3%, so a layout at 2.9% signs off and leaves the
       chip 0.1%, which is the case the section sets out to avoid. The
       integration notes still give the block the whole 3%.
     - ``ir_drop_pct = 2.2`` under ``[limits]`` in both compact
       configurations, which tightens the bar, and the chip's 0.8% stated
       in the integration notes for the derivative.
     - sign-off IR check of compact base and compact metal
   * - CW-3
     - minor
     - The IR estimate scales a rail and via-stack drop with the band
       density (1.43), but revision A's grid script puts the rail drop
       under 0.1 mV, and the worst nodes lie in the east region near the
       east edge, not in the bands. B base's sign-off run drops 26.0 mV
       on VSS at (2,561, 1,062) um beside the path list. The compact
       layout's IR run gives 21.3 mV (1.78%) at 37.0 mW, with VSS worst at
       (2,103, 495) um and VDD at (2,172, 1,005) um. The 26 mV and 18 mV
       estimates therefore say nothing about where the bar binds.
     - The section derives the drop from the east region's density and
       strap spacing, and quotes the measured figure with its run.
     - sign-off IR check of compact base (worst node and its place)
   * - CW-4
     - minor
     - Nothing holds the derivative's pins to revision A's order. The
       floorplan check judges edges only, and the ``pin_order`` of both
       compact [frozen] tables compares with the compact layout itself.
       The scripts keep the order today (the placed DEFs of both layouts
       give the same 18, 66 and 106 pins in the same order), but two pins
       swapped in ``flow/compact/floorplan.tcl`` would pass every check.
     - The floorplan check compares the order along each edge with
       revision A's DEF when it is given the derivative's targets, and a
       swapped pair is added as a fault case.
     - floorplan check with the derivative's settings;
       ``floorplan-fault-compact``
   * - CW-5
     - minor
     - The derivative's fault set plants only a die 100 um too wide. No
       case shows the die height, the 60 to 67% utilization band, the
       1.584 +- 0.02 aspect band or the core size failing with the
       derivative's targets, although CD-2, CD-7 and CD-8 name
       ``floorplan-fault-compact`` for them.
     - ``tests/floorplan_fault.sh`` adds, when targets are given, a die
       10 um too high and revision A's placed DEF against the
       derivative's targets, on which core, aspect and utilization must
       fail.
     - ``floorplan-fault-compact``
   * - CW-6
     - minor
     - ``flow/compact/place.tcl`` takes its density from SRCH_DENSITY
       when that is set. The variable is neither in the place stage's
       stamp nor in the settings record, so a placement made at another
       density is kept by the next make and cannot be told from one at
       0.6, the density on which the east region's area budget rests.
     - The override is removed, or recorded with the stage's settings
       and in ``srch_settings.json``.
     - floorplan check with the derivative's settings
   * - CW-7
     - minor
     - CI never places the derivative. Its floorplan, grid and placement
       scripts run only under ``make signoff``, where the floorplan check
       reads the routed layout, so a change to ``flow/compact/`` lands
       unchecked, and ``signoff run --early`` is not run on it.
     - A CI step places the derivative from the floor-only netlist, runs
       the floorplan check with its targets on the placed DEF and the
       early sign-off check on it.
     - CI
   * - CW-8
     - minor
     - The section names R20 for the measured utilization, band
       densities and overflow per region, but runs/ has no R20 record.
       The layout read here gives 61.82% placed and 63.26% routed before
       the pool, band L 47.5%, band U 50.3% and the east region 40.4%
       dense, and no global-route congestion marker, against the
       estimates of 52% and 53% for the bands.
     - R20 is written with these figures and its commit, or the section
       says that the floorplan run has not been recorded.
     - run R20

Nothing serious was found. The reviewer found no failing case in the
core and die on the grid and in the slot (3,076,696 um2), the 63.5%
utilization, the row split and the rows that carry cells, the SRAM
positions (capture rows ending at 1,370.40 um, the profile SRAM 4.64 um
inside the core), the east region's 310 rows of 1,665 sites and its unit
areas, the band areas and density estimates, the SRAM pin and tie counts
(checked against the LEF files) and the track shares, the pin positions
on all three edges, the 62 straps and seven chip straps per net, the
spine heights, tap pitches and trunk length, the clock figures of the
layout read (2.063 ns and 0.282 ns at the slow corner, every region
within the caps), the scan split (782 or 783, and 348 on pclk), the pool
budget (452 of 45,278 cells) and the metal-only goals and frozen layers.

We changed the section and the scripts as follows:

- CW-1: the strap offset is 22.34 um to the strap centres on both edges
  (the reviewer read a layout from before that change, whose first strap
  stood 2 um further west), the section says centres, and it gives
  280.06 and 283.84 um between the halos.
- CW-2: the sign-off command refuses a second ``ir_drop_pct`` under
  ``[limits]`` beside the locked one, so both compact configurations hold
  the drop to 2.2% by a ``[[goal]]`` on the figure ``ir_drop_pct``.
- CW-3: the section quotes the measured drop of R20 and says where the
  worst node lies.
- CW-4: ``flow/check_floorplan.py --order-of`` compares the order of the
  signal pins along each edge with revision A's DEF; the derivative's
  checks and its CI step give it, and ``tests/floorplan_fault.sh`` swaps
  ``rpt_data[0]`` and ``rpt_data[1]`` as a fault.
- CW-5: the fault test adds a die 100 um taller than the slot and
  revision A's layout held to the derivative's targets, which fails the
  core size, utilization and slot checks. Revision A's aspect (1.600)
  lies inside the derivative's band (1.584 +- 0.02), so no planted case
  fails the aspect check.
- CW-6: the density override is removed.
- CW-7: CI places the derivative from the floor-only netlist and runs
  the floorplan check and its fault test on the placed DEF
  (``make ci-compact``). The early sign-off check is not run on it.
- CW-8: R20 is written.

Stepping C plan
---------------

The plan for stepping C (Searcher specification, Stepping C) was reviewed
against the requirements by one reviewer who had no part in it. The
reviewer read the design descriptions, the bench, both SDC files, the
grid script and the list loop's run records, and ran no tool. Every
finding changed the plan as stated. The last column names what ran: the
build and sign-off of stepping C in R23, and revisions B timed at
8.138 ns in R24.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SC-1
     - serious
     - Stepping C reused revision B's locked design description, whose
       clk_core period is 8.68 ns. The bench would run the workload at
       8.68 ns, so the power check fails on a clock 6.7% off the SDC's
       8.138 ns, or the drop is judged at 38.2 mW instead of about
       40.7 mW. The locked workload also sends a sample every 15 cycles,
       not 16.
     - ``designs/srch_revc.json`` of its own, with revision B's files and
       locked bench and clk_core at 8.138 ns. The specification states
       that the workload's capture activity is about 7% above the real
       rate at 122.88 MHz.
     - sign-off of ``srch_revc``, R23: bench check (the runs applied
       8.138 ns), power check (workload and func mode both at 8.138 ns,
       39.74 mW), IR check (2.11%)
   * - SC-2
     - serious
     - The list loop's fallback precomputed cand_delay plus and minus the
       merge distance. Revision B's worst loop path starts at
       u_peak.cand_energy and runs through the 32-bit energy compares and
       the tie term into a NOR4 at fanout 7, which that fallback leaves
       untouched. At 8.138 ns it has about +0.05 ns in the sign-off and
       about -0.30 ns in the flow's own report.
     - The fallback registers whatever the report names at its cause
       (the energy compares and tie term, or the distance test) in the
       idle cycle before an insert, with an RTL assertion on the candidate
       spacing and a proof of stepping C's RTL against revision B's. It
       was not needed: the loop met at placement, so stepping C has no
       RTL, assertion or proof of its own.
     - ``make path-classes-revc``: stepping C's loop +0.332 ns placed and
       +0.683 ns routed (R23), revision B's -0.304 ns at 8.138 ns (R24);
       sign-off slack check of ``srch_revc``, worst setup +0.750 ns (R23);
       ``make revb-at-8138``, +0.045 ns (B) and +0.047 ns (B metal) (R24);
       ``make eq-revc``, routed netlist EQUIVALENT to revision B's RTL
       (R23)
   * - SC-3
     - serious
     - The plan added TopMetal1 straps between revision A's and took feed
       points from every strap. A drop-in chip has TopVia2 only at
       revision A's straps, so half the feed points would not exist, and
       new chip vias would change the abstract's supply pins.
     - Revision A's grid is kept, so the abstract's supply pins and the
       feed points are revision A's. The drop was estimated at about 2.3%
       against the 3% limit, and the integration notes give the measured
       drop beside revision A's 2.17%.
     - sign-off IR check of ``srch_revc`` on revision A's feed points,
       2.11% (R23); sign-off frozen check, pins, pin order and outline
       unchanged (R23); ``make revc-feed-points``, equal to revision A's;
       ``make compare-views-C``, abstract of the same size, pins, shapes
       and obstructions as revision A's, with antenna figures different
       on 111 pins (R23)
   * - SC-4
     - minor
     - The limits bound the longest ``set_max_delay`` at 8.138 ns in every
       mode, while revision A's shift SDC bounds its crossings at 8.68 ns
       and its func SDC the reset ports at 8.68 ns, so the SDC check fails
       on the shift mode.
     - Stepping C's own func and shift SDC, with every crossing and
       reset-port bound at 8.138 ns. Revision A's files are unchanged.
     - sign-off sdc (23 of 23), constrained (19 of 19) and exceptions
       checks of ``srch_revc`` in both modes, R23
   * - SC-5
     - minor
     - The plan gave 4.38 and 3.98 ns as the port budgets before
       uncertainty. They are the figures after it, so a designer would
       take the 0.26 ns off twice.
     - 4.64 and 4.24 ns before uncertainty, 4.38 and 3.98 ns after it.
     - sign-off sdc check (port delays against the limits) and slack
       check of ``srch_revc``, R23; port classes of
       ``make path-classes-revc``, +2.517 ns (samples) and +1.799 ns
       (rpt_ready) (R23)

The reviewer found no failing case in the 0.542 ns lost per path, the
SRAM read margins of 0.73 to 0.77 ns, the slot of 81,920 cycles and the
side fill of 98,304, the window of 0.938 ms, the estimate of about
40.7 mW and 2.3% with revision A's grid, the nine clk_core edges within
the 80 ns reset, the utilization of about 46% in revision A's outline,
or the missed-slot pattern at 16 cycles a sample.

Stepping C section
------------------

The written section (Searcher specification, Stepping C) was reviewed
against the requirements, the stepping C rows above and the reports of
R23 and R24 by one reviewer who had no part in it. The reviewer
recomputed every derivation and read each measured figure in its report,
and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30

   * - id
     - severity
     - finding
     - change
   * - SW-1
     - serious
     - The section called stepping C signed off on one working-build run
       without ``--release``, where the specification asks for a release
       run and a clean-checkout ``make signoff``.
     - It states the working-build pass (R23), the release run that then
       passed (31 checks) and the clean-checkout run R25.
   * - SW-2
     - minor
     - One row bounded crossings and reset ports at 8.138 ns in both
       modes. In shift the reset ports are tester inputs with removal
       checked (+0.019 ns at the fast corner).
     - Separate rows for crossings and for reset ports by mode.
   * - SW-3
     - minor
     - The list loop's +0.683 ns from the flow's own report at 8.138 ns
       was set against revision B's sign-off slack at 8.68 ns.
     - Like with like at 8.138 ns: own report +0.683 against -0.304 ns,
       sign-off at least +0.750 against +0.045 ns.
   * - SW-4
     - minor
     - The power figure's capture part was called an upper bound, but the
       power check leaves out glitch power.
     - The section says that glitch power is left out, and no bound is
       claimed.
   * - SW-5
     - minor
     - Some limits were spoken of as the block's locked limits or caps.
     - The specification's limits; the kit's fanout limit of 8.
   * - SW-6
     - editorial
     - The power estimate starts from revision B's 38.2 mW while the
       table's reference column was revision A's.
     - Revision B's 38.2 mW and 2.17% in the table.
   * - SW-7
     - editorial
     - "The ECO patches are gone", while the RTL patches still make
       stepping C's source.
     - The netlist ECOs and their detours are gone.
   * - SW-8
     - editorial
     - "The plan's fallback" named a plan that the section does not
       describe.
     - The fallback is described where it is said not to be built.
   * - SW-9
     - editorial
     - The feed points and the leaf loads named no run, and the path
       report row measured only rpt_ready.
     - Runs named; leaf loads counted on R23's netlist (1,210 of 1,215
       nets at six loads or fewer, five at seven or eight, which the
       integration notes now say too); rpt_valid +2.544 ns added.
   * - SW-10
     - editorial
     - The profile SRAM's +0.750 ns was given three times.
     - Once, under the sign-off table.
   * - SW-11
     - editorial
     - Cross-references gave no section, and the drop-in claim did not
       mention the abstract's antenna figures.
     - Sections named; the 111 pins with other antenna figures are
       stated.

The reviewer found correct the clock and sample rates, the slot, side
fill and window times, the nine clk_core edges in the reset, the 0.542 ns
loss, the port, SRAM and test-port budgets, every measured slack and its
endpoints, the power and drop estimates and measurements, the clock
figures, the pool's make-up, budget and places, and SC-1 to SC-5 in the
text.

Stepping C metal plan
---------------------

The plan for stepping C metal (Searcher specification, Stepping C metal)
was reviewed against the requirements by one reviewer who had no part in
it. The reviewer read the path list, report and top RTL, the interface
and integration notes, both sign-off configurations of the metal steps,
stepping C's SDC and the locked cases, and ran no tool. Every finding
changed the plan as stated. The last column names what ran, in R26.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SM-1
     - serious
     - The [frozen] table kept the clock tree as B metal's does, and the
       tree's sinks include its flops. The spare flop joins a leaf, so
       the sinks grow from 6,263 to 6,264 and the frozen check fails.
     - The clock tree stays kept, with the used flop as its only
       exception, under both of its names (its pool name and the
       register's), with a reason.
     - the sign-off's frozen check of ``srch_revc_metal``; the own clock
       figures (6,264 flops)
   * - SM-2
     - serious
     - The locked bench compares all 64 bits of each word with the locked
       reports, where bit 54 is 0. Cases such as ``full`` and ``ties``
       overflow, so their words would mismatch. Only new cases were
       planned.
     - The model gives OVERFLOW. Every existing case gets stepping C
       metal's reports under new names (``NAME.revcm.rpt.hex``),
       generated by ``model/gen_revc_metal_reports.py``, and the bench
       patch selects them. The locked files stay as they are.
     - ``make tb-revc-metal`` (25 of 25 runs in Verilator and the
       simulator in R26; since R29 it runs the simulator's 12, and the
       Verilator pass is ``make overflow-premises``) and the sign-off's
       bench check; the locked bench on the patched RTL fails on ``merge``,
       ``full`` and ``floor`` as predicted
   * - SM-3
     - serious
     - "Five masks, since every new wire is local" was contradicted by
       the project's own runs, where routing local tie nets changed seven
       masks and moved 131 old nets.
     - Holding every other wire is the core of the stage, the rerouted
       nets and the masks by layer are recorded, and the best of three
       attempts stands.
     - ``make revc-metal-stage`` and ``masks-revc-metal``: five masks,
       Metal1 to Metal3 with Via1 and Via2 (R31; six with one Via3 in R26)
   * - SM-4
     - minor
     - Splicing into the nearest chain would take chain 0 to 784 flops
       against 782 in chains 1 to 7, and the floorplan and scan check
       fails.
     - The flop is spliced only into a chain of 782.
     - the floorplan and scan check and the scan shift run of
       ``eco-checks-revc-metal`` (chain 7 at 783)
   * - SM-5
     - minor
     - A used spare that keeps its pool name is matched to the register
       only by search in the sign-off's proofs, and the own clock and scan
       scripts would have to tell it from an unused spare by its wiring.
     - The used flop takes the register's name as synthesis gives it
       (``u_pathlist.overflow_q$_DFFE_PP0P_``).
     - the sign-off's equiv and rtl checks; ``eq-revc-metal``
       (EQUIVALENT)
   * - SM-6
     - serious
     - Found at the sign-off of release 1.5, not by a review. SM-5
       renames the used flop, and the sign-off's frozen figures count
       cells by name, so the rename gives cells_added 1 and cells_removed
       1 although base_layers passes. The goal of 0 cells added could
       never pass: stepping C metal ended SIGNOFF OPEN in R26 and R27 on
       a pending row that blamed the sign-off command, and its release
       run in R27 ended SIGNOFF FAIL on that goal alone.
     - The goals count the rename: cells_added and cells_removed at most
       1, cells_moved and cells_resized at 0. The metal-only claim rests
       on base_layers and on the own unchanged-cells check with the rename
       (``cells-unchanged-revc-metal``), which is no longer a stand-in.
       The pending row is removed.
     - the sign-off and the release run of ``srch_revc_metal`` from a
       clean checkout (R29)

Stepping C metal section
------------------------

The written section (Searcher specification, Stepping C metal) and the
OVERFLOW text of the interface were reviewed against the requirements,
the plan, the SM rows above, the RTL, the stage's scripts and the stage's
reports of R26 by one reviewer who had no part in them. The reviewer
recomputed the budget, read each figure in its report and the final DEF
and GDS, and ran no build or sign-off. The review came after the stage
had been laid out. A sign-off run was in progress while it read, and the
figures it quoted from that run were taken again from the final run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30

   * - id
     - severity
     - finding
     - change made
   * - SR-1
     - serious
     - The frozen check failed on the clock tree with one change,
       ``spare_report_12 (removed)``: the exception named the flop's new
       name only, and the check sees the rename as a removal and an
       addition.
     - The exception names the flop under both names, with a reason
       (SM-1 above), and the sign-off was run again.
   * - SR-2
     - serious
     - The rpt_data[54] slack of +1.12 ns took the whole launch latency
       off the budget, as if the port delay counted from the ideal edge,
       and came from no committed report.
     - The sign-off's figure is given.
   * - SR-3
     - minor
     - The new register's input slack came from no committed report.
     - The sign-off's figure is given.
   * - SR-4
     - minor
     - The output budget took the whole spread of leaf arrivals (0.34 ns)
       where the port delays count from the mean arrival, put OCV on the
       launch side alone, and repeated stepping C's 4.24 and 3.98 ns.
     - The budget cites stepping C's row and takes the latest leaf
       against the mean (0.17 ns) with OCV on both paths, about 3.6 ns.
   * - SR-5
     - minor
     - The loop was given only in the flow's extraction. In the sign-off
       it becomes the block's worst func setup path. A pooled buffer
       beside the nand4_1 that drives the loop's merge set was proposed.
     - The sign-off's figure is added. The buffer was routed: the plan
       moved to the path list's clusters and left three DRC markers
       (R26), so it was not kept.
   * - SR-6
     - minor
     - The clock leaf was said to go from seven loads to eight. It goes
       from six to seven, and the reset net likewise.
     - Corrected.
   * - SR-7
     - minor
     - The new Via3 is at (2,406.72, 1,113.84) um, not 1,115.10.
     - Corrected in the section and in R26.
   * - SR-8
     - minor
     - The inverted merge set ``_06639_`` has wiring up to Metal4, not
       Metal5.
     - "Wiring above Metal3".
   * - SR-9
     - minor
     - The masks were derived from the Metal3 report pin, but no new wire
       reaches it. The flag drives the existing port buffer's input.
     - The five masks are derived from the Metal1 cell pins and the
       Metal2 and Metal3 runs between cells.
   * - SR-10
     - minor
     - The stage prints a DEF count of seven masks beside the GDS count
       of six, unexplained, and ``flow/mask_diff.py`` was not among the
       stage's stamped inputs.
     - One sentence on the DEF count; the script joins the stamp.
   * - SR-11
     - minor
     - The integration notes had no entry for stepping C metal (chain 7
       at 783 flops, the new arc, how the part is told apart), and this
       file had no SM rows.
     - Both added.
   * - SR-12
     - minor
     - Between reports bit 54 follows the next scan while the other bits
       keep the last word.
     - Stated in the Path report.
   * - SR-13
     - editorial
     - The flag's rules were given both in the section and in the
       interface.
     - The section cites the interface and keeps the implementation.
   * - SR-14
     - editorial
     - A table cell strung facts with a colon, one sentence joined three
       rules, "X, so Y" recurred, and step 4 credited one script with the
       stage's extraction, timing and GDS.
     - Reworded.

The reviewer found correct the flag's logic against the RTL (reset, clear
first, set, hold), the reduction of any_near to two nets on a full list,
the NO_PATH word, the flag's stillness under back-pressure and through a
core reset, the equivalence result, the six masks with one Via3 cut, the
branch nets keeping every old segment, the fanout of every touched net,
the chain lengths, the loop figures and the 150 um branch, the stage's
timing and routing checks, and the clock figures.
