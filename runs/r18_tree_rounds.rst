==========================================================
r18 The Tree's Repair Ends on a Fresh Global Route
==========================================================

1 Run
=====

Run r18 is `make signoff FLOW_THREADS=8` in the project's working tree at
commit 2786afd, whose flow differs from the release's (3932d5d) only in
the tree stage's repair step (section 2). build/ held run r16's stages, and
stages 1_synth to 3_4_detail_place were up to date by their digests (their
content is that of the release run r17, which rebuilt them byte for byte
from a clean clone, runs/r17_release.rst, section 7), so the run started at
the tree stage and ran every stage from there to the GDS, then `signoff
run signoff/txdsp.toml`, the project's own checks, the hand-off views, the
technology lists and the placement picture. It is therefore not a
clean-clone run. Trials rt and pd and a local CI run ran beside it on 1 to
6 threads each.

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth to 3_4      up to date    run r16's stages, equal to run r17's
4_1_cts             60.0 min      tree, leaf and branch balance on global
                                  routes, two repair rounds, shift-mode hold
5_1_global_route    8.8 min
5_1_repair          5.0 min       no round needed
5_2_route           59.1 min
5_3_eco             89.6 min      first round; two route sessions, the first
                                  stopped by DRT-1231 on an entry_s4 SI pin
5_4_eco             3.3 min       nothing to repair, no route
6_final, 6_gds      0.7 min
signoff run         about 22 min  every check
own checks          about 6 min
views and lists     about 20 min
==================  ============  ==================================================

The run started at 02:49 UTC and reached the GDS at 06:37. `make
signoff` exits with an error, because four of the own checks fail
(section 5); every step after them still ran.

2 The Change
============

In the release run the tree stage's repair read +1.8 ps of setup at SS on
the global route that it updates incrementally after its repair, and the
global-route stage read -110.4 ps on a fresh global route of the same
database; two further runs of the repair step read -10.7 and -10.6 ps
(runs/r17_release.rst, section 7). A fresh global route of the release
run's 4_1_cts.odb with the flow's layer ranges and resources
(runs/trials/r18_fresh_route/fresh_route.tcl, in a scratch folder) read
-110.4 ps as the global-route stage did, with 141 pins over the slew
limit (the global-route stage's design repair buffered 75 nets for it).
By guide_length.tcl in the same folder, net7635, a driver in the channel west
of u_capture.u_sram2 (x = 64 um) with three loads at x = 118 um, took 219 um of guides where
the tree stage's incremental route had kept 83 um (82.6 and 218.9 um by
the sum of guide lengths, against a half-perimeter of 55.5 um); net11554
(31 pins) took 364 um against 222. Neither net gained or lost a pin in
the repair. The incremental route routes again only the nets that the
round changed, while the round's 3,259 hold buffers, and then the
shift-mode hold repair's 877, take room in the channels; routing every
net together, the fresh route sends these two round the SRAM. That is a
reading of the guides; the router's choices were not traced further.

Commit 2786afd makes each repair round of the tree stage end on a fresh
global route of the whole design with the same layer ranges and
resources, and lets a second round (design repair with the global
route's 10% slew margin, setup and hold repair, legalization) follow
while that route shows setup slack short of the tree's 35 ps margin or a
slew limit broken (cts_repair_rounds = 2, with its reason in
flow/settings/cts.tcl). The tree's last figure is then the fresh route's.

Before the run, the new step ran in a scratch folder from the release
run's 4_1_cts_balanced.odb (6 threads), and the global-route stage's
script on its output (4 threads): the round figures below, and -0.7 ps
on the global-route stage's fresh route before its repair, the tree's
last figure exactly. The run itself then gave the same round figures.

3 Stage Figures
===============

Worst setup slack at SS in ps, from the stage reports:

===================================  ==========  ==========
Figure                               r18         r17
===================================  ==========  ==========
placement, after legalization        +52.5       +52.5
tree, first figure                   -14.2       -14.2
tree, own global route, before       -112.9      -112.9
repair
tree, after round 1                  -21.9       +1.8
                                     (fresh)     (incremental)
tree, after round 2 (fresh)          -0.7        --
global route, before repair          -2.0        -110.4
global route, after repair           +22.3       +23.4
ECO round 1, extracted               +3.7        +9.9
ECO round 2, extracted               +3.5        +10.1
sign-off                             +4.9        +11.4
===================================  ==========  ==========

The first round is the release run's own (the same 59 buffers, 199
resized cells and 3,259 hold buffers). Its fresh route found 150 pins over
the slew limit; the second round buffered 75 nets (156 buffers), resized
22 cells and added 464 hold buffers, and its fresh route left 40 pins over
the limit, which the global-route stage's design repair then took (39
nets, 77 buffers). Between the tree's last figure and the global-route
stage, the tree stage's shift-mode hold repair added 709 hold buffers on
placement estimates (877 in run r17), and the global route read -2.0 ps:
the tree lost 1.3 ps. The tree stage took 60.0 minutes, 7.9 more than in
run r17.

