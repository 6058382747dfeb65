======================
r10 First Full Pass
======================

1 Run
=====

RTL of commit 955f45b (the frozen RTL), flow of commit 9829845, TAPS = 6,
8 flow threads, from a copy of the repository taken at that commit, with
build/ under /var/cache. It is the first run from synthesis to GDS and
the first complete `signoff run`.

2 Stages
========

The figures of each stage are given below. Setup is the worst tx_clk or
link_clk slack at SS with 5% OCV and the setup uncertainty, on the stage's
own parasitics (placement and tree: placement estimates; global route:
global-route estimates; routed: the ECO stage's OpenRCX extraction).

==========================  ==========  =========  ========  ========
Step                        Setup ps    TNS ps     Hold SS   Hold FF
==========================  ==========  =========  ========  ========
placement, after repair     +45.4       0          --        --
tree built, before repair   -5.9        --         --        --
tree, after repair          +36.1       0          +23.4     +9.4
global route, before        -92.5       -12,820    -25.7     -42.1
global route, first round   -142.1      -2,723     +0.9      -39.9
repair stage, two rounds    +0.4        0          +24.3     +0.1
routed, extracted           -12.2       -36.4      +23.4     -2.5
==========================  ==========  =========  ========  ========

Synthesis gave 58,819 cells (52,544 without synthesis buffers) and 8,760
flops. The core is 244.6 x 122.3 um, sized from the scan netlist
(7,898.9 um2) as DR-09 describes. Placement added 139 input and 425 output
port buffers. The tree stage added 8,615 hold buffers, the global-route
stage 696 and the repair stage 147.

The tx_clk tree holds 8,154 sinks, with arrivals from 432.6 to 524.3 ps
(mean 469.7 ps, spread 91.7 ps) on the tree stage's estimate and from
440.0 to 589.0 ps (mean 485.5 ps, spread 149.0 ps) on global-route
parasitics. link_clk has 606 sinks from 202.8 to 233.8 ps.

Global route ended with no overflow. Its first repair round reached +6.2
ps, but the hold buffers and their legalization (up to 9.7 um) sent long
nets on new routes, and the estimate after the reroute read -142.1 ps, on
paths with slews up to 477 ps:

::

    3 36.3 476.7 211.8  784.4 ^ u_ffe.u_offsets.offsets[42]$_SDFFE_PP0P_/QN
    ...                      -142.1   slack (VIOLATED)

The repair stage (5_1_repair), added after this was seen, repeats design,
setup and hold repair while either is short, and took two rounds.

Detailed routing took 83 minutes and 22 to 25 GB. The router's counts by
pass were 20,925, 2,420, 1,620, 17, 2, 2 and 0. 479,464 fillers were
placed after routing, and 682,580 um of wire and 789,625 vias were laid.

The ECO stage extracted the routed database with OpenRCX and read setup
-12.2 ps at SS and hold -2.5 ps at FF. It resized 2 cells, added hold
buffers to 41 endpoints, routed 87 nets again (43 cells new or resized) and
ended with no router violation. This run's ECO script did not yet record
its slack after repair, which the margin table needs (added after the run).

3 Sign-off
==========

`signoff run signoff/txdsp.toml --record` on the final database and GDS
ended with these lines:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 44 pins over; worst _086235_/B3 0.3854 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail hold/shift/FF: -0.020696 ns (at least 0), scan_in[2] to u_history.delay_pair[53]$_DFF_P_/SI
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 138.12 ps (at most 60), u_ffe.level_s4[35]$_DFF_P_/CLK; 82 of 8760 pins over
    PASS  drc          3 of 3 items passed
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
    SIGNOFF FAIL txdsp (not signed off): 25 passed; failed: slack, clocks, electrical

The worst func setup path at SS, from the sign-off report
(timing/func/SS/setup.rpt), runs from the precoder's window register to an
S4 table entry of the FFE, through the level lookup:

::

    Startpoint: u_precoder.window[70]$_DFF_P_
    Endpoint: u_ffe.g_slice[6].u_slice.g_position[3].entry_s4[2]$_DFF_P_
        0.4682 ^ u_precoder.window[70]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1.2853   data arrival time
        1.2886   data required time
        0.0033   slack (MET)

Its main figures are below (runs/signoff.csv holds the recorded set).

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
setup slack, func, SS / TT / FF        +3.3 / +222.3 / +276.5 ps
hold slack, func, SS / TT / FF         +22.8 / +13.4 / +5.0 ps
hold slack, shift, SS / TT / FF        -11.6 / -18.6 / -20.7 ps
tx_clk mean arrival at SS              420.9 ps, skew 138.7 ps
port skew                              42.6 ps
power on the workload                  73.2 mW (SRAMs 44.4, clock 4.2)
static IR drop                         1.47% (10.3 mV)
utilization                            51.6%
cells                                  52,543 logic, 68,593 placed
wire                                   682,611 um, 789,800 vias
DRC, router violations                 0, 0
coverage                               99.3% lines, 97.7% branches
mutants                                29 of 30, 20 of 20 in control
=====================================  =====================================

The three misses stand in signoff/pending. A rerun of slack, clocks and
electrical alone on the same layout, with those rows, read OPEN for each.

The causes, as far as read: every shift-mode hold miss starts at a scan_in
port, and the flow repairs hold with the func constraints only, in which
scan_in is held by case analysis. The slew misses lie on long nets that were
routed again after the global-route repair and the ECO, and no design
repair runs on extracted parasitics. The worst clock-pin slew lies on
clknet_leaf_11_tx_clk_regs, one BUFx8 whose net spans 65 x 30 um, because
the tree stage joined the clock pins of u_capture.u_sram0 and u_sram1 to it
after the tree, 64.8 and 33.0 um from the buffer, with no buffer of their
own:

::

    cts: u_capture.u_sram0.u_macro on clknet_leaf_11_tx_clk_regs, 64.8 um from its driver
    cts: u_capture.u_sram1.u_macro on clknet_leaf_11_tx_clk_regs, 33.0 um from its driver

4 Own checks
============

On the same database and the sign-off extraction (SS):

==================  ======  ====================================================
Check               Result  Figure
==================  ======  ====================================================
xcheck              pass    every control output known after reset
slvt-utilization    pass    0% SLVT, 51.60% utilization (target 52%, 2 points)
scan-shift          pass    8 of 8 chains on the final database
layer-rc            pass    M2 +0.5%, M3 +1.5%, M4 -0.1%, M5 -0.4%, M6 +1.0%,
                            M7 +2.0% against extraction
slack-correlation   fail    33 of 200 endpoints beyond 27 ps, largest +48.0 ps,
                            mean +13.1 ps (extraction reads better)
margin-table        fail    no stage covered, ECO figure missing
==================  ======  ====================================================

The margin table read:

::

    stage         margin ps  left ps  next ps  lost ps  covered
    placement          45.0    +45.4     -5.9    +51.3       NO
    clock tree         35.0    +36.1    -92.5   +128.6       NO
    global route        0.0     +0.4    -12.2    +12.6       NO
    ECO                   -        -        -        -  missing

The clock-tree row's loss comes from the long-net slews that the first
global-route repair round left (section 2), which the repair stage now
handles. The correlation and margin checks were each seen to fail on a
broken copy of their input (`make correlation-bad-inputs`: 7 of 7 cases).

5 Next
======

Repair hold on the scan inputs with the shift constraints, run design
repair in the ECO on extracted parasitics, give each SRAM clock pin its own
buffer from its leaf's parent net, set the stage margins from this run's shifts (placement about 55 ps,
global route about 15 ps), and correct the global-route estimate, which
read 13 ps pessimistic on average.
