======================================================
r14 Clock Leaves, Pin Bands and Tree Repair on a Route
======================================================

1 Run
=====

RTL of commit 955f45b (the frozen RTL), TAPS = 6, 8 flow threads and 12
for the detailed route and the ECO rounds, with the flow of commit
11bbc77. The run started on a machine whose build folder was empty, so
`make grt` and then `make signoff` ran every stage from the kit's
run-time copy and ORFS synthesis, in the repository's own tree (not a
clean clone). The stages up to 3_4_detail_place gave run r13's figures
(setup +52.5 ps after legalization). Trial t1 (section 7.3) ran beside
the detailed route on 4 threads.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             3.6 min
2_1 to 2_5          1.6 min       floorplan, scan, taps, grid, DAC register rows
3_1_global_place    4.7 min
3_2 to 3_4          2.6 min       scan stitching, repair, legalization
4_1_cts             47.2 min      15.1 min in run r13; the hold repair with the
                                  global route kept up to date ran for more
                                  than 14 minutes
5_1_global_route    12.7 min
5_1_repair          6.8 min
5_2_route           65.3 min
5_3_eco             74.1 min      extraction, repair, two route sessions
5_4_eco             4.5 min       two pins over the clock-pin slew limit, no
                                  cell changed, no route
6_final, 6_gds      0.7 min
signoff run         22.2 min      every check, all cores
own checks          about 4 min
views and lists     21 min        views, read-back, port table, technology lists,
                                  placement picture
==================  ============  ==================================================

2 Changes Since r13
===================

Each change is at a cause read on runs r12 and r13 (run r13's record,
sections 7 and 8):

=================================  ==================================================  =======================================
r13 miss or finding                Cause read                                          Change
=================================  ==================================================  =======================================
tx_clk spread 120.2 ps at sign-    426 registers on 18 leaves hang from clock nets     the tree stage moves clock gates and
off, 163.3 ps on the global        above the leaves whose drivers the tree builder     clock buffers above the leaves out of
route                              put in the 16 um band beside an SRAM's pin edge;    the 16 um band beside each SRAM's pin
                                   their global routes ran 1.6 to 4.3 times their      edge (clear_pin_bands)
                                   half-perimeter
leaves 462 to 553 ps on the        the branch balance evens branch means only; inside  a leaf balance before the branch
global route of trial pb           a branch the early leaves lie near the root         balance: each tx_clk leaf more than
                                                                                       20 ps earlier than its branch's mean
                                                                                       on a global route gets a delay buffer
tree lost 174.2 ps of setup to     the repair after the tree read placement            the repair after the tree reads a
the global route against its       estimates, which take the clock nets straight       global route of the whole design; its
35 ps margin                                                                           first figure stays on placement
                                                                                       estimates
=================================  ==================================================  =======================================

3 The Tree and the Global Route
===============================

The tree stage's own lines (build/flow/taps6/logs/4_1_cts.log; the first
figure is on placement estimates, the other two on the global route):

::

    pin bands: 12 cells moved
    leaf balance: tx_clk before, 390 leaves, leaf means 424.8 to 524.7 ps, farthest 35.3 ps from its branch mean
    leaf balance: tx_clk after round 2, 390 leaves, leaf means 424.8 to 524.7 ps, farthest 29.4 ps from its branch mean
    leaf balance: tx_clk, 35 delay buffers, 15 leaves still late and 0 early
    balance: target 497.6 ps
    cts: before repair
    ss setup WNS -14.2 ps, hold WNS -76.7 ps
    cts: before repair, on the global route
    ss setup WNS -112.9 ps, hold WNS -76.2 ps
    cts: after repair
    ss setup WNS -83.2 ps, hold WNS 21.0 ps
    ff setup WNS 298.7 ps, hold WNS -2.4 ps

The twelve cells that left the pin bands are those of run r13's record
(section 7.1): the offsets store's clock gate, eight buffers above the
leaves of tx_clk's trees by capture SRAM 2 and three link_clk buffers by
the history SRAMs, moved 1.1 to 15.9 um; none was back in a band after
legalization. The leaf balance gave 23 leaves a delay buffer in its
first round and 12 in its second. The setup repair on the global route
reached +35.1 ps with 199 resized and 59 new cells; the hold repair then
added 3,259 buffers, and legalization and mirroring (22,426 instances
mirrored) changed the nets that the route held, so that the route of the
changed nets at the end read -83.2 ps (section 7.1).

