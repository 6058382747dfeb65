=========================================
r13 Release Run from a Clean Checkout
=========================================

1 Run
=====

The release run is `make signoff` on a clean clone of commit 85e67e2 (the
frozen RTL of commit 955f45b, the flow as it stood after run r12), with
build/ a link to an empty folder under /var/cache, TAPS = 6, 8 flow
threads and 12 for the detailed route and the ECO rounds. It started at
03:30 UTC and ran every stage from the kit's run-time copy and ORFS
synthesis to the GDS, then `signoff run signoff/txdsp.toml`, the
project's own checks, the hand-off views, the technology lists and the
placement picture. Trials pb and pb2 (section 8), a local CI run and
DRC draws (section 9) ran beside it on 3 or 4 threads, so its stage times
are longer than run r12's:

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             4.0 min
2_1 to 2_5          1.2 min       floorplan, scan, taps, grid, DAC register rows
3_1_global_place    6.7 min
3_2 to 3_4          2.5 min       scan stitching, repair, legalization
4_1_cts             15.1 min      tree, balance, repair, shift-mode hold
5_1_global_route    32.6 min      8.4 min in run r12; trials pb and pb2 beside it
5_1_repair          9.2 min
5_2_route           80.4 min      57 min in run r12; DRC draws and CI beside it
5_3_eco             82.4 min      71 min in run r12; two route sessions, the
                                  first stopped by DRT-1231 on the same two pins
                                  as in r12
5_4_eco             2.8 min       nothing to repair, no route
6_final, 6_gds      0.5 min
signoff run         26 min        every check, all cores
own checks          4.5 min
views and lists     20 min        views, read-back, port table, technology lists,
                                  placement picture
==================  ============  ==================================================

The run ended at 08:16 UTC, 4 hours 46 minutes after it started. `make
signoff` exits with status 2 there, because three of the own checks fail
(section 3); every step after them still ran.

2 Sign-off
==========

`signoff run signoff/txdsp.toml`, as `make signoff` calls it, ran every
check on the release run's final database and GDS. Verdict: **SIGNOFF
PASS**, with 28 checks passed and lock, frozen, antenna, rebuilt, levels
and faults not applicable (the lines of the run's output are in
runs/r13_signoff.txt). The lock check had no locked limits to compare in
the release clone, so it stood not applicable there; `signoff lock` in
the project's working tree, whose locked limits file is that of commit
85e67e2, passed. The record check compared the figures with
runs/signoff.csv, which run r12 wrote, and passed (20 of 20 items).

Of the run's 103 figures in report.json, all but the RTL simulation's
time equal run r12's, because the release run rebuilt the same layout
(section 6):

