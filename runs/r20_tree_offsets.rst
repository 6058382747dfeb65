===================================================================
r20 Clean-Clone Run: Placement Repaired with a Trial Tree's Offsets
===================================================================

1 Run
=====

Run r20 is `make signoff FLOW_THREADS=8` on a clean clone of commit
d601558 (the frozen RTL of commit 955f45b, the flow of run r19 with the
change of section 2), with build/ an empty folder under /var/cache,
TAPS = 6, 8 flow threads and 12 for the detailed route and the ECO
rounds. It started at 20:25 UTC, wrote the GDS at about 22:29 and ended
at 22:59. Its sign-off failed on gate-level simulation alone, from a
fault of the testbench (section 5). Commit d91a1b5 mended the testbench,
and run r20b is `make signoff FLOW_THREADS=8` again in the same clone
after a fast-forward to that commit: every flow stage was up to date by
content (the testbench is no flow input), so the layout is run r20's,
and sign-off, the own checks, the views, the lists and the picture ran
again, from 23:01 to 23:37 UTC. Run r20b gives the verdict of section 4;
every figure that both passes read agrees but the gate-level simulation's.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             1.8 min
2_1 to 2_5          0.6 min       floorplan, scan, taps, grid, DAC register rows
3_1_global_place    2.5 min
3_2 to 3_4          1.2 min       scan stitching, repair, legalization
3_5_tree_offsets    7.2 min       trial tree, offsets, repair with them (new)
4_1_cts             36.8 min      tree, balance, two repair rounds on fresh
                                  global routes, shift-mode hold
5_1_global_route    9.4 min       repair from -77.4 to the 25 ps margin
5_1_repair          2.2 min       no round needed; shift-mode hold
5_2_route           26.3 min
5_3_eco             33.3 min      first round; two route sessions, the first
                                  stopped by DRT-1231 on u_ffe.dac_level[37]/D
5_4_eco             2.9 min       func and shift: nothing to repair
6_final, 6_gds      0.4 min
signoff, own        about 30 min  every check, then the own checks, views,
checks, views                     lists and picture
==================  ============  ==================================================

2 The Change
============

Placement's last repair now times each register with the clock offset
that a tree gives it (commit d601558, the txdsp Block Specification,
section 8.5). The new stage 3_5_tree_offsets builds a trial tree on a
copy of the detailed placement with the tree stage's first three steps,
reads each register clock pin's late arrival at SS less its clock's
mean (tree_offsets.tcl), and repairs setup on the placement to the 55 ps
margin with those offsets as ideal clock latencies (place_offsets.tcl).
The margin table reads this stage's figure for its placement row. Trial
tl (runs/trial_tl_tree_latency.rst) had found 35.7 ps of run r19's
placement loss in the clock network's derate on the clock paths that
launch and capture do not share, which ideal clocks at placement cannot
carry.

The stage repeated trial tl to the tenth of a picosecond. The trial tree
read -14.2 ps at its first figure, with tx_clk's 8,162 pins at a mean of
485.1 ps (444.7 to 518.6) and link_clk's 606 at 224.1 ps, and the repair
added 5 cells:

::

    place_offsets: ideal clocks, worst setup slack 52.5 ps
    place_offsets: 8768 register clock pins given the trial tree's offsets
    place_offsets: trial tree's offsets, worst setup slack 36.4 ps
    place_offsets: 5 instances added
    worst slack max 54.04

3 Stage Figures
===============

Worst setup slack at SS in ps, from the stage reports:

===================================  ==========  ==========
Figure                               r20         r19
===================================  ==========  ==========
placement, after legalization        +52.5       +52.5
placement, with the tree's offsets   +36.4       --
placement, repaired with them        +54.0       --
tree, first figure                   +0.2        -14.2
tree, own global route, before       -119.2      -112.9
repair
tree, after round 1 (fresh)          -91.5       -21.9
tree, after round 2 (fresh)          -90.4       -0.7
global route, before repair          -77.4       -2.0
global route, after repair           +25.0       +26.5
ECO round 1, extracted               +10.0       +3.7
ECO round 2, extracted               +10.3       +3.5
sign-off                             +11.6       +4.9
===================================  ==========  ==========

The tree's first figure is trial tl's, so the placement row is covered.
The tree's repair then did not converge as in runs r18 and r19. Its
second round found 24 endpoints short on the route that it repaired on,
the worst at -2.3 ps, and left +35.0 ps there; the fresh global route
after the round's 161 slew buffers, 437 hold buffers and legalization
read -90.4 ps. The tree's row is covered only because the global route's
own first figure, -77.4 ps, was better than that. The global route's
repair (132 buffers on 66 nets for slew, 22 cells resized, 346 hold
buffers) reached +25.0 ps, and the ECO's extraction read +10.0 ps. The
first ECO round buffered 18 nets for slew and added 2 hold buffers, and
the second found nothing to repair in either mode.

