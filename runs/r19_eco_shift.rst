====================================================================
r19 Clean-Clone Run: Global-Route Margin and Shift Hold in the ECO
====================================================================

1 Run
=====

Run r19 is `make signoff FLOW_THREADS=8` on a clean clone of commit
983d5d3 (the frozen RTL of commit 955f45b, the flow of run r18 with the
two changes of section 2), with build/ an empty folder under /var/cache,
TAPS = 6, 8 flow threads and 12 for the detailed route and the ECO
rounds. It ran every stage from the kit's run-time copy and ORFS
synthesis to the GDS, then `signoff run signoff/txdsp.toml`, the
project's own checks, the hand-off views, the technology lists and the
placement picture. It started at 14:20 UTC and ended at 16:40, on a host
faster than that of runs r17 and r18 (synthesis 1.5 against 4.1
minutes). A scratch test of the ECO scripts (section 2) and trial sc ran
beside it on 2 to 3 threads; trial cu and sign-off DRC draws (section 8)
followed it.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             1.5 min
2_1 to 2_5          0.5 min       floorplan, scan, taps, grid, DAC register rows
3_1_global_place    1.8 min
3_2 to 3_4          0.9 min       scan stitching, repair, legalization
4_1_cts             25.6 min      tree, balance, two repair rounds on fresh
                                  global routes, shift-mode hold
5_1_global_route    4.3 min       repair to the 25 ps margin
5_1_repair          2.2 min       no round needed; shift-mode hold, 2
                                  buffers
5_2_route           24.2 min
5_3_eco             33.3 min      first round; two route sessions, the first
                                  stopped by DRT-1231 on an entry_s4 SI pin
5_4_eco             17.6 min      func: nothing to repair; shift: 2 hold
                                  buffers, one route session
6_final, 6_gds      0.3 min
signoff, own        about 27 min  every check, then the own checks, views,
checks, views                     lists and picture
==================  ============  ==================================================

`make signoff` exits with status 2, because three of the own checks fail
(section 5); every step after them still ran.

2 The Changes
=============

Both answer misses of run r18 (runs/r18_tree_rounds.rst, section 8).

- **Global-route margin** (commit 39f959a). The global route's setup
  repair aims 25 ps past zero, where it aimed 15. The worst slack fell
  from the repaired global route to the ECO's extraction of the routed
  design by 12.6 ps in run r10, 25.0 ps in run r12 (whose layout run r13
  rebuilt), 13.5 ps in runs r14, r16 and r17 (one layout) and 18.6 ps in
  run r18; the margin covers the largest, and its reason stands in
  flow/settings/route.tcl and the txdsp Block Specification, section 8.5.
  The same commit moves the Liberty copies of the shift-mode sessions
  into flow/scripts/shift_liberty.tcl, unchanged, for the ECO to share.
- **Shift-mode hold in the ECO** (commit 983d5d3). The second ECO round,
  after its func repair, times its result in shift mode on the
  extraction that the func repair read (or on a new one where the func
  repair routed) and repairs hold where it is short of the ECO's 8 ps
  (flow/scripts/eco_shift.tcl); the new cells are routed in the ECO's
  own route sessions. The ECO sessions share the extraction's loading
  before the SDC, the locking and legalization and the removal of the
  changed nets' wires (flow/scripts/eco_edit.tcl).

Before the run reached the ECO, both ECO scripts ran in a scratch folder
on run r19's 5_1_repair.odb with a SPEF of its global-route estimate, 3
threads each: eco_shift.tcl with the hold margin raised to 20 ps, so
that it had to repair (3,803 hold buffers, 7,457 nets unrouted, the
database for the route written), and eco.tcl as round 1 (24 cells new or
resized, 47 nets unrouted, the database written). Neither was routed.

3 Stage Figures
===============

Worst setup slack at SS in ps, from the stage reports:

===================================  ==========  ==========
Figure                               r19         r18
===================================  ==========  ==========
placement, after legalization        +52.5       +52.5
tree, first figure                   -14.2       -14.2
tree, own global route, before       -112.9      -112.9
repair
tree, after round 1 (fresh)          -21.9       -21.9
tree, after round 2 (fresh)          -0.7        -0.7
global route, before repair          -2.0        -2.0
global route, after repair           +26.5       +22.3
ECO round 1, extracted               +3.7        +3.7
ECO round 2, extracted               +3.5        +3.5
sign-off                             +4.9        +4.9
===================================  ==========  ==========

