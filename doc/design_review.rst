===================
txdsp Design Review
===================

The plan was reviewed against the requirements before design work began,
with concrete cases worked through it. Each fault below was shown with its failing case and fixed in the plan. The
fixes stand in the txdsp Block Specification, whose sections are given in
parentheses. Testbench runs are those of tb/txdsp_tb.sv, named by their test
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 27 18

   * - Finding
     - Failing case
     - Severity
     - Fix (as built)
     - Covered by
   * - DR-01 Table entries too narrow, sum not scaled with TAPS
     - With 8-bit entries in quarter-code units one entry reaches only 31
       codes, so a main cursor of 0.6 of full scale cannot be stored and
       adaptation would wrap an entry from -135 to +121, and at TAPS = 10
       five entries summing to 520 would wrap in a 10-bit adder to a
       negative full-scale code.
     - high
     - 10-bit entries saturated by the table engine, a sum of
       10 + ceil(log2(TAPS/2)) bits, two LSBs dropped and the code saturated
       in S6, coefficient steps held at an entry's limit (2.2, 3.3).
     - test=fullscale, the reference model's tests (model/test_model.py),
       synthesis at TAPS = 6, 8 and 10 (runs table)
   * - DR-02 Report tags alias once the report FIFO backs up
     - At one report per 4 cycles (277 M/s) against 312.5 M words/s the
       report FIFO would fill, and a report arriving 200 cycles after its
       word would wait 64 more and, 271 cycles old, read as age 15 and step
       the taps with another word's levels.
     - high
     - Three history macros addressed separately, so every report needs one
       read cycle and the engine takes one report per 2 cycles (553 M/s),
       with the delay from link_in to the engine bounded (3.1, 3.2).
     - test=reports,windup
   * - DR-03 History reach below 256
     - A report for word w at positions 0 to 5 also needs word w-1, which
       shares its entry with word w+255, so with the history written at S2
       word w-1 would be overwritten about 251 cycles after w reached the
       DAC register and reports aged 252 to 255 would fail.
     - medium
     - The history records words as sent, in step with the DAC register,
       and accepts ages at the engine with A <= N-1, dropping and counting
       the rest (3.1). The range was later moved to 9 to 262 (DR-15).
     - test=report_ages
   * - DR-04 Offsets misaligned between S4 and S6
     - S4 registers word w's offsets at w+4 but S5 held only the sums, so at
       w+5 S6 would add word w+1's offsets to word w's codes and the
       correction loop could not converge.
     - high
     - S5 carries each word's 48 offsets beside its sums (2.1).
     - test=workload, bit-exact against the model with offsets that differ
       between consecutive words
   * - DR-05 Reset of one domain alone leaves the link ports open
     - After tx_rst_n falls the transmit side would clear its FIFO pointers
       after 3 tx_clk cycles while the link side learns of it 6 to 10 ns
       later, so link_in_ready would stay 1 for 2 to 3 link cycles and the
       return FIFO's pointer jump could show stale words on link_out.
     - high
     - Either reset closes the link port first, the pointers on each side
       are cleared only after the other side is closed, release runs in
       reverse, and the close latencies are stated (5.1, 5.2).
     - test=tx_reset,reset_close, test=link_reset
   * - DR-06 SRAM contents undefined after reset
     - From the all-ones start of gate simulation every accumulator entry
       would read -1, so the first drain would step nearly all 128 offsets
       down, and after a transmit reset alone a report with an old tag
       would read history entries not written since the reset.
     - high
     - Both accumulator banks are cleared in 128 cycles after every
       transmit reset before any report is taken, and A <= N-1 drops
       reports whose window reaches unwritten words (3.1, 3.4).
     - test=report_ages (reports right after a transmit reset), signoff
       gatesim from random and all-ones starts (not yet run)
   * - DR-07 Configuration and the table engine both write the shadow tables
     - A host that writes all 32 shadow entries and enables adaptation would
       see the first report recompute the shadow from coefficients it never
       set and apply them within about 13 cycles, losing the configured
       equalization.
     - high
     - Coefficients are the only configured form, the table engine is the
       only writer of the shadow, a coefficient WRITE starts a recompute
       and apply, and a WRITE wins over a step or a drain update in the
       same cycle (2.4).
     - test=collisions
   * - DR-08 Mid-scale forcing on invalid words disagrees with the neighbours
     - An invalid word sent at mid-scale would leave word w+1's post-cursor
       taps and the history using the filler's precoded levels, which were
       never on the line.
     - medium
     - An invalid word enters as all-zero symbols and is precoded,
       equalized, sent and recorded like any other (2.1).
     - test=valid_gaps
   * - DR-09 Outline too small for 52% utilization
     - An outline sized for 6,500 um2 of cells leaves 0.071 um2 for each
       cell besides the scan flops, below the smallest allowed gate of
       0.087 um2, and with cells near 7,200 um2 and hold buffers on 779 SRAM
       inputs a 220 x 110 um outline would be near 56% before repair growth.
     - medium
     - Utilization is defined on the routed design, and the core is sized
       from the placed scan netlist plus measured allowances for hold
       buffers, the clock tree and repair (7.1). At TAPS = 6 the script
       gives a core of 242.5 x 121.2 um (run r03).
     - floorplan check flow/check_floorplan.tcl (make flow-ci) and
       tests/floorplan_bad_input.sh, routed utilization (not yet measured)
   * - DR-10 Functional ports unconstrained in shift mode
     - With pcs_*, dac_* and link_* untimed in shift while the DAC register
       still drives dac_code at 10 ns, check_setup would report 384 outputs
       and 131 other ports as unconstrained and the constrained check would
       fail on every run.
     - high
     - The shift constraints keep the functional port delays against the
       10 ns clocks, and the locked limits hold those budgets in both modes
       (8.3).
     - signoff --early in CI, both modes

