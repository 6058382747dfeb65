=====================================================
r21 Release Run (Release 1.1) from a Clean Clone
=====================================================

1 Run
=====

The release run is `make signoff FLOW_THREADS=8` on a clean clone of
commit e935b1c (the frozen RTL of commit 955f45b, the flow of run r20,
and the testbench of commit d91a1b5), with build/ an empty folder under
/var/cache, TAPS = 6, 8 flow threads and 12 for the detailed route and
the ECO rounds. It started at 01:10 UTC, wrote the GDS at 02:59 and
ended at 03:24. Beside its tree stage ran three sign-off DRC draws and
`signoff run --release` in run r20's clone, and beside its detailed
route the stand-in of section 7 on run r20's GDS.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             1.5 min
2_1 to 2_5          0.5 min       floorplan, scan, taps, grid, DAC register rows
3_1_global_place    1.8 min
3_2 to 3_4          0.9 min       scan stitching, repair, legalization
3_5_tree_offsets    5.4 min       trial tree, offsets, placement repair with them
4_1_cts             36.3 min      tree, balance, two repair rounds on fresh
                                  global routes, shift-mode hold
5_1_global_route    8.4 min
5_1_repair          2.1 min
5_2_route           22.0 min
5_3_eco             28.8 min      first round
5_4_eco             2.7 min       func and shift
6_final, 6_gds      0.3 min
sign-off, own       about 25 min  every check, then the own checks, views,
checks, views                     lists and picture
==================  ============  ==================================================

`make signoff` exits with status 2, because two of the own checks fail
(section 4); every step after them still ran.

2 Rebuild
=========

Every stage database of run r21 equals run r20's byte for byte, from
4_1_cts.odb to 6_final.odb, and so do the stage reports and the final
clock report; the GDS differs in its header date alone. Of sign-off's
103 figures in report.json, every one but the RTL simulation's time (2.2
s, run r20b 1.6 s) equals run r20b's. The figures of run r20's record
(runs/r20_tree_offsets.rst, sections 3, 4, 6 and 7) are therefore this
run's, and are repeated below only where the release needs them.

3 Sign-off
==========

`signoff run signoff/txdsp.toml`, as `make signoff` calls it in the
clean clone: **SIGNOFF PASS**, 28 checks passed, and lock, frozen,
antenna, rebuilt, levels and faults not applicable
(runs/r21_signoff.txt). The gate-level simulation that failed run r20's
first pass passed, 24 of 24 items, with the testbench of commit d91a1b5.
This is the first `make signoff` from a clean clone of the final commits
that gives SIGNOFF PASS by itself.

After the run, `signoff run signoff/txdsp.toml --release --out
build/signoff/release` ran in the project's working tree at the release
commit, with build/ linked to run r21's build, so that the lock check
had the locked limits to compare: **SIGNOFF PASS** under the release
bars, 29 checks passed (the lock check among them, 2 of 2 items), and
frozen, antenna, rebuilt, levels and faults not applicable
(runs/r21_release_signoff.txt). Its figures equal the clean clone's. The
release bars judge sign-off's own checks; the project's own checks of
section 4 are not among them, and two of those fail, so txdsp is not
signed off.

=================================  ======================================
Figure                             r21 (e935b1c)
=================================  ======================================
setup, func, SS / TT / FF          +11.6 / +223.4 / +292.6 ps
hold, func, SS / TT / FF           +26.8 / +19.0 / +8.2 ps
setup, shift, SS / TT / FF         +489.0 / +633.7 / +712.3 ps
hold, shift, SS / TT / FF          +26.8 / +19.0 / +8.2 ps
clock-pin slew at TT               44.1 ps (at most 60)
slew at SS                         0.293 ns worst, none over 0.32 ns
tx_clk skew (sign-off)             124.1 ps; port skew 31.4 ps
cells                              58,819 synthesized, 64,173 placed
utilization                        50.59%
wire                               678,394 um
power                              72.6 mW (SRAMs 44.4 mW)
IR drop                            1.47% (10.3 mV)
DRC                                0 judged markers (38,171 stock markers,
                                   not judged); LVS passes
