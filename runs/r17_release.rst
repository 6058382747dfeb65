================================================
r17 Release Run (Release 1.0) from a Clean Clone
================================================

1 Run
=====

The release run is `make signoff FLOW_THREADS=8` on a clean clone of
commit 3932d5d (the frozen RTL of commit 955f45b, the flow of run r16 with
the tree stage's chain lists among its outputs), with build/ an empty
folder under /var/cache, TAPS = 6, 8 flow threads and 12 for the detailed
route and the ECO rounds. It started at 21:09 UTC and ran every stage from
the kit's run-time copy and ORFS synthesis to the GDS, then `signoff run
signoff/txdsp.toml`, the project's own checks, the hand-off views, the
technology lists and the placement picture. Trials es and pm, sign-off
DRC draws (section 8) and a local CI run ran beside it on 2 to 4 threads
each.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             4.1 min
2_1 to 2_5          1.3 min       floorplan, scan, taps, grid, DAC register rows
3_1_global_place    6.1 min
3_2 to 3_4          2.4 min       scan stitching, repair, legalization
4_1_cts             52.1 min      tree, leaf and branch balance on global
                                  routes, repair, shift-mode hold; trial pm and
                                  DRC draws beside it
5_1_global_route    9.5 min
5_1_repair          4.7 min
5_2_route           59.9 min
5_3_eco             62.0 min      first round; two route sessions, the first
                                  stopped by DRT-1231 on an entry_s4 SI pin
5_4_eco             2.2 min       nothing to repair, no route
6_final, 6_gds      0.4 min
signoff run         about 19 min  every check
own checks          about 6 min
views and lists     about 20 min  views, read-back, port table, technology lists,
                                  placement picture
==================  ============  ==================================================

`make signoff` exits with status 2, because three of the own checks fail
(section 3); every step after them still ran.

2 Sign-off
==========

`signoff run signoff/txdsp.toml`, as `make signoff` calls it, ran every
check on the release run's final database and GDS. Verdict: **SIGNOFF
PASS**, 28 checks passed, and lock, frozen, antenna, rebuilt, levels and
faults not applicable (runs/r17_signoff.txt). The lock check had no locked
limits to compare in the clean clone, so it stood not applicable there;
`signoff lock` in the project's working tree, whose locked limits file is
that of commit 3932d5d, passes. The record check compared the figures with
runs/signoff.csv, which run r12 wrote, and passed (20 of 20 items).

Of the run's 103 figures in report.json, every one but the RTL
simulation's time (3.0 s, run r16 3.6 s) equals run r16's:

=================================  ==========================================
Figure                             r17 (release, flow 3932d5d)
=================================  ==========================================
setup, func, SS / TT / FF          +11.4 / +225.2 / +316.4 ps
hold, func, SS / TT / FF           +23.3 / +16.8 / +7.7 ps
setup, shift, SS / TT / FF         +517.9 / +649.2 / +721.0 ps
hold, shift, SS / TT / FF          +23.2 / +14.9 / +7.5 ps
clock-pin slew at TT               45.7 ps, none of 8,760 pins over 60 ps
slew at SS                         0.300 ns worst, none over 0.32 ns
tx_clk skew (sign-off)             71.9 ps; port skew 25.8 ps
mean clock arrival, SS / TT / FF   tx_clk 430.4 / 309.9 / 242.5 ps,
                                   link_clk 188.3 / 134.6 / 105.3 ps
die, core                          248.94 x 126.63 um (31,523 um2),
                                   244.62 x 122.31 um
utilization                        50.39%
cells                              58,819 synthesized, 63,485 placed
wire                               673,436 um, 756,347 vias
power                              72.5 mW (SRAMs 44.4 mW, clock 4.4 mW)
IR drop                            1.47% (10.3 mV)
DRC                                0 judged markers (38,003 stock markers in
                                   19 rules, not judged), 65 windows
LVS                                passes, 0 shorts, 0 of 64,336 nets open
coverage                           99.3% lines, 97.7% branches
mutants                            29 of 30 caught, 20 of 20 in control
=================================  ==========================================

3 Own Checks
============

`make signoff` then ran the project's own checks on the same run:

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.39% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database, reordered after the tree
layer capacitance           pass     within 4.5% on M2 to M7 (M3 +4.5%), 10,241 nets over 20 um
slack correlation           fail     23 of 200 endpoints beyond 27 ps, largest +52.9 ps, mean +7.2 ps
margin table                fail     placement 66.7 / 55, tree 112.2 / 35 ps; global route and ECO
                                     covered; hold at FF for the top kept (+7.7, +7.5 / 6 ps)
clock budget                fail     tx_clk 77.2 ps against 55 ps; link_clk 29.6 ps; leaves within 40 um
==========================  =======  ==============================================================

The three failing checks stand in signoff/pending with this run's
figures. Their causes are those of the records of runs r14 and r16, and
of trials es and pm (runs/trial_es_estimate.rst,
runs/trial_pm_placement_margin.rst). The margin table's tree row
passed in run r16 and fails here, though the layout is the same: see
section 7.

4 Clocks and Hold Buffers
=========================

The clock report on the sign-off extraction (6_final_clocks.txt):

::

    clock     branch                                sinks   min_ps  mean_ps   max_ps spread_ps
    tx_clk    all                                    8154    415.0    458.7    492.1      77.2
    tx_clk    ungated                                4294    441.0    458.1    485.2      44.2
    tx_clk    u_capture.u_gate.u_icg                  784    415.0    447.4    465.1      50.1
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    446.2    456.0    483.4      37.2
    tx_clk    u_history.u_gate_even.u_icg             672    431.0    445.8    465.8      34.8
    link_clk  all                                     606    185.6    201.3    215.2      29.6

Each SRAM against the mean of the flops that exchange data with it:
accumulator SRAMs -26.4 and -26.2 ps, capture SRAMs +5.7, +17.3 and +19.9
ps, history SRAMs -2.3, -3.3 and -2.9 ps. The largest leaf spans 39.7 um
(433 leaves).

Hold buffers by class after the second ECO round (5_4_eco_hold_classes.txt):

::

    class                endpoints   buffers   chained
    sram                       579      2803       572
    scan                       517       506        98
    port                       211       283       163
    functional                 399       265       142
    port+functional              -       168         -
    scan+functional              -        14         -
    scan+port+functional         -        13         -
    sram+scan                    -       167         -
    total                     1706      4219       975

5 Stage Figures
===============

Worst setup slack at SS in ps, from the stage reports:

===================================  ==========  ==========
Figure                               r17         r14 / r16
===================================  ==========  ==========
placement, after legalization        +52.5       +52.5
tree, first figure                   -14.2       -14.2
tree, own global route, before       -112.9      -112.9
repair
tree, after repair (own route)       +1.8        -83.2
global route, before repair          -110.4      -110.4
global route, after repair           +23.4       +23.4
ECO round 1, extracted               +9.9        +9.9
ECO round 2, extracted               +10.1       +10.1
sign-off                             +11.4       +11.4
===================================  ==========  ==========

6 Views
=======

`make views` wrote the hand-off views from the release run's final
database and read each back with the tool that consumes it: 15 of 15
read (GDS, LEF, both netlists, six Liberty models, three SPEF files, two
SDC files). In the port table (port_timing.txt), every port met setup
and hold in both modes at every corner in the models, and at sign-off
wherever sign-off reports the port; it gives no hold figure at SS for
link_in_data[25], since sign-off keeps each endpoint's worst path and
none of those starts at that port. The models read the worst input
ports 16 to 68 ps better than sign-off, as they carry no OCV derate, and
the worst DAC and scan outputs' setup 1.5 to 6.2 ps worse. The
technology lists, identical to run r16's, and the placement picture by
unit (runs/img/r17_units.png) were built by `make tech-lists` and `make
picture`. The metal picture that flow/scripts/layout_picture.py draws
from the release GDS is byte-identical to runs/img/r16_layout.png, which
stands for it.

7 Reproduction
==============

Every stage's output of the release run was compared with run r16's
(whose stages up to the detailed route were run r14's, made with flow
commit 11bbc77, which for those stages has the content of 3932d5d):

- The databases of 1_synth to 3_4_detail_place and of the tree stage's
  first three steps (4_1_cts_tree, _leaves, _balanced) are
  byte-identical.
- The tree stage's repair step ends differently. Its log differs in one
  line before its last figure: `optimize_mirroring` mirrored 22,427
  instances against 22,426. The placement it wrote is the same instance
  for instance (name, master, location and orientation of all 67,572
  instances of 4_1_cts.odb compared), but the stage's last figure, on
  the global route that it updates incrementally, reads +1.8 ps against
  -83.2 ps, and the database's bytes differ. Every later database
  differs in its bytes too.
- From the fresh global route on, the figures are the same: the global
  route's slack reports and its list of the 200 worst endpoints are
  identical, the detailed route's log is identical line for line (times,
  memory and paths aside), and so are the ECO's decisions. The DEF of
  the detailed route, of the ECO and of the final database and the final
  netlist are byte-identical to run r16's, the OpenRCX extractions differ
  only in their ``*DATE`` line, and the GDS only in the dates of its 154
  library and structure headers (flow/scripts/gds_compare.py read its
  13,502,881 records).

So `make` rebuilt run r16's layout from the committed files, on this
machine and with the thread counts that the flow pins, and every sign-off
figure is the same. The tree stage's last figure is not repeatable: it
comes from an incremental global route whose result changed between two
runs on the same placement, and the margin table reads it as the tree's
left slack, so the tree row, covered in run r16 (lost 27.2 ps), is not
covered here (lost 112.2 ps against 35).

After the run, the tree stage's repair step (cts_repair.tcl, 8 threads)
ran twice more from the release run's 4_1_cts_balanced.odb, side by side
in a scratch folder with the release clone's scripts. Both logs match the
release run's line for line up to the end of legalization and mirroring:
the same displacement (3,002.7 um in all, 10.3 um at most) and the same
HPWL before and after mirroring (561,706.2 and 555,454.8 um), though
optimize_mirroring counted 22,428 instances in both, against 22,427 and
22,426. After the incremental global route that ends the step, their last
figures read -10.7 and -10.6 ps of setup at SS and -32.1 ps of hold at FF,
against the release run's +1.8 and -5.1 ps. So the placement that the
step leaves repeats, and the figure taken on the incremental global route
after it does not: from the same database and the same scripts it read
-83.2, +1.8, -10.7 and -10.6 ps. The figure is only a report; the global
route stage routes the design afresh, and its figures repeated exactly.

8 DRC Windows (Review Finding RV-04)
====================================

Sign-off's drc check judges a draw of 65 of the die's 325 windows. Since
the release GDS equals run r16's but for its header dates (section 7),
the draws made on run r16's GDS judge the release layout: sign-off's own
draw and seeds 2 to 19 (runs/r16_port_hold.rst, section 7), then seeds 20
to 25 during and after this run (`signoff run signoff/txdsp.toml --only
drc --seed N -j 4 --out build/signoff/drc_seedN`, seeds 23 to 25 on 3
cores, 25 to 27 minutes each). Every draw passed with 0 judged markers.

=========  ==================  =============  ==============
Seed       Stock markers,      New windows    Windows so far
           not judged
=========  ==================  =============  ==============
to 19      --                  --             253
20         39,219              1              254
21         37,121              3              257
22         35,433              1              258
23         37,776              1              259
24         37,296              0              259
25         37,080              0              259
=========  ==================  =============  ==============

259 of the 325 windows have been judged and 66 have not (`make
drc-windows`): 14 of the 17 windows that lie wholly over an SRAM, 36 of
the 94 that an SRAM covers in part, and 16 of the 214 without one. The
draws favour windows without SRAMs, the last seeds added one window or
none, and RV-04 stays open. The release run's own draw, sign-off's, read
38,003 stock markers in 19 rules, 0 judged.

9 Release Bars
==============

`signoff run signoff/txdsp.toml --release` was not run: three own checks
fail and stand in signoff/pending, and the release bars admit no open
item. The block is released as 1.0 with those three misses listed in
the README, and is not signed off as its specification asks.

10 What Stands
==============

- The release layout is run r16's, rebuilt from a clean clone: SIGNOFF
  PASS, hold kept for the top, scan, four-state, SLVT, utilization and
  layer checks passing.
- tx_clk skew 77.2 ps against 55 (five attempts), the slack correlation
  (23 of 200; trial es split it by cause) and the margin table (placement
  66.7 against 55, trial pm; the tree row now 112.2 against 35 on a
  figure that did not repeat) fail.
- Next: take the tree stage's last figure from a fresh global route
  rather than from the incremental one, whose result does not repeat;
  read the estimate's resistance and topology on the correlation's
  misses.
