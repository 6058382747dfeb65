==========================================
r12 Clock Routing, ECO Rounds and Sign-off
==========================================

1 Run
=====

RTL of commit 955f45b (the frozen RTL), TAPS = 6, 8 flow threads and 12
for detailed routing and the ECO rounds, from the repository's own tree
with build/ under /var/cache. Synthesis, floorplan and placement were not
run again: their inputs were unchanged, so the stages from 1_synth to
3_4_detail_place kept run r11's databases, and the run started at the
tree stage. The stages from the tree to the detailed route ran with the
flow of commit 9f8e860; the ECO rounds, the final stage and sign-off ran
with the flow of commit 2599d25, whose changes after 9f8e860 touch only the
ECO rounds (section 6), so the stages before them kept their databases.

2 Changes Since r11
===================

Each change is at a cause read from run r11's reports:

=================================  ==================================================  =======================================
r11 miss or finding                Cause read                                          Change
=================================  ==================================================  =======================================
clock-pin slew 140.3 ps at TT,     the leaf clknet_leaf_5_u_ffe.u_offsets.store_clk    a leaf whose registers lie on both
6 pins                             held registers at x 59.5 and 85.5 um, on both       sides of an SRAM is split at the SRAM
                                   sides of capture SRAM 2 (x 65.8 to 82.5 um), which
                                   blocks M1 to M4, and its net ran 213 um round it
offsets branch 130.1 ps of the     the net above that leaf ran from east of capture    clock nets above the leaves route on
160.4 ps tx_clk spread             SRAM 2 to the channel west of it; with M4 allowed   M5 to M7 in every global route, the
                                   the global route went round the SRAM's south end    incremental ones too
                                   in M4 and M5 steps down to y = 13 um
branch means 30 ps apart on the    the balance read placement estimates                the balance reads a global route of
sign-off extraction                                                                    the whole design
slew 0.328 ns at SS, 4 pins        the ECO's design repair made a net and routed it    a second ECO round on the extraction
                                   without extracting it again                         of the first round's routing
=================================  ==================================================  =======================================

The leaf split found 16 leaves that an SRAM parts, 11 of them at capture
SRAM 2, whose west channel holds offsets-store, free tx_clk, link_clk,
capture and history registers, and 9 leaves wider than the 40 um diameter.

Two trials decided the layer range and the second ECO round before the run:

