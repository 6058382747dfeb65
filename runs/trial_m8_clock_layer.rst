=============================================
Trial m8: Clock Nets Above the Leaves on M8
=============================================

1 Cause and Change
==================

Run r21's five late offsets-store leaves hang from a clock net whose
driver stands east of capture SRAM 2 and whose loads stand in the
channel west of it (runs/r21_release.rst, section 6). The SRAM blocks M1
to M4, and clock nets route on M5 to M7, so M6 is the only layer on
which they can cross it, and the signal nets from the capture channels
fill it. The leaf balance read the net crossing on M6, and every later
fresh route took it round the SRAM's north end.

The trial let the clock nets above the leaves route on M8 as well
(clock_route_layers M5-M8, commit 42ee912). The platform makes no tracks
on M8, which carries the grid's 1.6 um straps at a 21.6 um pitch, so
each routing session made them at the kit's offset and pitch (0.116 and
0.080 um). Leaf nets and signal nets kept their ranges.

2 Fresh Route of Run r21's Balanced Tree
========================================

A scratch session routed run r21's 4_1_cts_balanced.odb afresh with M8
allowed to the clock and read the flow's clock report on that route
(late arrivals at SS). The net above the five leaves crossed the SRAM on
M8.

======================================  ================  =================
Branch spread, ps                       M5 to M7 (r21)    M5 to M8 (trial)
======================================  ================  =================
tx_clk, all registers                   115.2             90.7
offsets store                           93.1              17.0
capture branch                          69.2              39.2
free tree                               52.3              58.2
======================================  ================  =================

3 Run r22
=========

Run r22 is `make signoff FLOW_THREADS=8` from a clean clone of commit
42ee912, with build/ empty, started at 03:50 UTC beside the release
run's DRC draws. The tree stage took 26.5 minutes (run r21 36.3), and
its repair converged on its fresh routes:

===================================  ==========  ==========
Worst setup slack at SS, ps          r22         r21
===================================  ==========  ==========
tree, first figure                   +0.2        +0.2
tree, own global route, before       -22.5       -119.2
repair
tree, after round 2 (fresh)          +35.4       -90.4
global route, before repair          +35.7       -77.4
global route, after repair           +35.7       +25.0
===================================  ==========  ==========

After the tree's second round, hold at FF read +8.8 ps (run r21 -10.3
ps) with no slew violation (run r21 162). The global route needed no
setup repair, and its hold repair took FF hold from +8.7 to +15.0 ps,
with no overflow. The clock report on the global route after its stage
(5_1_repair_clocks.txt):

::

    clock     branch                                sinks   min_ps  mean_ps   max_ps spread_ps
    tx_clk    all                                    8154    472.7    495.5    530.7      58.1
    tx_clk    ungated                                4294    472.7    495.0    527.3      54.6
    tx_clk    u_capture.u_gate.u_icg                  784    486.0    502.3    530.7      44.8
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    474.6    485.1    493.5      18.9
    tx_clk    u_history.u_gate_even.u_icg             672    473.0    488.9    510.8      37.8

tx_clk spread 58.1 ps on the global route, against 129.3 ps in run r21
and 55 ps in the budget, and link_clk 33.8 ps.

4 Detailed Route
================

The detailed route did not finish, in three attempts in the same clone:

- At commit 42ee912 the router stopped before routing with DRT-0155, a
  clock net's guide on M8 outside its range, M2 to M7, which it takes
  from the block's signal range.
- Commit 9ba79c2 gave detailed_route -top_routing_layer, which this
  OpenROAD rejects (DRT-0510).
- Commit dc7bace widened the block's signal range to M2 to M8 for the
  router. Its first pass ended with 23,433 violations (run r21 20,769),
  373 of them V7 cut spacing, and the first optimization pass stopped
  with DRT-0255 ("Maze Route cannot find path") on 26 route boxes, on
  signal nets such as u_history.u_sram0.rdata[50] and repair buffers'
  nets.

Why the widened range leaves signal nets without a path was not found.
The three commits were reverted, so the committed flow is again the
release flow of commit e935b1c, and trial m8 is not in it. The next step
is to keep the router's signal range at M2 to M7 and give it the clock
nets' M8 segments another way, or to find what the V7 cuts collide with,
and to judge the result at the detailed route before a full run.

Run r23 took that next step: it folded the M8 guides to M6 for the
router, which then stalled; why the router stopped on M8, and what the
global route gains without signal nets on M8, are in
runs/r23_fold_guides.rst.