A second reading of the plan against the requirements gave the cases in the
table below. Each was worked through the plan step by step. For each case a test was
written and run on the design as built, and the design was changed only where
that test failed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 27 18

   * - Finding
     - Failing case
     - Severity
     - Fix (as built)
     - Covered by
   * - DR-11 Anti-windup could freeze a coefficient
     - With f(3,0) = 300 and f(3,1) = 211 the entry for levels (+3,+3) is
       511. If a step were held whenever an entry that it feeds is at its
       limit, error signs asking both coefficients down would be held too,
       and the entry would stay at 511 until software rewrote one of them.
     - medium
     - Already handled as built. A step is held only when it would move a
       coefficient or an entry further past its limit, and a step back is
       always taken (4.2 of the interface definition). The test passed
       unchanged.
     - test=reports,windup, model tests of the windup limits
   * - DR-12 Transmit reset did not wait for the link side
     - After tx_rst_n fell, the transmit logic was in reset within 3 tx_clk
       edges while link_in_ready stayed 1 for up to 5 link_clk edges, so
       words moved on link_in while the logic behind the port was in reset
       (274 such transfers over 86 phased falls). A 2 ns pulse did not hang
       the port, because the close request was already held until the link
       side confirmed.
     - high
     - The transmit logic now enters reset only once the link side reports
       the port closed, stays in reset for at least 8 cycles, and the
       minimum tx_rst_n width rose to 33 tx_clk cycles, so word numbering
       after a legal reset is unchanged (5.2).
     - test=tx_reset,reset_close
   * - DR-13 The plan's pipeline took 7 cycles
     - Loading S3 with word w only when word w+1 reached S2 made the DAC
       register hold w at cycle 7, leaving no spare cycle under the limit
       of 7.
     - medium
     - Already handled as built. S3 registers word w at the edge at which S2
       registers word w+1, and takes the first level of w+1 from the
       subtractor that feeds S2 at position 0. The testbench measures
       exactly 6 cycles and fails at 5 or 7 (2.3).
     - test=workload (latency search and per-word scoreboard)
   * - DR-14 Configuration writes could overtake earlier reads
     - With the capture buffer stopped, READs of it waiting for room on
       link_out, and a WRITE that arms the next capture behind them, a
       WRITE queue that executes at once would restart the capture before
       the READs return the stopped codes.
     - medium
     - Already handled as built. Every WRITE and READ entry carries the
       number of WRITEs accepted before it, and the register file takes the
       two queues in that order (1). The ordering holds because a READ's
       pointer crosses before that of a WRITE accepted a link cycle later,
       with about 0.5 ns to spare under the 903.3 ps crossing bound.
     - test=backpressure,link_order
   * - DR-15 History reach below 256 cycles at link_in
     - A report that reached link_in 256 cycles after its word was matched
       to the word 256 later, because the age grows by 4 or 5 cycles inside
       the block and the tag gives the age only modulo 256.
     - medium
     - The history write passes a delay line of three pair registers (576
       flops), the SRAMs trail the DAC register by six more words, and the
       engine accepts ages 9 to 262, which covers ages 6 to 256 at link_in
       (3.1, 3.2).
     - test=report_ages
   * - DR-16 A link reset could execute a stale or unmoved WRITE
     - In a simulation of the synthesized logic with two-input gates of
       3 ps and flops of 12 ps, the write queue's eight entries held
       earlier WRITEs and a ninth WRITE was offered. With link_rst_n
       falling 7 to 21 ps before a link_clk edge, link_in_ready read 0 at
       that edge, yet the queue took the WRITE and the transmit side, open
       until the close handshake reached it, executed it, and again once it
       moved after the reopen. Falls 22 to 24 ps before the edge left the
       write pointer partly updated, so that it jumped over four stale
       entries, whose earlier WRITEs were executed again.
     - high
     - The pin gates only link_in_ready and link_out_valid, and a
       two-stage synchronizer of it in tx_port_control halts the transmit
       side's queue reads before the pointer of any word taken after the
       fall can be taken (5.2).
     - make link-reset-gates (the fall swept over 100 ps before the edge,
       three sets of gate delays), test=powerup,link_reset
   * - RV-01 Clock tree skew
     - In run r10, tx_clk skew was 138.7 ps at SS in sign-off, 15% of the
       903.3 ps period. The register arrivals spread 149 ps on global-route
       parasitics against 92 ps on the tree stage's estimate, and the tree
       stage added 8,615 hold buffers.
     - high
     - Clock gates at the centroid of their registers, leaves split to the
       40 um cluster diameter, branch means balanced by delay buffers ahead
       of the early clock gates, each SRAM on a buffer of its own, and a
       55 ps skew budget held by the project's clock report (8.1, 8.3).
     - run r11 (clock reports of the tree, global route and sign-off
       extraction); make clock-budget. Open: r11 spread the arrivals over
       61.0 ps on the tree's estimate but 160.4 ps on the sign-off
       extraction, because the global route detoured one branch's clock
       nets. Run r12 (leaves split at SRAMs, clock nets above the leaves on
       M5 to M7, balance on a global route) passes sign-off but spreads
       them over 163.3 ps on its global route and 120.2 ps on the sign-off
       extraction, the capture branch 105.9 ps and the offsets store 90.0
       ps of it (runs/r12_clock_routing.rst); the budget is not met. The
       release run r13 rebuilt r12's layout byte for byte (the same 120.2
       ps). Its record traces the 18 late leaves to clock buffers that the
       tree builder put in the SRAMs' pin bands, whose nets the global
       route detoured; trial pb, which moves them out, spread tx_clk over
       91.0 ps on the global route against 163.3 ps, and has not been run
       to the end (runs/r13_release.rst, sections 7 and 8). Run r14 (clock
       cells out of the pin bands, early leaves balanced inside each
       branch, the tree repaired on a global route) spread tx_clk over
       70.3 ps on its global route and 77.0 ps on the sign-off extraction;
       the budget is still not met, and run r14 failed sign-off on the
       clock-pin slew of two registers (runs/r14_clock_leaves.rst). Run
       r15's stricter leaf split spread tx_clk over 100.4 ps on the global
       route and was withdrawn; run r16, on run r14's tree, reads 77.2 ps
       and passes sign-off (runs/r16_port_hold.rst); the release run r17,
       from a clean clone of commit 3932d5d, reads the same 77.2 ps
       (runs/r17_release.rst); runs r18 and r19 (the tree's repair rounds on
       fresh global routes) read 72.7 and 72.4 ps
       (runs/r19_eco_shift.rst); run r20, whose placement is repaired
       with a trial tree's offsets, reads 132.0 ps, five offsets-store
       leaves 73 to 88 ps late (runs/r20_tree_offsets.rst, section 7);
       the release run r21 rebuilt it, and its record traces those leaves
       to a clock net that the fresh routes take round capture SRAM 2
       (runs/r21_release.rst, section 6); trial m8 (run r22, clock nets
       on M8) spread tx_clk over 58.1 ps on its global route, but its
       detailed route stopped and the change was reverted
       (runs/trial_m8_clock_layer.rst); run r23 (trial m8's guides
       folded to M6 for the detailed router) stalled at 539 markers and
       was reverted, and with M8 kept for the clock nets alone the
       global route spread tx_clk over 133.2 ps (runs/r23_fold_guides.rst);
       open
   * - RV-02 Hold buffers by class
     - About 9,450 hold buffers in run r10, about one per flop and 14% of
       the placed instances, with no count by class.
     - medium
     - Hold buffers are counted by endpoint class at each repair stage. The
       scan chains are ordered again by clock leaf after the tree, so that
       a hop stays within one leaf (10). SRAM inputs keep the hold buffers
       that the fakeram model's 50 ps hold needs.
     - run r11 (hold classes of the tree, repair and ECO stages): 3,820
       hold buffers at the tree against 8,615, 4,245 in all against about
       9,450, of which 2,440 serve SRAM inputs; runs r12 and r13: 3,891
       at the tree, 5,303 in all after the ECO, of which 2,474 serve SRAM
       inputs; run r14: 3,259 at the tree, 4,169 in
       all after the ECO, of which 2,803 serve SRAM inputs
       (runs/r14_clock_leaves.rst, section 6); run r16: 4,219 after the
       ECO, the 50 more on port paths (runs/r16_port_hold.rst, section 5);
       the release run r17: the same 4,219 (runs/r17_release.rst); run
       r19, from a clean clone of commit 983d5d3: 4,573 after the ECO, of
       which 2,802 serve SRAM inputs, 566 scan hops, 334 ports and 362
       functional paths (runs/r19_eco_shift.rst, section 6); run r20,
       from a clean clone of commit d601558: 4,768 after the ECO, of
       which 2,856 serve SRAM inputs, 594 scan hops, 427 ports and 438
       functional paths (runs/r20_tree_offsets.rst, section 7)
   * - RV-03 README picture unreadable
     - The picture of run r10's GDS showed every metal layer and the grid,
       so macros, units and pin sides could not be read.
     - low
     - A placement picture with the SRAMs outlined, the cells coloured by
       unit and the pin groups marked on their edges (make picture), with
       the metal picture kept in the run record.
     - runs/img/r20_units.png (run r20, which the README shows; the
       pictures of runs r11 to r19 are kept beside it, and the metal
       picture of run r16's layout is runs/img/r16_layout.png)
   * - RV-04 DRC judged on a sample of windows
     - Sign-off's DRC judged 65 of the die's 325 windows of 10 um.
     - medium
     - Open: the drc check is to be run on the release GDS with further
       --seed values until every window has been judged once.
     - run r12's GDS, which the release run r13 rebuilt (runs/r13_release.rst,
       section 9): sign-off's own draw and seeds 2 to 11 (`signoff run
       --only drc --seed N`), each on 65 windows, each with 0 judged
       markers. `make drc-windows` names the windows of each draw: the
       eleven judged 233 of the 325 windows together, and 92, most of them
       over or beside the SRAMs, have not been drawn. Run r16's GDS
       (runs/r16_port_hold.rst, section 7): sign-off's draw and seeds 2 to
       19, each with 0 judged markers, judged 253 windows together. Seeds
       20 to 25 on the same GDS, which the release run r17 rebuilt
       (runs/r17_release.rst), each with 0 judged markers, brought it to
       259; 66 windows, 14 wholly and 36 partly over an SRAM and 16 away
       from them, have not been drawn. Run r19's GDS
       (runs/r19_eco_shift.rst, section 8): sign-off's draw and seeds 2 to
       17 and 22 to 28, each with 0 judged markers, judged 259 windows;
       66 have not been drawn. Run r20's GDS (runs/r20_tree_offsets.rst,
       section 9): sign-off's draw and seeds 2 to 10, each with 0 judged
       markers, judged 230 windows; the project's stand-in (`make
       drc-unjudged`, the flow's deck on each window that no draw
       judged) read 0 judged markers on the 114 windows left after seed
       7, 14 of them with a 12 um halo for the latch-up rule, but did
       not see the SRAMs' LEF pins. The release GDS of run r21
       (runs/r21_release.rst, section 7): sign-off's draw and seeds 2 to
       13, each with 0 judged markers, judged 242 windows; the stand-in,
       which now draws the SRAMs as their LEF pins as sign-off's windows
       do, read 0 judged markers on the other 83, two of them with a 12
       um halo. Every window has been judged once; spacing to the SRAMs'
       obstructions is judged by neither. Open while sign-off's draws
       cannot reach every window ('tool:' row drc-windows)
   * - RV-05 Hold left for flat timing at the top
     - Func hold at FF was +5.0 ps in run r10, while hold inside a block
       reads a few ps worse when the chip is timed flat.
     - medium
     - The block keeps 6 ps of hold at FF in every mode on the sign-off
       extraction, and the ECO aims at 8 ps on its own (8.3). The margin
       table checks sign-off's figure.
     - runs r12 and r13 (make margin-table): +9.7 ps at FF in func and
       shift. Run r14: +2.0 ps at FF at the PCS input ports, where the
       ECO's own extraction read +8.5 ps, so the 6 ps was not kept in
       that run; the ECO had read its SDC before its extraction, which
       chose the port budgets' reference register on arrivals without
       parasitics. Run r16 (ECO reading the extraction first): +7.7 ps
       (func) and +7.5 ps (shift) at FF, kept
       (runs/r16_port_hold.rst, section 3); the release run r17: the same
       +7.7 and +7.5 ps, kept (runs/r17_release.rst). Run r18: +7.8 ps
       (func) but +3.7 ps (shift) on a scan-in port path that the ECO did
       not time, not kept. Run r19, whose second ECO round repairs
       shift-mode hold on its extraction: +7.4 ps at FF in both modes,
       kept (runs/r19_eco_shift.rst, section 4). Run r20 (sign-off in
       run r20b on its layout): +8.2 ps at FF in both modes, kept
       (runs/r20_tree_offsets.rst, section 4)

A later change to the architecture is reviewed in the same way and adds its
rows to this table.