Up to the global route the stages repeat run r18's figures and cell
counts (3,259, 464 and 709 hold buffers in the tree stage). The global
route's repair, now to 25 ps, buffered 39 nets for slew (77 buffers),
resized 4 cells on 12 setup endpoints (one larger, three to a faster
Vt) and added 114 hold buffers, and left +26.5 ps. Routed and extracted,
the design read +3.7 ps: the global route lost 22.8 ps against its 25 ps
margin. The routed wire length, 675,201 um, is run r18's to the
micrometre.

The second ECO round found nothing to repair in func mode (0 limit
violations, setup +3.5 ps, hold +7.8 ps at FF). In shift mode its
extraction read hold +16.0 ps at SS and +4.1 ps at FF, and the repair
added 2 hold buffers and brought FF to +8.1 ps (5_4_eco_shift_hold.txt):

::

    extracted shift ss hold WNS 16.0 ps
    extracted shift ff hold WNS 4.1 ps
    repaired shift ss hold WNS 24.5 ps
    repaired shift ff hold WNS 8.1 ps
    repair 2 cells new or resized

4 Sign-off
==========

`signoff run signoff/txdsp.toml`, as `make signoff` calls it, on run r19's
final database and GDS: **SIGNOFF PASS**, 28 checks passed, and lock,
frozen, antenna, rebuilt, levels and faults not applicable
(runs/r19_signoff.txt). The lock check had no locked limits to compare
in the clean clone, as in run r17. The record check passed against
runs/signoff.csv (20 of 20).

=================================  ==========================  ==========================
Figure                             r19 (983d5d3)               r18 (2786afd)
=================================  ==========================  ==========================
setup, func, SS / TT / FF          +4.9 / +225.4 / +309.8 ps   +4.9 / +225.4 / +310.3 ps
hold, func, SS / TT / FF           +24.4 / +17.5 / +7.4 ps     +24.5 / +17.5 / +7.8 ps
setup, shift, SS / TT / FF         +507.9 / +642.7 / +716.8    +507.9 / +642.7 / +716.8
hold, shift, SS / TT / FF          +24.4 / +17.5 / +7.4 ps     +14.3 / +9.9 / +3.7 ps
clock-pin slew at TT               46.1 ps, none of 8,760      46.1 ps
                                   pins over 60 ps
slew at SS                         0.295 ns worst, none over   0.295 ns worst, none over
tx_clk skew (sign-off)             67.5 ps; port skew 23.6 ps  67.8 ps; port skew 23.4 ps
cells placed                       63,910                      63,908
utilization                        50.51%                      50.50%
wire                               675,201 um                  675,201 um
power                              72.6 mW (SRAMs 44.4 mW,     72.6 mW
                                   clock 4.4 mW)
IR drop                            1.47% (10.3 mV)             1.47%
DRC                                0 judged markers (38,134    0 judged markers
                                   stock markers, not judged)
LVS                                passes, 0 shorts, 0 of      passes
                                   64,761 nets open
die                                248.94 x 126.63 um          the same
                                   (31,523 um2)
=================================  ==========================  ==========================

The worst setup path at SS is run r18's: u_precoder.window[96] to
entry_s4[19] of FFE slice 6, position 5. The worst hold at FF is now the
same path in both modes, pcs_sym[9] to u_precoder.symbol[9] at +7.4 ps;
the scan-in port path that ended run r18's shift mode at +3.7 ps is no
longer the worst. Func hold at FF fell from +7.8 to +7.4 ps on that PCS
port path, which the two shift-mode buffers do not touch; the two runs'
sign-off extractions were not compared net by net.

5 Own Checks
============

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.51% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database
layer capacitance           pass     within 6.2% on M2 to M7 (M3 +6.2%), 10,316 nets over 20 um
slack correlation           fail     30 of 200 endpoints beyond 27 ps, largest +57.1 ps, mean +7.0 ps
margin table                fail     placement 66.7 / 55 NO; tree 1.3 / 35 yes; global route
                                     22.8 / 25 yes; ECO -1.4 / 0 yes; hold at FF for the top:
                                     func +7.4 yes, shift +7.4 yes (6 ps)