================================  ==================================================
Figure                            r13 (release, flow 85e67e2)
================================  ==================================================
setup, func (SS / TT / FF)        +3.1 / +220.6 / +283.1 ps
hold, func (SS / TT / FF)         +26.4 / +19.6 / +9.7 ps
setup, shift, SS                  +518.6 ps
clock-pin slew at TT              54.9 ps, none of 8,760 pins over 60 ps
slew at SS                        0.288 ns, none over 0.32 ns
tx_clk skew (sign-off's figure)   111.1 ps
port skew                         24.2 ps
routed utilization                50.7%
power on the workload             72.8 mW (44.4 mW SRAMs)
IR drop                           1.47% (10.3 mV)
DRC, LVS                          0 judged markers on 65 of 325 windows, LVS passes
coverage                          99.3% of lines, 97.7% of branches
mutants                           29 of 30 caught, 20 of 20 in control
================================  ==================================================

3 Own Checks
============

`make signoff` then ran the project's own checks on the same run:

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.66% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database, reordered after the tree
layer capacitance           pass     within 6.9% on M2 to M7 (M3 +6.9%), 10,528 nets over 20 um
slack correlation           fail     83 of 200 endpoints beyond 27 ps, largest +51.5 ps, mean +19.6 ps
margin table                fail     placement 57.3 / 55, tree 174.2 / 35, global route 25.0 / 15 ps
clock budget                fail     tx_clk 120.2 ps against 55 ps; link_clk 32.8 ps; leaves within 40 um
==========================  =======  ==============================================================

The three failing checks stand in signoff/pending with the release run's
figures and the causes of section 7.

4 Clocks and Hold Buffers
=========================

The clock report on the sign-off extraction (6_final_clocks.txt) is run
r12's:

::

    tx_clk    all                                    8154    429.0    465.4    549.2     120.2
    tx_clk    ungated                                4294    429.0    457.6    482.5      53.5
    tx_clk    u_capture.u_gate.u_icg                  784    440.3    497.3    546.3     105.9
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    459.2    479.7    549.2      90.0
    tx_clk    u_history.u_gate_even.u_icg             672    438.7    454.7    472.3      33.7
    link_clk  all                                     606    194.3    208.1    227.1      32.8

Hold buffers by class after the second ECO round (5_4_eco_hold_classes.txt):

::

    class                endpoints   buffers   chained
    sram                       572      2474       510
    scan                       530       561       101
    port                       422       482       270
    functional                 693       865       376
    port+functional              -       743         -
    scan+functional              -        20         -
    scan+port+functional         -        19         -
    sram+scan                    -       139         -
    total                     2217      5303      1257

5 Views
=======

`make views` wrote the hand-off views from the release run's final
database and read each back with the tool that consumes it: 15 of 15
read (GDS, LEF, both netlists, six Liberty models, three SPEF files, two
SDC files). In the port table, every port met setup and hold in both
modes at every corner, in the models and at sign-off; the models read
the worst input ports 31 to 69 ps better than sign-off, since they carry
no OCV derate, and scan_out[7]'s setup 1.9 to 7.0 ps worse.
`make tech-lists` wrote the technology lists with their generator named,
and `make picture` the placement picture (runs/img/r13_units.png); the
metal picture (runs/img/r13_layout.png) was drawn from the GDS by
flow/scripts/layout_picture.py.

6 Reproduction
==============

Every stage's output of the release run was compared with run r12's.
Run r12 ran the stages up to the detailed route with flow commit 9f8e860
and the ECO rounds and later stages with commit 2599d25; the scripts and
settings that each of those stages ran are those of commit 85e67e2. It
kept run r11's databases up to placement, whose inputs it had not
changed. All 21
stage databases, the three DEF files and the final netlist are
byte-identical to run r12's; the ECO's two extractions differ only in
their ``*DATE`` line, and the GDS only in the dates of its 154 library and
structure headers (flow/scripts/gds_compare.py read its 13,654,784
records). So `make` rebuilt the signed-off layout from the committed
files, on this machine and with the thread counts that the flow pins, and
every figure of run r12 is run r13's.

7 Causes Read on Run r12 After Its Sign-off
===========================================

Two of the three failing own checks were traced further on run r12's
databases, before the release run ended. Both readings used r12's final
database with sign-off's SS extraction and r12's global-route repair
database with its own estimate, at SS in func mode.

7.1 The late registers of tx_clk
--------------------------------

On the sign-off extraction, tx_clk's register arrivals split into two
groups: 7,728 registers between 429.0 and 490.2 ps, and 426 registers on
18 leaves between 528.8 and 549.2 ps (13 capture-branch leaves and 5 of
the offsets store). Without those 18 leaves the spread would be 61.2 ps.
Each of them hangs from a net above the leaves whose routed wire is far
longer than its pins' half-perimeter (lengths from the final DEF):

============================================  =========  =========  =======================================
Net                                           HPWL um    Routed um  Where the time goes (SS)
============================================  =========  =========  =======================================
clknet_1_0_0_u_capture.pipeline_clk           51.3       220.0      56 ps of wire from (85.8, 57.4) um to
                                                                    the next buffer at (65.3, 39.0) um;
                                                                    149 um of it on M7
clknet_2_0_0_u_capture.pipeline_clk           79.1       124.2      60 ps in its BUFx12 (13 loads), then
                                                                    20 to 33 ps of wire to the leaves
clknet_2_1_0_u_capture.pipeline_clk           154.8      200.8      36 ps of wire to its far leaf
clknet_2_1_0_u_ffe.u_offsets.store_clk        78.2       195.6      64 ps of wire to the leaf at
                                                                    (56.4, 55.4) um
============================================  =========  =========  =======================================

The global route of clknet_1_0_0_u_capture.pipeline_clk (guides of 316
um) shows why: from the buffer below capture SRAM 2 it goes south to y =
18 um, east to x = 77 um, up M7 to the top of the die at y = 126 um,
east along M6 there, and back down M5 and M7, past its other load, to
its driver at (85.8, 57.4) um. The driver sits in the 16 um band east of capture SRAM 2, where
that SRAM's pins are (the SRAMs are mirrored, so their pins face east),
and the band's horizontal tracks carry the pin nets of SRAM 2, while M6
over the SRAM carries those of the SRAMs further west. In the tree that
the tree stage builds on r12's placement (as trial pb's log lists it
before its own change), eight clock buffers above the leaves and the
offsets store's clock gate lie in that band, and three link_clk buffers
in the bands of the history SRAMs.