die                                248.94 x 126.63 um (31,523 um2),
                                   core 244.62 x 122.31 um
=================================  ======================================

4 Own Checks
============

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.59% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database
layer capacitance           pass     within 5.9% on M2 to M7 (M3 +5.9%), 10,420 nets over 20 um
slack correlation           fail     35 of 200 endpoints beyond 27 ps (30 above, 5 below), largest
                                     -42.4 ps, mean +4.1 ps
margin table                pass     placement 53.8 / 55; tree -13.0 / 35; global route
                                     15.0 / 25; ECO -1.3 / 0; hold at FF for the top:
                                     func +8.2, shift +8.2 (6 ps)
clock budget                fail     tx_clk 132.0 ps against 55 ps; link_clk 44.7 ps; leaves within 40 um
==========================  =======  ==============================================================

5 Clocks and Hold Buffers
=========================

Mean insertion delay as sign-off reports it: tx_clk 433.0, 312.4 and 244.8 ps at SS, TT and FF,
and link_clk 190.2, 136.6 and 107.4 ps. tx_clk's registers spread over
132.0 ps (offsets store 99.6 ps, capture branch 77.0 ps, free tree 49.0
ps) and link_clk's over 44.7 ps in the project's clock report on the
sign-off extraction. Hold buffers after the second ECO round
(5_4_eco_hold_classes.txt): 4,768, of which 2,856 at SRAM inputs, 594 on
scan hops, 427 at ports, 438 on functional paths and 453 on paths of
mixed classes.

6 Why the Offsets Store's Leaves Are Late
=========================================