clock budget                fail     tx_clk 72.4 ps against 55 ps; link_clk 28.3 ps; leaves within 40 um
==========================  =======  ==============================================================

The margin table's rows for the tree, the global route and the ECO, and
both hold rows, are covered on one run for the first time; its one miss
is the placement row. Trials sc and tl (runs/trial_sc_sync_clock.rst,
runs/trial_tl_tree_latency.rst) worked on it from this run's databases:
35.7 ps of the 66.7 ps lost is the clock network's derate, and placement
repaired with the built tree's clock offsets covered the row in a
scratch run (53.8 ps lost against 55).

6 Clocks and Hold Buffers
=========================

The clock report on the sign-off extraction (6_final_clocks.txt), its
main branches:

::

    clock     branch                                sinks   min_ps  mean_ps   max_ps spread_ps
    tx_clk    all                                    8154    418.9    461.9    491.3      72.4
    tx_clk    ungated                                4294    447.3    461.8    485.3      38.0
    tx_clk    u_capture.u_gate.u_icg                  784    418.9    451.7    476.0      57.1
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    447.7    458.6    486.5      38.8
    tx_clk    u_history.u_gate_even.u_icg             672    436.0    449.5    467.1      31.1
    link_clk  all                                     606    181.9    198.3    210.1      28.3

Each SRAM against the mean of the flops that exchange data with it:
accumulator SRAMs -26.8 and -26.6 ps, capture SRAMs -2.0, +12.2 and
+17.3 ps, history SRAMs -12.4, -3.1 and -3.5 ps. The largest leaf spans
39.7 um (433 leaves).

Hold buffers by class after the second ECO round
(5_4_eco_hold_classes.txt, written by its shift-mode route):

====================  =========  =========
Class                 r19        r18
====================  =========  =========
sram                  2,802      2,802
scan                  566        565
port                  334        334
functional            362        362
port+functional       312        312
scan+functional       16         16
scan+port+functional  13         13
sram+scan             168        167
total                 4,573      4,571
====================  =========  =========

7 Views and Picture
===================

`make views` wrote the hand-off views from run r19's final database and
read each back with the tool that consumes it: 15 of 15 read. In the
port table (build/views/port_timing.txt) the scan-input row, scan_in[1],
reads +31.5 ps of hold at FF in shift mode against its budget. `make
picture` drew the placement by unit (runs/img/r19_units.png), which the
README shows.

8 DRC Windows
=============

Sign-off's own draw judged 65 of the die's 325 windows of run r19's GDS,
with 0 judged markers. Draws on the GDS of runs r16 and r17 do not carry
over, since run r19's layout differs from theirs from the tree on. After
the run, `signoff run signoff/txdsp.toml --only drc --seed N -j 3` ran on
run r19's GDS in three streams for seeds 2 to 17 and 22 to 28, 11 to 13
minutes each; the streams were then stopped, and seeds 18 and 29, cut off
in their run, gave no result. Each of the 23 draws passed with 0 judged
markers (36,154 to 40,403 stock markers in 17 to 20 rules, not judged).
`make drc-windows` on sign-off's draw and these 23: 259 of the 325
windows judged, 66 by none, 38 of them along the west edge and among
the capture SRAMs (x below 50 um). RV-04 stays open on run r19's GDS as
on run r17's.

9 What Stands
=============

- The global-route row of the margin table is covered (22.8 ps lost
  against 25), with the margin set from the shifts of runs r10 to r18.
- Shift-mode hold is repaired on the routed design's extraction, and
  both modes keep more than 6 ps at FF for the top (+7.4 ps each).
- The placement row (66.7 ps against 55), the tx_clk skew (72.4 ps
  against 55) and the slack correlation (30 of 200) stay open, each in
  signoff/pending with its attempts; trial cu (runs/trial_cu_cugr.rst)
  is the third attempt on the correlation.
- The figures of this run stand in the README's targets table.