A first attempt to route those nets again alone, by an incremental global
route on r12's repair database in which their drivers were disconnected
and connected again (trial cr, scratch), changed no guide: the router,
loaded from the database, did not take the nets as changed. It settled
nothing and is not counted as an attempt.

7.2 Global-route slack against extracted slack
----------------------------------------------

The 200 endpoints of the slack correlation were timed again, each with
its worst path's launch clock, data path and capture clock, on the global
route's estimate and on the extraction (the data path here is the
arrival at the endpoint less the launch clock):

========================================  ==================  ==================
Mean, global route less extraction        all 200 endpoints   the 83 beyond 27 ps
========================================  ==================  ==================
launch clock arrival                      +43.6 ps            +43.7 ps
capture clock arrival                     +32.0 ps            +30.0 ps
data path                                 +3.1 ps             +16.1 ps
slack (extraction less global route)      +19.6 ps            +29.8 ps
========================================  ==================  ==================

On all 200 the global route reads the clock late and the data paths
agree, as in run r11; the launch clock reads 11.6 ps later than the
capture clock, which is most of the mean. Of the 83 endpoints beyond the
limit, 71 are offsets-store registers (offsets[...]/D), whose worst paths
start at the transmit reset synchronizer's last stage
(u_tx_reset.u_sync.stage[2]) and fan out to the store's 768 registers;
there the data path also reads about 20 ps slower on the global route.
The clock part follows from 7.1: the global route's clock nets above the
leaves are long detours that the detailed route shortens. The check's
limit and endpoint set stay as they are; the estimate was not changed in
this run.

8 Trials pb and pb2: Clock Buffers Out of the SRAM Pin Bands
============================================================

Both trials ran the flow's own tree stage and global-route stage (flow
commit 85e67e2) on run r12's placement, on 4 threads beside the release
run, with the additions in runs/trials/pb_clock_pin_bands.tcl called
right after the leaf split (trial pb's own procedures moved into
flow/scripts/clock_balance.tcl at flow commit 11bbc77):

- Trial pb moves every clock buffer above the leaves, and every clock
  gate, that lies in the 16 um band beside an SRAM's pin edge to the
  nearest place outside the band: past the band's far side, or below or
  above the SRAM. It moved the twelve cells of 7.1 (3.2 to 15.9 um), and
  none was back in a band after legalization.
- Trial pb2 does the same, and then gives the loads of a clock net above
  the leaves that lie across an SRAM from their driver, within the SRAM's
  height, a copy of the driver at the same level in the channel below (or
  above) the SRAM, so that no such net crosses an SRAM. It made 15 copies,
  six of them at the mouth of the channel between capture SRAMs 1 and 2.

================================================  ==========  ==========  ==========
Figure (SS unless marked)                         r12         trial pb    trial pb2
================================================  ==========  ==========  ==========
tree: tx_clk spread (tree estimate)               64.1 ps     64.1 ps     106.2 ps
tree: setup after repair                          +37.8 ps    +35.5 ps    +35.5 ps
tree: hold buffers                                3,891       3,863       4,299
global route: setup before repair                 -136.4 ps   -67.7 ps    -123.7 ps
global route: setup after the stage's repair      +4.2 ps     +15.4 ps    +14.2 ps
global route: FF hold after the stage's repair    -21.6 ps    +14.7 ps    +14.0 ps
global route: tx_clk spread                       163.3 ps    91.0 ps     151.2 ps
global route: capture branch spread               159.4 ps    57.1 ps     81.9 ps
global route: offsets branch spread               84.2 ps     69.5 ps     39.2 ps
global route: free tree spread                    61.8 ps     91.0 ps     125.7 ps
global route: link_clk spread                     28.5 ps     33.4 ps     85.1 ps
================================================  ==========  ==========  ==========