The five late leaves of the offsets store (clknet_leaf_2, 3, 4, 5 and 27
of u_ffe.u_offsets.store_clk) hang from one net above them,
clknet_2_1_0_u_ffe.u_offsets.store_clk. Its BUFx12 stands at (99.5,
53.7) um, east of capture SRAM 2 (x 65.8 to 82.5 um, y 40.5 to 124.5
um); five of its six loads lie in the channel west of that SRAM (x 56 to
62 um), and one at (84.9, 77.0) um. The SRAM blocks M1 to M4, and the
clock may use M5 to M7, so the net either crosses the SRAM on M6, the
only horizontal layer over it that the clock may take, or goes round it.
The tree stage routes the whole design afresh in each of its sessions.
The arrivals below were read in scratch sessions on run r20's databases
(the same bytes as run r21's), each on its own global route, with the
flow's clock report (each leaf by its latest register, late at SS):

=====================================  ===============================  ===============  ========  ============
Database                               route of the net                 five leaves, ps  leaf 26   store spread
=====================================  ===============================  ===============  ========  ============
after the leaf balance                 crosses SRAM 2 on M6 at y 47     447.0 to 456.7   442.0     31.8 ps
                                       and 55 um
after the branch balance               round the SRAM's north end:      552.6 to 567.3   487.5     93.1 ps
                                       M7 up, M6 across at y 126 um,
                                       M5 down
global route stage, after its repair   the same detour                  563.1 to 578.1   496.0     96.2 ps
=====================================  ===============================  ===============  ========  ============

The routed net is 210.2 um long (M5 94.1, M6 52.2, M7 62.9 um), against
64.8 to 96.2 um for the three other nets of its level. So the leaf
balance read these leaves on a route that crossed the SRAM, and from the
branch balance on, every fresh route took the detour, which no later
step reads leaf by leaf: the branch balance moves whole branches, and
the leaf balance, which ran before it, delays early leaves only. Run r15
had shown the same detour on one leaf of this channel (README, "Known
weaknesses").

Without the detour, tx_clk would still spread from the capture branch's
earliest register (417.8 ps) to the free tree's latest (490.4 ps), 72.6
ps, so this cause alone does not meet the 55 ps budget. The next step
is to route the clock nets ahead of the signal nets and keep their
routes from the leaf balance to the detailed route, and to run the leaf
balance again on the route that goes to the detailed router; it was not
tried in this session.

7 DRC Windows
=============

Sign-off's own draw judged 65 of the die's 325 windows of run r21's GDS
with 0 judged markers (38,171 stock markers, not judged), and so did the
release run's, the same draw. After the run, `signoff run
signoff/txdsp.toml --only drc --seed N -j 3` ran on the release GDS in
two streams for seeds 2 to 13, 13 to 15 minutes each beside the next
run's flow: each draw passed, with 0 judged markers and 36,314 to 40,624
stock markers in 17 to 20 rules. `make drc-windows` on the thirteen
draws: 242 of the 325 windows judged and 83 by none, the last three
seeds adding 4 windows each. Seeds 11 to 13 on run r20's GDS, whose
windows fall the same for the same seed, had read the same figures
before this run. A draw under the release bars judged the same 65
windows as the plain one, so sign-off's draws still cannot judge every
window, as RV-04 asks, and the 'tool:' row drc-windows stays.

The stand-in `make drc-unjudged` now carries the SRAMs as sign-off's
windows do. Sign-off's window files hold each fakeram macro as its LEF
pins on M4 (40/0), 2,956 signal pins and 3,142 rail strips over its 780
window files of runs r20 and r21, and no obstruction; its report leaves
out the M4 markers that those pins raise by themselves (M4.W.5 on unwired
pins narrower than 44 nm, and M4.S.2 to M4.S.4 from pins to the ends of
the SRAMs' M4 rails). The stand-in draws the same pins from the LEF files
of the flow's klayout.lyt, runs the deck once on the pins alone, and
counts the markers that match those apart (the macro column of its
table); any other marker is judged as before. Its bad-input test (`make
drc-unjudged-bad-input`) now also puts an M4 wire 20 nm beside an SRAM
pin in a window that no draw judged and sees the check fail there on
M4.S.2, which the stand-in without the pins passed:

::

    PASS  good  accepted: drc_unjudged: PASS, 2 windows, 0 judged markers, 1035 stock markers in 7 rules, 153 markers of the black boxes' own pins
    PASS  narrow_wire  rejected: drc_unjudged: window 0 0: judged M2.W.1 1
    PASS  sram_pin_spacing  rejected: drc_unjudged: window 20 11: judged M4.S.2 2
    PASS  missing_gds  rejected: drc_unjudged: FAIL, cannot run: build/signoff/drc_unjudged_bad/no_such.gds is missing
    4 passed, 0 failed

On run r20's GDS, the pin-edge windows that sign-off's draws had judged
gave the stand-in the same macro markers as sign-off left out, in 77 of
80 window files; in the other three, all of window (8, 4), sign-off also
left out two M4.S.4 markers at a pin corner with routed metal, which the
stand-in counts as stock.

On run r21's GDS the stand-in judged the 83 windows that no draw had
judged, in 15 minutes: 0 judged markers in 81, 32,765 stock markers, and
751 markers of the SRAMs' own pins in the 12 windows that hold SRAM pins.
The other two windows, (1, 2) and (6, 2), read 2 latch-up markers
(ACTIVE.LUP.1) each in a clip with no tap, the artefact of the 4 um halo
that run r20's record describes (section 9); with a 12 um halo (--halo
12) they read 0 judged markers each. Every window of the release GDS has thus been
judged once, by sign-off's draws or by the stand-in, with SRAM pins drawn
in both. Spacing to the SRAMs' obstructions (OBS on M1 to M4) is judged
by neither, since sign-off's windows do not carry them
(runs/r21_drc_unjudged.txt).

8 Views and Picture
===================

`make views` wrote the hand-off views from the final database and read
each back with the tool that consumes it: 15 of 15 read, and every port
met setup and hold in the Liberty models and at sign-off
(build/views/port_timing.txt). The placement picture is run r20's
(runs/img/r20_units.png), since the layout is the same.

9 What Stands
=============

- Sign-off passes on one `make signoff` from a clean clone of the
  release commit, with the outline goal, the layer capacitance, the
  margin table, utilization and SLVT, the four-state and scan shift
  checks passing on the same run.
- tx_clk's skew (132.0 ps against 55 ps) and the slack correlation (35
  of 200) miss, each after three or more attempts, and stay in
  signoff/pending; the block is not signed off.