- Trial grA (run r11's tree, global route only): clock nets above the
  leaves on M5 to M7 spread tx_clk over 99.7 ps against 166.8 ps with M4
  to M7; the offsets branch fell from 139.0 to 65.2 ps. A trial with M6
  and M7 had not finished its global route after 30 minutes and was
  stopped.
- Trial eco2 (run r11's routed ECO database, the new second round): its
  own extraction read 4 slew or capacitance violations, as many pins as
  sign-off had found over the slew limit; design repair
  resized or added 3 cells, 5 nets were routed again, and the router ended
  with no violation. The round took 49 minutes on 6 threads beside other
  runs, almost all of it the router's passes over the whole design.

A leaf-level balance (delay buffers ahead of early leaves, larger buffers
on late ones) was written and tried on the balanced tree, and stopped
twice with OpenROAD's EST-0104 ("inconsistent parasitics state") in its
first round, which changes the tree under an incremental global route. It
was taken out of the flow and is not in commit 9f8e860.

3 Tree Stage
============

Figures on placement estimates at SS unless marked. The branch balance read
a global route of the whole design and added 13 BUFx4 in two rounds toward
the free tree's mean of 494.8 ps on that route. Trial t1, which ran the
same tree-stage scripts on the same placement on 8 threads and printed the
same rounds and target, took 4 minutes for that route and left the branch
means between 484.3 and 511.2 ps on it, the odd history branch and the
first table copy 16 and 12 ps past the target after their second buffer.

================================  ==========  ==========
Figure                            r11         r12
================================  ==========  ==========
setup before repair               -4.8 ps     -4.8 ps
setup after repair                +36.4 ps    +37.8 ps
hold at FF after repair           +14.8 ps    +12.6 ps
tx_clk spread (tree estimate)     61.0 ps     64.1 ps
hold buffers of the tree          3,820       3,891
================================  ==========  ==========

4 Global Route
==============

The global route took 8 minutes 22 seconds (5 minutes 42 seconds in r11)
and ended with no overflow after extra iterations. Setup on its parasitics
read -136.4 ps before repair (r11: -190.4 ps), and +4.2 ps after the
stage's repair, +15.2 ps after the repair stage; FF hold ended at +14.9
ps after the repair stage's shift-mode session.

The clock report of the global-route stage after its repair
(5_1_global_route_clocks.txt; the repair stage's report gives the same
tx_clk spread):

::

    tx_clk    all                                    8154    462.6    502.3    625.9     163.3
    tx_clk    ungated                                4294    462.6    495.9    524.4      61.8
    tx_clk    u_capture.u_gate.u_icg                  784    466.5    546.2    625.9     159.4
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    492.1    509.5    576.2      84.2
    link_clk  all                                     606    217.9    231.8    246.3      28.5

The offsets branch fell from 139.0 to 84.2 ps, but the capture branch rose
from 59.2 to 159.4 ps, so tx_clk's spread stayed at 163.3 ps (r11: 166.8
ps). The capture branch's clock gate sits at the centroid of its 784
registers (120, 59 um), which lie partly in the south-west corner under the
capture SRAMs and partly in the east, and its nets above the leaves run up
to 235 um of half-perimeter. The same database timed on placement
estimates and on its own global route, net by net, reads:

::

    net                                         placement    grt    diff  pins    hpwl  guides  guide length
    clknet_1_0_0_u_capture.pipeline_clk             363.1  405.0   42.0     3    51.3      79     271.1
    clknet_2_0_0_u_capture.pipeline_clk             429.3  529.3  100.0    14    79.1     104     182.4
    clknet_2_3_0_u_capture.pipeline_clk             433.8  491.6   57.8     8   235.5     120     441.0
    clknet_leaf_27_u_capture.pipeline_clk           483.3  624.8  141.5    25    47.2      79      98.6
    clknet_2_1_0_u_ffe.u_offsets.store_clk          439.8  490.0   50.2     7    78.2      71     236.9

Arrivals are the mean at each net's sinks, so a net's difference includes
those of the nets above it. The branch balance's own global route had read
the capture branch's mean at 501.4 ps (trial t1); after the tree's repair
added its
hold and setup buffers, the global route of the same clock nets changed
and read 546.2 ps.

A trial global route of the clock nets alone on the tree stage's database
(trial cf, set_nets_to_route with the 570 clock nets, 514 routed; the
others carry escaped names that the command did not find) gave these nets
guide lengths of 62.7 um (clknet_1_0_0_u_capture.pipeline_clk), 178.4,
285.6, 94.6 and 137.4 um, against 271.1, 182.4, 441.0, 98.6 and 236.9 um in
the full route. A guide length adds the span of every guide box, via boxes
included, so it overstates the wire, but both routes are measured alike:
on three of the five nets signal congestion makes a large part of the
length, and the other two run nearly as long alone. The trial's second
step, routing the signal nets around the clock nets' routes by an
incremental global route, stopped with a segmentation fault in
GlobalRouter::addDirtyNet, probably because the router then holds only
the nets that it was told to route.

Hold buffers after the repair stage (5_1_repair_hold_classes.txt): 5,273,
of which 2,474 serve SRAM inputs, 548 scan hops, 482 ports, 860 functional
paths and 909 more than one class.

5 Detailed Route
================

Detailed routing took 57 minutes on 12 threads. The router's counts by
pass were 20,559, 2,429, 1,525, 23, 2, 2 and 0, and it laid 678,571 um of
wire and 768,792 vias (r11: 675,430 um and 759,742 vias).

The routed design, extracted by the ECO stage's own session
(5_2_route.spef) and timed with func at SS and FF, read setup -9.8 ps at SS
and hold +5.2 ps at FF. Timed on the same extraction with the TT Liberty
alone in a session of its own (trial slewchk, not a stage of the flow),
two register clock pins exceeded the 60 ps clock-pin slew limit at TT,
worst 66.8 ps at u_ffe.u_offsets.offsets[191]/CLK. At SS the register
clock pins over 60 ps were:

::

    slew ps  leaf net                                  driver     sinks  hpwl um
    78.2     clknet_leaf_26_u_ffe.u_offsets.store_clk  BUFx8           24     41.6
    70.0     clknet_leaf_162_tx_clk_regs               BUFx8           24     50.9
    65.0     sram_clkbuf_4_net (SRAM clock pin)        BUFx4            1      2.3

and the other seven SRAM clock pins at 63.8 to 64.8 ps. Both leaves stay
within the 40 um diameter from their buffer, which the split measures, but
their half-perimeters exceed it. Neither the ECO's design repair (which
leaves clock nets alone) nor the tree stage repaired a clock-pin slew, so
this miss would have reached sign-off; the ECO step that sizes those leaf
buffers is described in section 6.2.

6 ECO
=====

6.1 Attempts with the flows of commits 9f8e860 to f8c5a17
---------------------------------------------------------