4 Sign-off
==========

`signoff run signoff/txdsp.toml` in run r20b, as `make signoff` calls
it, on run r20's final database and GDS: **SIGNOFF PASS**, 28 checks
passed, and lock, frozen, antenna, rebuilt, levels and faults not
applicable (runs/r20_signoff.txt). The lock check had no locked limits
to compare in the clean clone, as in runs r17 and r19.

=================================  ==========================  ==========================
Figure                             r20 (d601558, d91a1b5)      r19 (983d5d3)
=================================  ==========================  ==========================
setup, func, SS / TT / FF          +11.6 / +223.4 / +292.6 ps  +4.9 / +225.4 / +309.8 ps
hold, func, SS / TT / FF           +26.8 / +19.0 / +8.2 ps     +24.4 / +17.5 / +7.4 ps
setup, shift, SS / TT / FF         +489.0 / +633.7 / +712.3    +507.9 / +642.7 / +716.8
hold, shift, SS / TT / FF          +26.8 / +19.0 / +8.2 ps     +24.4 / +17.5 / +7.4 ps
clock-pin slew at TT               44.1 ps                     46.1 ps
tx_clk skew (sign-off)             124.1 ps; port skew 31.4    67.5 ps; port skew 23.6 ps
cells placed                       64,173                      63,910
utilization                        50.59%                      50.51%
wire                               678,394 um                  675,201 um
power                              72.6 mW (SRAMs 44.4 mW,     72.6 mW
                                   clock 4.4 mW)
IR drop                            1.47% (10.3 mV)             1.47% (10.3 mV)
DRC                                0 judged markers (38,171    0 judged markers (38,134
                                   stock markers, not judged)  stock markers)
die                                248.94 x 126.63 um          the same
                                   (31,523 um2)
=================================  ==========================  ==========================

The worst setup path at SS is run r19's, u_precoder.window[96] to an
entry_s4 register of FFE slice 6, position 5, now +11.6 ps. The worst
hold at FF, in both modes, is an SRAM input, u_history.pair_levels[133]
to u_history.u_sram2 wd_in[5] at +8.2 ps.

5 The Testbench Fault
=====================

Run r20's first sign-off pass failed gate-level simulation on the final
netlist, 12 of 24 items: every test failed with seed 1 of the random
register start, and passed with the ones start and seeds 2 and 3. The
synthesized netlist passed every run.

::

    FAIL  gatesim      12 of 24 items passed, 251 s
            fail final/test=config: fails from seed1: BENCH FAIL 32.123 ns [config]
            testbench did not offer a link_in word and link_out_ready in the first link_clk
            cycle after a reset

A copy of the testbench with a trace of the link driver, built from
sign-off's own flattened netlist and models in a scratch folder, showed
the cause. At the first link_clk edge the random start state read
link_in_ready and link_out_valid both low, which the driver took as the
port's first close; at the second edge, with both resets still low and
before reset had reached the port, link_in_ready read high, and the
driver counted its first word as moved. No word was then left to offer
when the resets rose. The interface lets the port show anything until
its close limit, so the design was within its rules and the driver was
not. Commit d91a1b5 counts a word as moved only after the port has been
seen closed at or past the close limit. With it, all 12 tests passed on
run r20's final netlist with the ones start and seeds 1 to 5 (72 runs,
scratch build), the RTL bench passed (`make bench`) and mutants caught
29 of 30 and 20 of 20 (`make mutants`). The check itself is unchanged.

6 Own Checks
============

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.59% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database
layer capacitance           pass     within 5.9% on M2 to M7 (M3 +5.9%), 10,420 nets over 20 um
slack correlation           fail     35 of 200 endpoints beyond 27 ps (30 above, 5 below), largest
                                     -42.4 ps, mean +4.1 ps, SD 17.4 ps
margin table                pass     placement 53.8 / 55; tree -13.0 / 35; global route
                                     15.0 / 25; ECO -1.3 / 0; hold at FF for the top:
                                     func +8.2, shift +8.2 (6 ps)
clock budget                fail     tx_clk 132.0 ps against 55 ps; link_clk 44.7 ps; leaves within 40 um
==========================  =======  ==============================================================

The margin table passes for the first time: every row is covered on one
run. Its tree row is covered by the global route's better first figure,
not by a tree that held its own, which section 3 records.

7 Clocks and Hold Buffers
=========================

The clock report on the sign-off extraction (6_final_clocks.txt), its
main branches:

::

    clock     branch                                sinks   min_ps  mean_ps   max_ps spread_ps
    tx_clk    all                                    8154    417.8    461.5    549.8     132.0
    tx_clk    ungated                                4294    441.4    457.9    490.4      49.0
    tx_clk    u_capture.u_gate.u_icg                  784    417.8    466.6    494.8      77.0
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    450.2    469.4    549.8      99.6
    tx_clk    u_history.u_gate_even.u_icg             672    433.8    448.0    467.3      33.5
    link_clk  all                                     606    183.5    203.3    228.2      44.7

