===================================================
Run r27: Release Run of the Halted Link Queue Reads
===================================================

Run r27 is `make gds FLOW_THREADS=8` from a clean clone of commit 9eaea47
with build/ empty, continued in the same clone at commit 592b6e3 from
the clock-route stage on, since that commit changes the clock-route
stage's script and settings and no input of an earlier stage; `make`
found every stage up to the tree stage up to date. It is the first run
of the RTL of commit a8dfd44, in which link_rst_n gates only
link_in_ready and link_out_valid and a two-stage synchronizer of it halts
the transmit side's reads of the link queues (txdsp Block Specification,
section 5.2).

1 Why
=====

A simulation of the synthesized logic of commit 53eeef0 with gate delays
showed a link reset alone executing a WRITE that did not move, and
replaying earlier WRITEs from stale queue entries, for falls of link_rst_n
within about 25 ps of a link_clk edge (design review row DR-16). The pin
reached the link queues' enables unsynchronized, and the transmit side
read the queues until the close handshake reached it.

2 The mend, checked before layout
=================================

- `make link-reset-gates` (tests/link_reset_gates): the RTL synthesized
  to two-input gates and plain flops by Yosys and simulated in Icarus at
  gate and flop delays of 3/12, 5/20 and 2/8 ps, with the write queue's
  eight entries filled, a ninth WRITE offered and link_rst_n falling at
  each ps of the 100 ps before the link_clk edge. On the RTL of commit
  53eeef0: 83 of 303 points failed, at falls of 0 to 24, 0 to 40 and 0 to
  16 ps (runs/r27_excerpts.txt). On the RTL of commit a8dfd44: 303 of
  303 passed, the ninth WRITE discarded where it moved at the first edge
  after the fall and executed once after the reopen everywhere else.
- Sign-off's bench check on the mended RTL: 16 of 16; coverage 99.3% of
  lines and 97.7% of branches; mutants 96.7% of all and 100% of control,
  with the one known survivor (the FLUSH term of fifo_clear).
- The RTL trial runs/trials/link_halt (results.txt): on commit a8dfd44
  every run at the minimum low time of 8 link_clk cycles was clean over
  6,912 phases of the fall and of tx_clk, with the pin reaching the halt
  synchronizer up to 880 ps and the link reset synchronizer up to 3,150
  ps after the fall, and over 1,848 runs against a transmit reset and a
  second link reset and 3,336 across the reopening. Shorter pulses
  execute words twice (README, known weaknesses).
- OpenSTA on run r27's tree-stage database (placement parasitics, func
  at SS): link_rst_n reaches the first stage of
  u_tx_port.u_link_halt_sync 81.7 ps after it changes (324.1 ps arrival
  from the 242.4 ps start the port's input delay gives, against 874.0 ps
  required under the 903.3 ps bound); link_in_ready arrives at 470.1 ps
  and link_out_valid at 460.8 ps against 1,800 ps.

3 Stages
========

The tree stage ran beside CI, the gate-level sweeps and two RTL trials,
which explains its time.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             2.2 min       58,692 cells (run r26: 58,202)
3_1_global_place    2.7 min
3_5_tree_offsets    9.8 min       +52.3 ps after its repair; trial tree -28.3 ps
4_1_cts             56.9 min      tree -24.6 ps as built, -81.3 ps at its end on a
                                  global route; 3,990 hold buffers
4_2_clock_route     24.9 min      first pass of commit 9eaea47 stopped after it
                                  (section 6); 16 + 9 delay buffers
5_1_global_route    5.8 min       no overflow
5_1_repair          4.8 min       +25.2 ps setup
5_2_route           28.6 min      0 violations
5_3_eco             18.9 min      extraction +0.2 ps
5_4_eco             2.8 min       +0.1 ps setup; 10 cells new or resized
6_final, 6_gds      0.3 min
==================  ============  ==================================================

4 Sign-off
==========

- `make signoff` in the clone at commit 56950c6, every stage up to date:
  **SIGNOFF FAIL** on the record check alone (27 checks passed, six not
  applicable), since runs/signoff.csv held run r26's exceptions (21) and
  excepted endpoints (8,096), where this RTL gives 22 and 7,017: the new
  bound on the pin's path into the transmit domain, and the pin reaching
  no link-side register.
- `signoff run signoff/txdsp.toml --record` on the same build from the
  project's checkout wrote runs/signoff.csv; `--release` on it: section
  7.

======================================  =========================================
Item                                    Run r27
======================================  =========================================
size                                    52,450 cells, buffers and ties aside
                                        (bar 75,000); 58,692 synthesized
setup func SS / TT / FF                 +0.9 / +225.7 / +289.3 ps
hold func and shift SS / TT / FF        +32.9 / +17.8 / +8.4 ps
setup shift SS                          +547.8 ps
clock-pin slew TT                       45.1 ps (at most 60)
sign-off's own clock skew               71.8 ps
port skew tx_clk SS                     21.3 ps (at most 45.2)
gate-level simulation                   24 of 24
crossings                               6 of 6; link_rst_n into the halt
                                        synchronizer verified as a
                                        synchroniser (1 crossing), no entry
                                        of scheme other
taps                                    largest distance 12.4 um (at most 30)
slew SS                                 0.316 ns (at most 0.32)
IR drop                                 1.47% VSS, 1.45% VDD (at most 2%)
power, workload, TT                     72.9 mW, SRAMs 44.4 mW, clock 4.3 mW
utilization                             50.91%
DRC                                     0 judged markers on the 65 windows drawn
======================================  =========================================