The first ECO round's extraction read setup -9.8 ps at SS and hold +5.2 ps
at FF. Design repair found 12 slew violations and inserted 17 buffers,
setup repair resized 2 cells, and hold repair added 2 buffers, after which
its estimate read +0.3 ps and +9.3 ps. With the flow of commit 9f8e860 it
routed 38 nets again (21 cells new or resized). The router stopped 33
minutes in, in its third pass, with DRT-1231 (a pin without an access
point) on u_ffe.dac_level[37]/D and
u_ffe.g_slice[3].u_slice.g_position[1].entry_s4[23]/SI, pins of flops
that the ECO had not touched.

Commits f8a4163, c218237 and baba3ab then routed again the nets of every
cell within 3 um east or west, and one row north or south, of a new or
resized cell. Their next attempt routed 1,185 nets again (21 changed cells
and 541 beside them) and was lost: stopping the make process that ran it
also stopped the stage runner that read the router's output, and the
router session ended without writing its database. The third attempt,
with the same repair and the same 1,185 nets, stopped in the router's
third pass (4,863, then 375 markers) with DRT-1231 on the same two pins.
Routing the neighbours' nets again did not prevent it.

6.2 The detailed route in sessions of its own (commit 853a5a2)
--------------------------------------------------------------

'signoff help closing' gives the remedy for DRT-1231 in an ECO: destroy
the wires of the nets that the router names and route again. Commit
853a5a2 does this as a rule of the stage rather than as a one-off step. The repair
session writes 5_3_eco_unrouted.odb (the changed cells placed, their nets'
wires removed, the incremental global route's guides kept). A route
session (eco_route.tcl) reads it and runs the detailed route; when the
router stops with DRT-1231, the session reads the router's lines
(drt_pins.tcl), writes the pins' nets to 5_3_eco_reroute.txt and exits
with status 3, and eco_stage.sh starts a new session that removes those
nets' wires too, up to three sessions. The neighbour rule was removed.

The same commit's flow already held the leaf sizing of commit 0cafcfd
(clock_slew.tcl): each round sizes up, along BUFx8, BUFx12 and BUFx16f,
the buffer of a leaf whose register clock pins exceed 66 ps at SS
(eco_clock_slew, with its reason in flow/settings/eco.tcl). With this flow
the first round routed 42 nets again (23 cells new or resized: the same
repair as above and the leaf sizing, which took
clkbuf_leaf_162_tx_clk_regs to BUFx12 and clkbuf_leaf_26 of the offsets
store to BUFx16f). Its first route session stopped in the third
pass with DRT-1231 on the same two pins; the session named their nets
(_005673_ and u_ffe.level_s5[37]), and the second session, with those two
nets' wires removed too, routed to no violation. The router's counts were
the same in both sessions for the first two passes (456, then 97), and
the second session went on past the third (86, 3, 3, 0).

The second round's own extraction of that routing then found no setup or
hold miss but two slew violations: clkbuf_leaf_27 and clkbuf_leaf_28 of
the capture branch read 326.1 and 326.4 ps at SS on their inputs, both on
clknet_2_3_0_u_capture.pipeline_clk (235 um across), over the Liberty
limit of 320 ps. Design repair leaves clock nets alone, so the round
changed nothing, and still started a detailed route of the whole design;
it was stopped, and that first-round database is not the one signed off.

6.3 Clock nets over the slew limit (commit 2599d25)
---------------------------------------------------

Commit 2599d25 adds split_slow_clock_nets (flow/scripts/clock_slew.tcl):
a clock net whose input pins exceed 288 ps at SS (the 320 ps limit less
the ECO's 10% slew margin) gets a BUFx12 at the centroid of those pins,
which then drives them. On the first round's extraction above, it
buffered exactly those two pins; the next slowest pin of any clock net
read 222.4 ps. A round that changes no cell now refills and saves without
routing. The ECO rounds then ran again from the routed database:

================================  ==================================================
Step                              Figure
================================  ==================================================
round 1, extraction               setup -9.8 ps SS, hold +5.2 ps FF
round 1, design repair            12 slew violations, 17 buffers
round 1, clock-pin slew (sizing)  2 leaf buffers sized up
round 1, clock-net slew           1 BUFx12 (eco_clkbuf18008) for 2 pins
round 1, setup and hold repair    2 cells resized, 13 hold buffers
round 1, estimate after repair    setup +0.3 ps SS, hold +9.3 ps FF
round 1, routed again             35 cells new or resized, 64 nets
round 1, route session 1          DRT-1231 on the same two pins, third pass
round 1, route session 2          526, 97, 86, 7, 5, 5, 0 markers, 31 min
round 1, stage time               71 minutes on 12 threads
round 2, extraction               setup +2.3 ps SS, hold +9.7 ps FF, no limit broken
round 2                           nothing to repair, no route (3 minutes)
================================  ==================================================

7 Sign-off
==========

`make signoff` on the ECO's final database (6_final.odb of flow commit
2599d25) ran every check of `signoff run signoff/txdsp.toml`, then the
project's own checks and the hand-off views. Before it, a run of the
parasitics, slack, clocks and electrical checks alone (--only, its own
--out) had shown that the two r11 rows of signoff/pending, clock-pin slew
at TT and slew at SS, no longer failed, and they were removed.

Verdict: SIGNOFF PASS, 29 checks passed, and frozen, antenna, rebuilt,
levels and faults not applicable (the lines of the run's output are in
runs/r12_signoff.txt). A second whole run on the same layout with
--record (its own --out) gave SIGNOFF PASS again with the same figures,
and wrote them to runs/signoff.csv, which the record check compares with
later runs.

================================  ==============================  ==============================
Figure                            r11 (flow 3708ecb)              r12 (flow 2599d25)
================================  ==============================  ==============================
setup, func (SS / TT / FF)        +2.8 / +214.6 / +299.0 ps       +3.1 / +220.6 / +283.1 ps
hold, func (SS / TT / FF)         +29.8 / +19.2 / +8.5 ps         +26.4 / +19.6 / +9.7 ps
setup, shift, SS                  +481.5 ps                       +518.6 ps
clock-pin slew at TT              140.3 ps, 6 pins over 60 ps     54.9 ps, none over
slew at SS                        0.328 ns, 4 pins over 0.32 ns   0.288 ns, none over
tx_clk skew (sign-off's figure)   148.8 ps                        111.1 ps
port skew                         24.1 ps                         24.2 ps (at most 45.2 ps)
routed utilization                50.4%                           50.7%
wire                              675,080 um                      678,119 um (769,308 vias)
power on the workload             72.4 mW                         72.8 mW (44.4 mW SRAMs)
IR drop                           1.47%                           1.47% (10.3 mV)
DRC, LVS                          0 judged markers, LVS passes    0 judged markers on 65 of 325
                                                                  windows, LVS passes
================================  ==============================  ==============================

The project's own checks on the same run:

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.66% against 52%
scan shift                  pass     8 of 8 chains on the final database
layer capacitance           pass     within 6.9% on M2 to M7 (M3 +6.9%)
slack correlation           fail     83 of 200 endpoints beyond 27 ps, largest +51.5 ps, mean +19.6 ps
margin table                fail     placement 57.3 / 55, tree 174.2 / 35, global route 25.0 / 15 ps
                                     lost against margin; ECO and hold kept for the top covered
clock budget                fail     tx_clk 120.2 ps against 55 ps; link_clk 32.8 ps; leaves within
                                     40 um
==========================  =======  ==============================================================

The tx_clk spread on the sign-off extraction (6_final_clocks.txt) is
120.2 ps against 160.4 ps in run r11; by branch:

::

    tx_clk    all                                    8154    429.0    465.4    549.2     120.2
    tx_clk    ungated                                4294    429.0    457.6    482.5      53.5
    tx_clk    u_capture.u_gate.u_icg                  784    440.3    497.3    546.3     105.9
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    459.2    479.7    549.2      90.0
    tx_clk    u_history.u_gate_even.u_icg             672    438.7    454.7    472.3      33.7
    link_clk  all                                     606    194.3    208.1    227.1      32.8

The capture SRAMs are clocked 54.5, 35.1 and 12.9 ps before the mean of
their 172 registers, which the clock report lists and no limit bounds.
The slack correlation's largest differences are the offsets store's
registers (offsets[6xx] and [7xx]/D), about 40 ps better extracted than
on the global route, as in run r11; the data and clock parts of that
difference were not split for this run. The three failing own checks
stand in signoff/pending with these figures.

Sign-off's drc check judges 65 of the die's 325 windows of 10 um, drawn at
random. Three more draws on the same GDS (`signoff run --only drc --seed
N`, N = 2, 3, 4, each with its own --out) passed, each with 0 judged
markers on its 65 windows, in 12 to 22 minutes each. Which windows the
four draws share was not read from the tool's output, so it is not shown
that every window has been judged (review finding RV-04 stays open).

8 Trial gc: Clock Gate Copies
=============================

The capture branch's 784 registers lie along the whole south edge (x 0 to
220 um), in the south-west corner and north of the capture SRAMs, so one
clock gate at their centroid drives nets that span up to 235 um. Trial gc
(scratch, not a stage of the flow) copied each clock gate whose registers
spread over more than 100 um into one gate for each group of them, found
by splitting the group along its longer side at the least sum of squared
distances until each side is within 100 um or a side would hold fewer
than 24 registers. Each copy shares the gate's clock, enable and test
enable. The procedures are in runs/trials/gc_clock_gate_copies.tcl. The
trial ran the flow's own tree stage (with the copies made just before the
gates are placed) and global-route stage on run r12's placement, on 3
threads beside the ECO.