Trial pb halved tx_clk's spread on the global route and gained 68.7 ps of
setup before the stage's repair, 11.2 ps after it. Its late registers are
now four leaves of the free tree in the channel between capture SRAMs 1
and 2 (clknet_leaf_8 to _11_tx_clk_regs, 547 to 553 ps against a mean of
496.0 ps), driven from (99.5, 84.8) um across SRAM 2, and the offsets
store's five leaves in that channel (535 to 551 ps). Trial pb2's copies
fed those channels from below, but the paths under the SRAM and up the
channel were longer still: the same four leaves read 582 to 588 ps, the
spread grew already on the tree's estimate, where the branch balance does
not reach inside a branch, and link_clk spread 85.1 ps. pb2 is rejected.
Trial pb is judged at the global route only; it has not been routed in
detail or signed off, and it is not in the flow of the release. It is the
next run's first change (section 10).

9 DRC Windows (Review Finding RV-04)
====================================

Sign-off's drc check on this kit runs the deck on a draw of the die's
windows (25 x 13 windows of 9.96 x 9.74 um) and judges 65 of them. Each
further draw is `signoff run signoff/txdsp.toml --only drc --seed N --out
build/signoff/drc_seedN`. flow/scripts/drc_windows.py (`make
drc-windows`) reads the window files that each draw leaves in its drc
folder and names the window of each, so that the windows that all draws
together judged can be counted; `make drc-windows-test` checks it on
drawn windows and broken inputs.

The sign-off draw ran in both runs on the same windows; seeds 2 to 11
ran on run r12's GDS, which the release run rebuilt with only the dates
in its headers changed (section 6), so they judge the release GDS as
well. Each draw passed, with 0 judged markers:

=============  =================  ============  ============  =============  ==========
Draw           Judged markers     Stock         Windows       Windows so     Time
                                  markers       not drawn     far
                                                before
=============  =================  ============  ============  =============  ==========
sign-off       0                  37,985        65            65             17 min
seed 2         0                  37,219        40            105            12 min
seed 3         0                  37,800        39            144            22 min
seed 4         0                  37,501        23            167            21 min
seed 5         0                  38,230        20            187            28 min
seed 6         0                  37,978        11            198            29 min
seed 7         0                  37,324        12            210            34 min
seed 8         0                  38,212        8             218            35 min
seed 9         0                  38,440        6             224            35 min
seed 10        0                  36,924        5             229            17 min
seed 11        0                  39,635        4             233            16 min
=============  =================  ============  ============  =============  ==========

Seeds 5 to 9 ran on 3 or 4 cores beside the release run, seeds 10 and
11 on 6 cores after it; the sign-off draw (the release run's own) and
seeds 2 to 4 had the whole machine.

The eleven draws judged 233 of the 325 windows, and 92 have not been
judged; `make drc-windows` lists them in
build/signoff/drc_windows_missing.txt. The draws are not uniform: eleven
uniform draws of 65 would leave about 28 windows undrawn, and these left
92. Windows without an SRAM are drawn most: of the 214 windows that no
SRAM covers, 185 have been judged, of the 94 that an SRAM covers in part
47, and of the 17 that lie wholly over an SRAM 1. The SRAMs have no
layout in this kit, so the last hold only the grid and the wires above
M4. Review finding RV-04 stays open
until every window has been judged.

10 State and Next
=================

The release run r13 rebuilt run r12's layout from a clean clone, and
`signoff run` passes on it (SIGNOFF PASS). The block is not signed off as
its specification asks: the tx_clk skew budget, the slack correlation and
the margin table fail on the same run, and stand in signoff/pending. All
three come from the clock nets above the leaves that the tree builder
drives from inside the SRAMs' pin bands, whose global routes detour round
the SRAM pin nets (section 7). `signoff run --release` was not run, since
its bars admit no open item.

Next, in this order:

1. Move the clock buffers above the leaves and the clock gates out of the
   SRAMs' pin bands in the tree stage (trial pb: tx_clk spread 91.0 ps on
   the global route against 163.3 ps, setup -67.7 ps before the stage's
   repair against -136.4 ps), and run it to sign-off.
2. Feed the leaves in the channels between the capture SRAMs without a
   horizontal crossing of an SRAM on M6; trial pb2's copies below the
   SRAMs made them later, so the next attempt balances those leaves as a
   branch of their own.
3. Correct the global route's estimate of the clock nets once their
   detours are gone, then set each stage's margin from the measured shift.
4. Draw DRC windows until every window has been judged (section 9): 92
   remain after eleven draws.