Figures of the tree and the global route (SS, func):

================================================  ==========  ==========  ==========
Figure                                            r13         trial pb    r14
================================================  ==========  ==========  ==========
tree: setup before repair (placement estimates)   -4.8 ps     not read    -14.2 ps
tree: setup after repair (the stage's estimate)   +37.8 ps    +35.5 ps    -83.2 ps
tree: hold buffers                                3,891       3,863       3,259
global route: setup before repair                 -136.4 ps   -67.7 ps    -110.4 ps
global route: setup after the stage's repair      +4.2 ps     +15.4 ps    +23.4 ps
global route: FF hold after the stage's repair    -21.6 ps    +14.7 ps    +15.0 ps
global route: tx_clk spread                       163.3 ps    91.0 ps     70.3 ps
global route: capture branch spread               159.4 ps    57.1 ps     53.9 ps
global route: offsets branch spread               84.2 ps     69.5 ps     38.9 ps
global route: free tree spread                    61.8 ps     91.0 ps     49.9 ps
global route: link_clk spread                     28.5 ps     33.4 ps     33.6 ps
global-route repair stage: setup                  +15.2 ps    not run     +23.4 ps
global-route repair stage: hold                   +14.9 ps    not run     +15.0 ps
================================================  ==========  ==========  ==========

The r13 column gives run r12's figures, which run r13 rebuilt; its tree
"after" figure is on placement estimates, r14's on the route.

4 Detailed Route and ECO
========================

The detailed route ended with no violation (65.3 minutes). The ECO's own
extraction of it read setup +9.9 ps at SS and hold +5.8 ps at FF; the
first round repaired 31 cells and routed 54 nets again, in two route
sessions (the first stopped by DRT-1231 on one net, _005673_, which the
second routed again), and left +9.9 ps and +8.2 ps. It also sized the
buffer of clknet_leaf_26_u_ffe.u_offsets.store_clk from BUFx8 to BUFx16f
for its clock-pin slew and printed that the pins behind it still
exceeded 66 ps at SS with no larger size listed. The second round read 2
limit violations, setup +10.2 ps and hold +8.5 ps, found the same two
pins, and changed no cell.

5 Sign-off and Own Checks
=========================

`signoff run signoff/txdsp.toml`, as `make signoff` calls it, ran every
check on run r14's final database and GDS. Verdict: **SIGNOFF FAIL**, 28
checks passed, clocks failed, and frozen, antenna, rebuilt, levels and
faults not applicable (runs/r14_signoff.txt). The clocks check failed on
the clock-pin slew at TT: 88.5 ps against 60 ps on 2 of 8,760 pins,
u_ffe.u_offsets.offsets[191] and [260], the two registers of section 4.

================================  =========================  =========================
Figure                            r13 (release, 85e67e2)     r14 (11bbc77)
================================  =========================  =========================
verdict                           SIGNOFF PASS               SIGNOFF FAIL (clocks)
setup, func (SS / TT / FF)        +3.1 / +220.6 / +283.1 ps  +11.8 / +225.2 / +318.6 ps
hold, func (SS / TT / FF)         +26.4 / +19.6 / +9.7 ps    +23.3 / +11.6 / +2.0 ps
setup, shift, SS                  +518.6 ps                  +517.9 ps
hold, shift (SS / TT / FF)        +26.4 / +19.6 / +9.7 ps    +23.3 / +11.6 / +2.0 ps
clock-pin slew at TT              54.9 ps, none over 60 ps   88.5 ps, 2 pins over
tx_clk skew (sign-off's figure)   111.1 ps                   71.7 ps
port skew                         24.2 ps                    25.9 ps
routed utilization                50.7%                      50.4%
power on the workload             72.8 mW                    72.5 mW (44.4 mW SRAMs)
IR drop                           1.47% (10.3 mV)            1.47% (10.3 mV)
DRC, LVS                          0 judged markers, passes   0 judged markers on 65 of
                                                             325 windows, passes
mutants                           29 of 30, 20 of 20         29 of 30, 20 of 20
================================  =========================  =========================

The worst hold at FF, +2.0 ps, is at the PCS input ports:
pcs_sym[47] to u_precoder.symbol[47], and four more pcs_sym bits within
3.3 ps. The ECO's own extraction read +8.5 ps at FF, and so did the
project's clock report, which times FF on sign-off's SS extraction;
sign-off's own FF timing reads 6.5 ps less. Where that difference comes
from has not been read.

The project's own checks on the same run:

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.37% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database, reordered after the tree
layer capacitance           pass     within 4.5% on M2 to M7 (M3 +4.5%)
slack correlation           fail     20 of 200 endpoints beyond 27 ps, largest +53.7 ps, mean +7.8 ps
                                     (r13: 83, +51.5 ps, +19.6 ps)
margin table                fail     placement 66.7 / 55 ps; tree 27.2 / 35, global route 13.5 / 15
                                     and ECO -1.6 / 0 ps covered; hold at FF +2.0 ps against the
                                     6 ps kept for the top, in func and shift
clock budget                fail     tx_clk 77.0 ps against 55 ps (r13 120.2 ps); link_clk 29.6 ps;
                                     every leaf within 40 um
==========================  =======  ==============================================================

The margin table's tree row is covered only because the tree stage's own
last figure is already -83.2 ps (section 7.1): the stage did not hold
its own 35 ps margin on its own estimate. The placement row lost 66.7 ps
against run r13's 57.3 ps, since the tree stage's first figure, on
placement estimates after the leaf and branch balance, read -14.2 ps
against -4.8 ps.

`make views` then wrote the hand-off views from run r14's final database
and read each back with the tool that consumes it: 15 of 15 read (GDS,
LEF, both netlists, six Liberty models, three SPEF files, two SDC files),
and it wrote the port table (build/views/port_timing.txt). `make
tech-lists` wrote the technology lists, and `make picture` the placement
picture by unit (runs/img/r14_units.png); the metal picture
(runs/img/r14_layout.png) was drawn from the GDS by
flow/scripts/layout_picture.py.

6 Clocks and Hold Buffers
=========================

The clock report on sign-off's SS extraction (6_final_clocks.txt):

::

    tx_clk    all                                    8154    415.1    458.8    492.1      77.0
    tx_clk    ungated                                4294    441.0    458.1    485.2      44.2
    tx_clk    u_capture.u_gate.u_icg                  784    415.1    447.4    465.3      50.3
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    445.8    457.2    484.5      38.7
    tx_clk    u_history.u_gate_even.u_icg             672    431.0    445.8    465.8      34.8
    link_clk  all                                     606    185.6    201.3    215.2      29.6

The capture branch's registers are the earliest (from 415.1 ps) and the
FFE copies' the latest (up to 492.1 ps). Each SRAM's clock pin lies
within 26.4 ps of the mean of the flops that exchange data with it (the
accumulator SRAMs 26.4 and 26.2 ps early, the history SRAMs 2.3 to 3.3 ps
early, the capture SRAMs 5.6 to 19.8 ps late).

Hold buffers by class after the second ECO round
(5_4_eco_hold_classes.txt), against run r13's:

====================  =========  =========
Class                 r13        r14
====================  =========  =========
sram                  2,474      2,803
scan                  561        506
port                  482        233
functional            865        265
port+functional       743        168
scan+functional       20         14
scan+port+functional  19         13
sram+scan             139        167
total                 5,303      4,169
====================  =========  =========

The tree stage added 3,259 of them (r13 3,891), the global-route stage
and its repair 909, the ECO rounds 1.

7 Causes Read on Run r14
========================

7.1 The tree's repair and the route of the repaired nets
--------------------------------------------------------

The setup repair after the tree reached +35.1 ps on the global route it
kept up to date. Its hold repair then added 3,259 buffers with setup
margin 0, legalization moved new cells by at most 10.3 um, and mirroring
turned 22,426 instances. When the incremental route ended, the router
routed every net that those steps had changed, and the tree stage's
figure read -83.2 ps. The global-route stage routes the whole design
again from nothing and read -110.4 ps: the worst path there runs from
u_ffe.level_s4[94] to u_ffe.g_slice[3].u_slice.g_position[0].entry_s4[29],
and 288 ps of it is one net, net11554, whose driver lies at (106, 70) um
east of capture SRAM 2 and 27 of whose 30 loads lie in the channel
between capture SRAMs 1 and 2 (x 59 to 64 um). Its global route is 291.8
um long (GRT-0237) against a half-perimeter of 107.4 um. The
global-route stage's own repair took the block to +23.4 ps.

7.2 Data nets in the channel between capture SRAMs 1 and 2
-----------------------------------------------------------

The nets on the 200 worst setup paths of the global route (1,647 nets)
were measured on the tree stage's database, routed as the global-route
stage routes it: 67 nets have guides longer than twice their
half-perimeter plus 10 um, and 36 of them have their lowest, leftmost
pin in the channel between capture SRAMs 1 and 2. The guides of
net7635 (4 pins, 55.5 um half-perimeter) show the route: from its driver
at (64.1, 48.5) um in the channel it goes down M5 to y = 23 um, then
east below capture SRAM 2 in single-gcell steps on M2 to M4 to x = 94
um, and up to M6 to its loads at x = 118 um; it does not cross the SRAM
on M6 at y = 49 um. Why the router does not take M6 over the SRAM there
has not been found. The SRAMs block M1 to M4 only, M6 is 30% used over
the whole die, and over capture SRAM 2 about 13 guide boxes on M6 cross
the line x = 74 um in each 2 um of height (9 to 20 between y = 40 and
124 um), where the M6 tracks less the layer adjustment give about 26;
below the SRAM, 50 to 100 guide boxes on M2 to M6 cross it in each 2 um. The
placement picture (runs/img/r14_units.png) shows FFE cells filling that
channel from the bottom of the SRAMs to their top, while the channel
between capture SRAMs 0 and 1 holds only a few capture and scattered
repair cells. This is the same channel as run r13's late clock
leaves (run r13's record, section 7.1).

7.3 Trial t1: mirroring before the route, a second setup repair
---------------------------------------------------------------

Trial t1 (scratch copy of the flow, run r14's balanced tree, 4 threads)
mirrored the instances before the tree's repair routed the design, did
not mirror after it, and repaired setup once more on the route of the
repaired nets:

==============================================  ==========  ==========
Figure (SS, func)                               r14         trial t1
==============================================  ==========  ==========
tree: setup before repair, on the route         -112.9 ps   -126.0 ps
tree: setup after hold repair, on the route     not read    +35.1 ps
tree: setup after the route of changed nets     -83.2 ps    -22.0 ps
tree: setup after repair                        -83.2 ps    +35.3 ps
tree: FF hold after repair                      -2.4 ps     -1.8 ps
tree: hold buffers                              3,259       3,401
global route: setup before repair               -110.4 ps   -65.5 ps
global route: setup after the stage's repair    +23.4 ps    +15.3 ps
global route: tx_clk spread                     70.3 ps     127.3 ps
global route: offsets branch spread             38.9 ps     101.2 ps
==============================================  ==========  ==========

Trial t1 lost 57.1 ps to the route of the changed nets where run r14
lost 118.3 ps, and its second repair left the tree at +35.3 ps; but the
global-route stage's new route still took 100.8 ps of that, and with
the instances mirrored before the route one offsets-store leaf came to
580.9 ps, so that tx_clk spread 127.3 ps. Trial t1 is rejected. Both
show that a fresh global route of this placement moves the slack by 30
to 100 ps from the route that a repair read, through nets round capture
SRAM 2, clock nets and data nets alike.

8 Leaf Balance by Retapping (Attempt)
=====================================

Before the leaf balance of run r14 took its form (delay buffers ahead of
early leaves only), a version also moved late leaves up the tree: each
late leaf's buffer was fed from the input net of its parent buffer. In a
session with estimated parasitics, the edits stopped with OpenROAD's
EST-0104 after about 17 retaps (with and without the resizer's
insert_buffer before them); a separate test that retapped 74 leaves the
same way did not stop, and the cause was not found. A version in two
sessions (plan the retaps, then apply them before any estimate) ran on
the tree that the tree stage built on the same placement as run r14's:

=====================================  ==============  ==================
tx_clk leaves on the global route      leaf means      farthest leaf from
                                                       its branch mean
=====================================  ==============  ==================
before                                 424.8-524.7 ps  35.3 ps
after 18 retaps                        411.9-528.8 ps  78.3 ps
after 2 delay rounds                   432.0-527.7 ps  76.4 ps
=====================================  ==============  ==================

The retaps moved leaves past their branch mean, so that the farthest
leaf went from 35.3 to 78.3 ps; two delay rounds after them added 46
delay buffers and left 25 leaves late. Retapping was removed, and a
comment in balance_leaves records why. It counts as one attempt at the
tx_clk skew budget (section 9).

9 Changes After Run r14, Not Yet Run in the Flow
================================================

Two changes are committed after run r14 for the next run. Neither has
been run through the flow or signed off; each was tried only as stated.

- **Leaves that an SRAM parts (tree stage).** macro_sides now takes an
  SRAM to part a leaf when sinks beside both of its opposite edges lie
  within its span, and puts sinks beyond its ends on the side of its
  centre line. The rule that run r14 ran asked every sink to lie within
  the span, so clknet_leaf_26_u_ffe.u_offsets.store_clk, with sinks below
  capture SRAM 2's south end, passed it. Read on run r14's tree database
  (4_1_cts_tree.odb), the new rule parts six leaves that the old one
  passed: that leaf (2 and 22 sinks, capture SRAM 2),
  clknet_leaf_17_u_history.even_clk and clknet_leaf_7_u_history.even_clk
  (history SRAMs 1 and 0), clknet_3_7__leaf_u_history.odd_clk (history
  SRAM 1), clknet_leaf_38_tx_clk_regs (accumulator SRAM 0) and
  clkbuf_split_18_net (history SRAM 0).
- **Slow register clock pins (ECO).** After the leaf buffers are sized
  up, register clock pins still over 66 ps at SS get a BUFx12 at their
  centroid, which then drives them (split_slow_clock_nets with
  registers). Run as the second ECO round's repair session on run r14's
  first-round database and extraction, in a scratch folder and without
  the route, it printed "eco_clkbuf16883 at (62.7, 45.2) drives 2 pins of
  clknet_leaf_26_u_ffe.u_offsets.store_clk over 66 ps" and left setup
  +10.2 ps and hold +8.5 ps on its estimate.

The tree stage was started once more with these changes (flow commit
f49ac6d, `make cts`, on run r14's placement) before this record was
closed. Its leaf split parted 31 leaves against run r14's 25, and its
leaf balance then read a tx_clk leaf 81.4 ps later than its branch's
mean before any delay buffer (run r14: 35.3 ps) and ended with 27 delay
buffers and 26 leaves still late (run r14: 35 and 15). Which leaf is
late has not been read; if it is a part split off across an SRAM and fed
from the other side of it, the new rule makes leaves later, not earlier.
The stage ended with setup -35.8 ps on its own route (run r14: -83.2
ps), FF hold -8.5 ps, 3,157 hold buffers, and tx_clk spread over 54.7 ps
on placement estimates (run r14: 73.9 ps); its global route has not been
run. The change is to be judged at the global route of the next run, and
reverted if the spread grows there.

10 State and Next
=================

Run r14 is the best closure run so far on tx_clk skew, slack correlation
and setup, and it fails sign-off: run r13 stays the release run, and the
README's targets stay run r13's. Against run r13, tx_clk's spread on the
sign-off extraction fell from 120.2 to 77.0 ps, the slack correlation's
misses from 83 to 20 of 200, the hold buffers from 5,303 to 4,169, and
setup at SS rose from +3.1 to +11.8 ps; the margin table's tree and
global-route rows are covered. It fails on the clock-pin slew of two
registers (section 4), its hold at FF at the PCS ports is 4.0 ps short of
the 6 ps kept for the top, its tree stage ends at -83.2 ps on its own
route, and placement loses 66.7 ps to the tree against a 55 ps margin.

The tx_clk skew budget has now been missed by four different attempts,
each from a cause read on the run before: run r12's tree (leaves split
at SRAMs, clock nets above the leaves on M5 to M7, branch balance on a
global route; 120.2 ps at sign-off in runs r12 and r13), trial pb (clock
cells out of the SRAMs' pin bands, judged at the global route: 91.0 ps
there), the leaf balance by retapping (section 8, stopped), and run r14
(pin bands, the early-leaf balance and the tree's repair on a route:
77.0 ps at sign-off). Its best figure, 77.0 ps, and its cause (section 6
and 7: the capture branch's leaves by the capture SRAMs and the global
route round capture SRAM 2) stand in signoff/pending.

Next, in this order:

1. Run the two changes of section 9 to sign-off, for the clock-pin slew.
2. Read why sign-off's FF timing of the PCS ports gives 6.5 ps less hold
   than the ECO's extraction, and keep the 6 ps for the top on
   sign-off's reading.
3. Find why the global router takes nets from the channel between capture
   SRAMs 1 and 2 below capture SRAM 2 rather than over it on M6 (section
   7.2); end the tree stage with its repair on a fresh global route, so
   that its last figure is what the next stage reads.
4. Draw DRC windows on the GDS of the next release until every window has
   been judged.