The capture gate became four (411, 154, 105 and 114 registers), the even
history gate two (380 and 292) and the odd history gate two (31 and 65).

================================================  ==========  ==========
Figure (SS unless marked)                         r12         trial gc
================================================  ==========  ==========
tree: setup before repair                         -4.8 ps     -20.5 ps
tree: setup after repair                          +37.8 ps    +35.2 ps
tree: hold at FF after repair                     +12.6 ps    +11.7 ps
tree: tx_clk spread (tree estimate)               64.1 ps     65.4 ps
tree: hold buffers                                3,891       4,237
global route: setup before repair                 -136.4 ps   -182.0 ps
global route: setup after the stage's repair      +4.2 ps     -56.6 ps
global route: tx_clk spread                       163.3 ps    130.2 ps
global route: capture registers, widest branch    159.4 ps    27.7 ps
global route: latest branch mean                  546.2 ps    577.5 ps
global route: offsets branch spread               84.2 ps     88.0 ps
================================================  ==========  ==========

Each capture copy's own registers spread 5.9 to 27.7 ps on the global
route, but the second copy's mean came 100 ps later than on the branch
balance's own global route (577.5 against 475.2 ps). Its gate was
legalized at (63.7, 92.9) um, in the channel west of capture SRAM 2 where
that SRAM's pins and their hold buffers are, and after the tree's repair
the guides of the gate's output net and of the net that feeds it were
twice as long as on the balance's route (96 against 45 um and 105 against
60 um). A second trial (gc2) moved each gate's target out of the SRAMs
and of a 16 um band west of each: the legalizer put the copy back on the
same site, so the trial was stopped before its global route. With setup
56.6 ps short after the global-route stage's repair, where r12 was met,
the copies did not go into the flow.