The global-route stage's figure after its repair is again read on its
incremental route. A fresh global route of run r18's 5_1_repair.odb
(fresh_route.tcl) read -65.2 ps, with 124 pins over the slew limit, where
the saved route reads +22.3 ps (the
worst path through _038155_, a net of one load driven by an AO32x1 at
479 ps of slew). The detailed router follows the saved guides, and the
ECO's extraction of the routed design read +3.7 ps: the global route lost
18.6 ps against its 15 ps margin (13.5 ps in run r17).

4 Sign-off
==========

`signoff run signoff/txdsp.toml`, as `make signoff` calls it, on run r18's
final database and GDS: **SIGNOFF PASS**, 29 checks passed (the lock
check among them, in the working tree), and frozen, antenna, rebuilt,
levels and faults not applicable (runs/r18_signoff.txt). The record check
passed against runs/signoff.csv (20 of 20).

=================================  ==========================  ==========================
Figure                             r18 (flow 2786afd)          r17 (release, 3932d5d)
=================================  ==========================  ==========================
setup, func, SS / TT / FF          +4.9 / +225.4 / +310.3 ps   +11.4 / +225.2 / +316.4 ps
hold, func, SS / TT / FF           +24.5 / +17.5 / +7.8 ps     +23.3 / +16.8 / +7.7 ps
setup, shift, SS / TT / FF         +507.9 / +642.7 / +716.8    +517.9 / +649.2 / +721.0
hold, shift, SS / TT / FF          +14.3 / +9.9 / +3.7 ps      +23.2 / +14.9 / +7.5 ps
clock-pin slew at TT               46.1 ps                     45.7 ps
slew at SS                         0.295 ns worst, none over   0.300 ns worst, none over
tx_clk skew (sign-off)             67.8 ps; port skew 23.4 ps  71.9 ps; port skew 25.8 ps
mean tx_clk arrival, SS            433.7 ps                    430.4 ps
cells placed                       63,908                      63,485
utilization                        50.50%                      50.39%
wire                               675,201 um, 763,105 vias    673,436 um, 756,347 vias
power                              72.6 mW                     72.5 mW
IR drop                            1.47%                       1.47%
DRC                                0 judged markers            0 judged markers
=================================  ==========================  ==========================

The worst setup path at SS ends at entry_s4[19] of FFE slice 6, position
5, from u_precoder.window[96]. The worst hold at FF in shift mode is
scan_in[6] to u_fifo_return.storage[155]/SI, the same path as run r17's
worst (+7.5 ps there): the ECO repairs hold on the extraction in func mode
only, and shift-mode hold is repaired on estimates at the tree and the
global route, so nothing on the routed design holds this port path to the
6 ps kept for the top.

5 Own Checks
============