tx_clk's spread grew from run r19's 72.4 ps to 132.0 ps. Five leaves of
the offsets store arrive 534 to 550 ps, 73 to 88 ps after the clock's
mean; on the global route after the stage's repair (5_1_repair_clocks.txt)
the same branch spread 96.2 ps and the whole clock 129.3 ps, so the tree
was built so, not moved by the detailed route. The tree's algorithm is
run r19's, and the placement that it was built on differs from r19's
only in the 5 cells added and 13 resized by the offsets repair. Why
those leaves are late was not read in this run; the branches' nets above
the leaves and their global routes are the next to read. link_clk spread
44.7 ps (r19 28.3 ps), within its 55 ps.

Each SRAM against the mean of the flops that exchange data with it:
accumulator SRAMs -25.5 and -25.3 ps, capture SRAMs -15.0, -1.3 and
+13.1 ps, history SRAMs -2.6, -3.1 and -2.5 ps. The largest leaf spans
39.7 um (432 leaves).

Hold buffers by class after the second ECO round
(5_4_eco_hold_classes.txt):

====================  =========  =========
Class                 r20        r19
====================  =========  =========
sram                  2,856      2,802
scan                  594        566
port                  427        334
functional            438        362
port+functional       287        312
scan+functional       14         16
scan+port+functional  2          13
sram+scan             150        168
total                 4,768      4,573
====================  =========  =========

8 Views and Picture
===================

`make views` in run r20b wrote the hand-off views from run r20's final
database and read each back with the tool that consumes it: 15 of 15
read. `make picture` drew the placement by unit (runs/img/r20_units.png),
which the README shows.

9 DRC Windows
=============

Sign-off's own draw judged 65 of the die's 325 windows of run r20's GDS
with 0 judged markers (38,171 stock markers in 19 rules, not judged).
After the run, `signoff run signoff/txdsp.toml --only drc --seed N -j
3` ran on the same GDS in three streams for seeds 2 to 10, about 14
minutes each, and each draw passed with 0 judged markers (36,314 to
38,209 stock markers in 17 to 20 rules). `make drc-windows` on the ten
draws: 230 of the 325 windows judged and 95 by none; the last three
seeds added 8, 6 and 5 windows. On run r19's GDS 24 draws had left 66
windows, where a uniform draw of 65 windows would leave about 1.5 after
24 draws, so sign-off's draws cannot be relied on to judge every window,
as RV-04 asks.

`make drc-unjudged` (flow/scripts/drc_unjudged.py) stands in for them.
It clips each window that no draw judged from the GDS with a halo, runs
the flow's deck on the clip with the command line that sign-off's drc
folders record, keeps the markers that touch the window, and judges
them against the rules that the draws themselves reported as stock; any
other rule fails it, as does anything that cannot run. On three windows
that sign-off's draw judged, its markers by rule equal sign-off's
violations exactly (787, 688 and 632). Its bad-input test (`make
drc-unjudged-bad-input`) adds a 9 nm M2 wire to a copy of the GDS and
sees the check fail on M2.W.1 in that window, and fail on a missing GDS.

It ran on the 114 windows that sign-off's draw and seeds 2 to 7 left
(all 95 left after seed 10 among them), with a 4 um halo, in 27
minutes: 0 judged markers in 100 windows, and 28 latch-up markers
(ACTIVE.LUP.1) in 14 windows whose clips hold no tap, the nearest tap
lying 4.1 to 7.3 um outside each. The latch-up rule reaches 30 um, and a
clip can only add its markers, since it removes taps. The 14 windows ran
again with a 12 um halo (runs/r20_drc_unjudged.txt) and read 0 judged
markers each, so every window of run r20's GDS has been judged once by
sign-off's draws or by the stand-in, with no judged marker. The stand-in
reads the GDS, in which the fakeram cells are empty, so spacing to the
SRAMs' LEF pins, which sign-off's windows carry, is not checked in the
95 windows that only it judged, most of them over or beside an SRAM.

10 What Stands
==============

- The margin table passes on one clean-clone run, every row covered and
  6 ps of hold kept at FF in both modes (+8.2 ps).
- tx_clk's skew is worse than run r19's (132.0 against 72.4 ps), and
  the tree's repair no longer converged on its fresh routes. Both rest
  on a tree that moves far for a small change of placement, which the
  clock-budget row in signoff/pending records.
- The slack correlation misses on 35 of 200 endpoints (r19 30).
- Every window of the GDS has been judged once, 95 of them by the
  project's stand-in, which does not see the SRAMs' pins.
- The figures of this run stand in the README's targets table.