5 Own checks
============

- Pass: four-state reset, SLVT share (0%) and routed utilization (50.91%
  against 52%, tolerance 2 points), scan shift (8 of 8 chains), layer
  capacitance (within 3.2% on M2 to M7), link_clk skew 30.1 ps, leaf span
  38.1 um (at most 40), the tree, global-route and ECO rows of the margin
  table (17.7 of 35, 25.0 of 25, -0.8 of 0 ps lost) and both hold rows
  (+8.4 ps in func and shift), 15 of 15 views read back.
- **tx_clk skew: FAIL, 75.0 ps** on the sign-off extraction against the
  55 ps budget, worse than run r26's 58.5 ps. The capture branch arrives
  from 505.8 to 542.9 ps (mean 520.0 ps), about 27 ps after the free tree
  (mean 493.0 ps, 475.5 to 523.4 ps); every other branch lies between
  467.9 and 502.4 ps. On the clock nets' own extraction after the
  clock-route stage tx_clk spread 47.8 ps (run r26: 56.5 ps) and the
  capture branch, with its two delay buffers, was 11 ps late at most; the
  global route's estimate read 72.5 ps. There the capture branch's mean
  was 452.0 ps against tx_clk's 441.9 ps, so the signal wires routed
  beside the capture branch's clock nets, which the clock-route stage's
  extraction cannot see, add most of the late part.
- **Margin table: FAIL** on the placement row: +52.3 ps after the
  placement repair, -24.6 ps on the tree as built, 76.9 ps lost against
  55. The clock gates' enables are no longer the cause (+30.2 ps at worst
  on the built tree, against -37.0 ps in run r26). The worst endpoint,
  u_ffe.u_offsets.pending_value[4], is launched from the accumulator's
  gated branch and captured on the free tree: its clock arrives at 488.5
  ps late and 453.1 ps early on the trial tree and on the built tree
  alike, and the trial tree alone gives the same -24.6 ps. The placement
  repair times both ends with the trial tree's late arrival, so the
  clock network's derate on the clock paths that launch and capture do
  not share (they part at the tx_clk port) is missing there. Giving each
  pin its early arrival as a minimum latency was written and dropped
  before any run: on the trial tree each of the 8,782 pins arrives 23.5 to
  63.6 ps earlier early than late, and ideal latencies carry no reconvergence
  credit, so every path inside one branch would be charged the whole
  derate.
- **Slack correlation: FAIL**, 99 of the 200 endpoints beyond 27 ps, mean
  +22.5 ps, largest +68.7 ps (run r26: 38, +3.6 and -51.2 ps).

6 Clock-route stage
===================

The first pass of the clock-route stage, at commit 9eaea47, counted a
delay buffer at 27 ps with the leaf band still at 10 ps. Its second round
moved leaves 10 to 13 ps early to about 15 ps late, and the tree builder
had hung one register, u_capture.stage1_code[369], on a second-level net
of the capture branch, which no leaf balance reaches: it arrived at 383.1
ps on the clock wires' extraction, 45 ps before its branch, while the
leaves spread from 410.1 to 452.4 ps. tx_clk spread 69.2 ps after the
stage and 69.0 ps on the global route's estimate. The run was stopped in
its detailed route, and commit 592b6e3 sets the band to half the buffer's
delay (13.5 ps) and buffers each register outside the leaves by its lead
on its branch. Continued from the clock-route stage, the first round
chained two buffers ahead of that register (43.8 ps early) and added 16
delay buffers in all, the second 9 (first pass: 44 and 43), and tx_clk
spread 47.8 ps on the clock wires' extraction.

Lines from the stage's log (run r27, commit 592b6e3)::

    leaf balance: tx_clk on the clock wires, 386 leaves, leaf means 359.6 to 441.9 ps, farthest 24.8 ps from its branch mean
    clock route: register u_capture.stage1_code\[369\]$_DFF_P_ off the leaves, 43.8 ps early
    clock route: round 1, target 431.0 ps, 16 delay buffers
    leaf balance: tx_clk on the clock wires, 387 leaves, leaf means 406.7 to 448.3 ps, farthest 20.9 ps from its branch mean
    clock route: round 2, target 440.7 ps, 9 delay buffers

==========================================  ============  ============  ============
tx_clk spread                               run r26       r27, first    r27
==========================================  ============  ============  ============
clock wires' extraction after the stage     56.5 ps       69.2 ps       47.8 ps
global route's estimate                     62.3 ps       69.0 ps       72.5 ps
sign-off extraction                         58.5 ps       not run       75.0 ps
==========================================  ============  ============  ============

7 Release
=========

`signoff run signoff/txdsp.toml --record` on run r27's build from the
project's checkout: SIGNOFF PASS, 28 checks, and runs/signoff.csv
written. `signoff run signoff/txdsp.toml --release` on the same build,
with the locked limits compared: **SIGNOFF PASS**, 29 checks. Run r27 is
release 1.3. The project's own tx_clk skew, margin table and slack
correlation miss on it (section 5), so the block is not signed off, and
on those three it is worse than run r26, whose RTL has the fault of
section 1.

8 Not run
=========

- Sign-off's DRC drew its 65 windows; further seeds and the stand-in on
  the other 260 windows (make drc-unjudged) were not run on this GDS.
- No ECO was tried on the skew or the placement row; the next run needs
  a placement model that carries the clock derate of paths between
  branches, and the capture branch's clock nets balanced with their
  neighbouring signal wires in view.