==========================  =======  ==============================================================
Check                       Result   Figure
==========================  =======  ==============================================================
four-state reset (xcheck)   pass     3 passed, 0 failed
SLVT share, utilization     pass     0.0% SLVT; 50.50% against 52% (tolerance 2 points)
scan shift                  pass     8 of 8 chains on the final database
layer capacitance           pass     within 6.2% on M2 to M7 (M3 +6.2%), 10,316 nets over 20 um
slack correlation           fail     30 of 200 endpoints beyond 27 ps, largest +57.0 ps, mean +5.7 ps
margin table                fail     placement 66.7 / 55 NO; tree 1.3 / 35 yes; global route
                                     18.6 / 15 NO; ECO -1.4 / 0 yes; hold at FF for the top:
                                     func +7.8 yes, shift +3.7 NO (6 ps)
clock budget                fail     tx_clk 72.7 ps against 55 ps; link_clk 28.3 ps; leaves within 40 um
==========================  =======  ==============================================================

The tree row is covered, on figures that both come from fresh global
routes: the tree left -0.7 ps and the global-route stage first read
-2.0 ps. The global-route row, covered in run r17 (13.5 ps), misses by
3.6 ps: its left figure is still read on the incremental route of the
stage's own repair (+22.3 ps, where a fresh route of the same database
reads -65.2 ps, section 3). The shift row misses as section 4 says.

6 Clocks and Hold Buffers
=========================

The clock report on the sign-off extraction (6_final_clocks.txt):

::

    clock     branch                                sinks   min_ps  mean_ps   max_ps spread_ps
    tx_clk    all                                    8154    418.9    462.2    491.6      72.7
    tx_clk    ungated                                4294    447.7    462.1    485.7      38.0
    tx_clk    u_capture.u_gate.u_icg                  784    418.9    451.8    476.0      57.1
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    448.0    458.9    486.8      38.8
    tx_clk    u_history.u_gate_even.u_icg             672    436.5    450.0    467.6      31.1
    link_clk  all                                     606    182.3    198.6    210.5      28.3

The tree up to its balance is run r17's; its arrivals moved with the
repair rounds' cells and the routes. Hold buffers by class after the
second ECO round (5_4_eco_hold_classes.txt), against run r17:

====================  =========  =========
Class                 r18        r17
====================  =========  =========
sram                  2,802      2,803
scan                  565        506
port                  334        283
functional            362        265
port+functional       312        168
scan+functional       16         14
scan+port+functional  13         13
sram+scan             167        167
total                 4,571      4,219
====================  =========  =========

The tree's second round added 464 hold buffers, and the 352 more in all
lie in the scan, port and functional classes.

7 Views and Picture
===================

`make views` wrote the hand-off views from run r18's final database and
read each back with the tool that consumes it: 15 of 15 read. In the port
table (build/views/port_timing.txt) every port met setup and hold in both
modes at every corner in the models, and at sign-off wherever sign-off
reports the port. Its scan-input row, scan_in[1], reads +20.1 ps of hold
at FF in shift mode at sign-off; scan_in[6], at +3.7 ps (section 4), is
not among its rows. `make picture` drew the placement by unit
(runs/img/r18_units.png); the README keeps the release run's.

8 What Stands
=============

- The tree stage's last figure now comes from a fresh global route and
  repeats: the scratch run and run r18 gave the same round figures, and
  the global-route stage's fresh route read within 1.3 ps of it, with
  the shift-mode hold repair between. The margin table's tree row is
  covered.
- The global-route stage still reads its last figure on the incremental
  route of its own repair; its row misses by 3.6 ps in this run.
- Shift-mode hold at FF fell to +3.7 ps on a scan-in port path, which the
  ECO does not repair, short of the 6 ps kept for the top.
- Setup at SS is +4.9 ps against run r17's +11.4; sign-off passes.
- Placement (trial pd: the reset synchronizer's skew to the offsets
  store), tx_clk skew (72.7 ps) and the slack correlation (30 of 200)
  stay open.
- Next: end the global-route stage on a fresh route as the tree stage now
  does, or set its margin from the shifts that the runs show (12.6 to
  25.0 ps); repair shift-mode hold in the ECO on the extraction; and a
  clean-clone run of the flow that results.
