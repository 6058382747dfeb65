=====================================
r12 Clock Routing and Second ECO Pass
=====================================

1 Run
=====

RTL of commit 955f45b (the frozen RTL), flow of commit 9f8e860, TAPS = 6,
8 flow threads and 12 for detailed routing and the ECO rounds, from the
repository's own tree with build/ under /var/cache. Synthesis, floorplan
and placement were not run again: their inputs were unchanged, so the
stages from 1_synth to 3_4_detail_place kept run r11's databases, and the
run started at the tree stage.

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
buffers is described at the end of section 6.

6 ECO
=====

The first ECO round's extraction read setup -9.8 ps at SS and hold +5.2 ps
at FF. Design repair found 12 slew violations and inserted 17 buffers,
setup repair resized 2 cells, and hold repair added 2 buffers, after which
its estimate read +0.3 ps and +9.3 ps. With the flow of commit 9f8e860 it
routed 38 nets again (21 cells new or resized). The router stopped 33
minutes in, in its third pass, with DRT-1231 (a pin without an access
point) on u_ffe.dac_level[37]/D and
u_ffe.g_slice[3].u_slice.g_position[1].entry_s4[23]/SI, pins of flops
that the ECO had not touched.

Following the remedy that 'signoff help closing' gives for this stop in an
ECO (route the wires of the affected nets again), commits f8a4163, c218237
and baba3ab route again the nets of every cell within 3 um east or west,
and one row north or south, of a new or resized cell (eco_neighbour_reach,
in flow/settings/eco.tcl, which only the ECO rounds read). Its next attempt
routed 1,185 nets again (21 changed cells and 541 beside them). That attempt was lost: stopping the make process that
ran it also stopped the stage runner that read the router's output, and the
router session ended without writing its database. The third attempt, from
the same routed database with the same repair (+0.3 ps and +9.3 ps on its
estimate, 1,185 nets routed again), stopped in the router's third pass
(4,863, then 375 markers) with DRT-1231 on the same two pins,
u_ffe.dac_level[37]/D and
u_ffe.g_slice[3].u_slice.g_position[1].entry_s4[23]/SI. Routing the
neighbours' nets again therefore did not prevent it. Whether the two
pins' own nets were among the 1,185 was not checked; the next step is to
route again the nets of the pins that the router names, and to find what
blocks their access. The ECO rounds of r12 have not
completed.

Two faults of the interrupted restarts were repaired without running a
stage again, and are listed here:

- A settings change meant for the ECO went first into the route settings,
  which the tree stage lists among its inputs since its balance routes
  globally, and the tree stage was started again. It was stopped within
  20 seconds, before it wrote a database; its log (4_1_cts.log) was
  overwritten by that start, so the figures of section 3 come from the
  stage's reports and from this record. The setting moved to its own file,
  the route settings went back to the content of commit 9f8e860, and the
  tree stage's stamp was written again with the digest of its inputs, which
  are the same files that made its databases.
- The ECO stage's second attempt left no stamp and no database, and its
  log ends where the stage runner stopped.

After the third attempt, clock_slew.tcl (section 5) was joined to the ECO
rounds: each round sizes up the buffer of a leaf whose register clock pins
exceed 66 ps at SS (eco_clock_slew, with the reason in
flow/settings/eco.tcl), and the second round counts such pins among the
misses that call for a repair. The procedure was tried on the routed
extraction in a session of its own, where it took clknet_leaf_26 of the
offsets store to BUFx16f and clknet_leaf_162_tx_clk_regs to BUFx12, and
the slowest register clock pin fell from 78.2 to 63.3 ps at SS; it has
not yet run in an ECO stage.

7 State and Next
================

Run r12 has not reached sign-off, so run r11 stays the
latest signed-off layout and its pending rows stand. What r12 showed:

- The leaf split at SRAMs split every leaf that an SRAM parted (16
  leaves), among them r11's slew-miss leaf.
- Holding the nets above the leaves to M5 to M7 cut the offsets branch on
  the global route from 139.0 to 84.2 ps, but it did not stop the detours:
  the global route still ran those nets 2 to 5 times their half-perimeter
  where signal wires crowd M5 to M7, and the capture branch, whose nets
  above its leaves span up to 235 um, rose to 159.4 ps. Routed alone, the
  same clock nets took 23% to 98% of those lengths (section 4).
- The branch balance on a global route read branch means that the route
  after the tree's repair no longer held, for the same reason.

Next, in this order:

1. Route the clock nets first in every global route and keep their routes
   while the signal nets are routed, so that signal congestion cannot
   detour them, and balance the branches on those routes. OpenROAD's
   set_nets_to_route routes the clock nets alone (trial cf); the signal
   nets then need a route of their own around them, which its incremental
   route could not give (section 4).
2. Place the capture branch's clock gate, or a gate copy, in each of the
   two groups of its registers, so that no clock net above the leaves
   spans 235 um.
3. Find why u_ffe.dac_level[37]/D and entry_s4[23]/SI lose their access
   points in the ECO's routing, route their nets again, and finish r12's
   ECO rounds with the clock-pin slew sizing; then sign it off, set the
   margins, and make the release run and RV-04's further DRC seeds.