9 State and Next
================

Run r12 is the first layout of txdsp that `signoff run` passes (SIGNOFF
PASS), and it replaces run r11 as the latest signed-off layout. Three of
the project's own checks still fail on it and stand in signoff/pending:
the tx_clk skew budget (120.2 ps against 55 ps), the slack correlation
and the margin table. All three point to the clock nets above the
leaves: their global routes detour where signal wires crowd, so the
arrivals that the tree stage balances on its estimates move by up to 140
ps on the global route (section 4), and the extraction then reads them earlier again.
What r12 showed:

- The leaf split at SRAMs split every leaf that an SRAM parted (16
  leaves), among them r11's slew-miss leaf; with the ECO's leaf sizing,
  no register clock pin is over 60 ps at TT (54.9 ps).
- Holding the nets above the leaves to M5 to M7 cut the offsets branch on
  the global route from 139.0 to 84.2 ps, but the global route still ran
  those nets 2 to 5 times their half-perimeter where signal wires crowd,
  and the capture branch rose to 159.4 ps. Routed alone, the same clock
  nets took 23% to 98% of those lengths (section 4).
- The ECO's DRT-1231 stop came back on the same two untouched pins in
  every attempt, and routing those two nets again in a new session ended
  it both times. Why their access points are lost was not found.
- Copies of the capture gate for each group of its registers (trial gc)
  narrowed each group to under 28 ps on the global route but made one
  copy 100 ps late and left setup 56.6 ps short after the global-route
  repair, so they did not go into the flow.

Next, in this order:

1. The release run: `make signoff` from a clean checkout of the release
   commit with build/ empty, early in a session, and RV-04's DRC seeds on
   its GDS.
2. Route the clock nets first in every global route and keep their routes
   while the signal nets are routed, so that signal congestion cannot
   detour them, and balance the branches on those routes. OpenROAD's
   set_nets_to_route routes the clock nets alone (trial cf); the signal
   nets then need a route of their own around them, which its incremental
   route could not give (section 4).
3. Keep the clock gates, and the tree's buffers above the leaves, out of
   the SRAMs' pin channels, where the hold buffers of the SRAM inputs
   crowd (trial gc: the legalizer put a moved gate back there).
4. Set the margins from the measured shifts once the clock arrivals stop
   moving between stages.
