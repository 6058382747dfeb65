==========================
txdsp Flow Bring-up Record
==========================

txdsp is built by a flow of its own, which is delivered with the block. ORFS
synthesizes the frozen RTL, and the project's OpenROAD stages take the
netlist through floorplan, scan, placement, clock trees, clock routing,
global route, detailed route and an ECO on extracted parasitics to a
filled GDS. The flow
runs on a run-time copy of the installed ASAP7 kit, narrowed to this block,
and on layer RC fitted to this block's own routed nets. Each stage optimizes
against a setup margin with a written reason, and the correlation checks of
section 3 judge the estimates that those margins rest on.

Each figure below names the run that made it: r10 (flow of commit
9829845), the first complete run, r11 (flow of commit 3708ecb), r12 (flow
of commits 9f8e860 and 2599d25), the first run that `signoff run` passes,
or r13, the release run: `make signoff` from a clean clone of commit
85e67e2 with build/ empty (runs/r13_release.rst). Run r13 rebuilt run
r12's databases byte for byte from the committed files, and its GDS but
for the dates in the headers (section 6 of its record), so r12's figures
are r13's. Release 1.0 is run r17, `make signoff` from a clean clone of
commit 3932d5d (runs/r17_release.rst), which rebuilt the layout of run
r16 (flow of commit 21d6bb7): its sign-off figures are run r16's, and
the figures below that name run r16 are run r17's too, except where
section 4 says otherwise.
Release 1.1 is run r21, `make signoff` from a clean clone of commit
e935b1c (runs/r21_release.rst), which rebuilt run r20's stage databases
byte for byte, so the figures below that name run r20 are run r21's too.
Release 1.2 is run r26, `make gds` from a clean clone of commit 53eeef0
with build/ empty and `make signoff` in that clone at commit 170f623, the
first run of the clock-route stage from an empty build/
(runs/r26_release.rst). Release 1.3 is run r27, a clean clone of commit
9eaea47 continued at commit 592b6e3 from the clock-route stage
(runs/r27_release.rst). Release 1.4 is run r29, run r27's clone continued at
commit 49da87c from the first ECO stage (runs/r29_clock_leaves.rst).
Release 1.5 is run r30, `make gds` from a clean clone of commit b655dac,
started again in that clone at commit c7970bc from the tree stage, and
at commit 44d10a3 from the global route's last step, which left every
later stage up to date, then `make signoff` there (runs/r30_release.rst).

1 Technology Set-up
===================

flow/platform/setup_platform.py copies the kit under
$FLOW_HOME/platforms/asap7 to build/platform/asap7 and narrows the copy. The
kit itself is never edited. The script writes platform.tcl, which every
stage reads, and the cell lists beside it in build/platform/asap7/txdsp.
`make tech-lists` copies those lists to build/views/lists with a header line
that names the kit files each was derived from.

The table below gives each item of the set-up, its count in the generated
files, and the rule that made it.

==================  =====  ============================================  ==================================================
Item                Count  txdsp platform                                Rule
==================  =====  ============================================  ==================================================
signal layers       6      M2 to M7, M1 for cell pins only               set_routing_layers -signal M2-M7 from the
                                                                         floorplan on, MAX_ROUTING_LAYER M7 for ORFS
clock layers        4      M4 to M7, narrowed to M5 to M7 by the route   set_routing_layers -clock M4-M7, the kit's
                           settings                                      MIN_CLK_ROUTING_LAYER; every global route of
                                                                         the flow then sets M5-M7 (section 5.5)
grid layers         2      M8 and M9, grid only                          M8 and M9 resistance (8.4 and 8.9 ohm/um) added to
                                                                         the copy's setRC.tcl, which has none for them
tracks              3      Pad, M8 and M9 removed from make_tracks.tcl   no signal track above M7
routing limits      6      M2 0.55, M3 0.45, M4 0.30, M5 to M7 0.15      global-route adjustments of the route settings,
                                                                         against the kit's 0.25, which moved wire upward
                                                                         and cut the router's first-pass markers from
                                                                         27,386 to 20,187 (runs r07, r08)
don't-use list      6      the kit's 4 patterns, DFFHQx4, DFFASRHQNx1    DFFHQx4 has no scan twin, and DFFASRHQNx1 has no
                                                                         scan flop with an asynchronous reset. SDF* and
                                                                         ICG* stay listed, because scan flops are swapped
                                                                         in by the scan stage and clock gates come from
                                                                         the clock_gate wrapper
usable cells        384    128 each of LVT, RVT and SLVT, of the kit's   the don't-use list takes 84 of each flavour (62
                           212 each                                      xp, 2 x1p, 8 SDF, 10 ICG, DFFHQx4, DFFASRHQNx1)
Vt choice           2      LVT and RVT                                   synthesis maps to LVT and RVT, and SLVT is
                                                                         don't-use except in a second setup pass of the
                                                                         placement and tree repair
SLVT cap            1      32% of instances                              the placement and tree repair stages fail when the
                                                                         share passes it (run r10 used no SLVT cell)
clock-tree buffers  3      BUFx4, BUFx8, BUFx12 (LVT), root BUFx12       the tree builder's buffer list. The SRAM clock
                                                                         buffers and the balance buffers are BUFx4 (LVT),
                                                                         from the clock-tree settings
hold-fix buffers    2      BUFx2, BUFx3 (RVT)                            sizes the floorplan's hold allowance (5 BUFx2 per
                                                                         SRAM input). repair_timing chooses its hold
                                                                         buffers itself and is not given this list
tie cells           2      TIEHIx1, TIELOx1 (LVT), with their pins       tie fanout repair at the floorplan
tap cells           1      TAPCELL (LVT)                                 tap every 25 um, and the end cap of every row
filler cells        6      FILLER and FILLERxp5 of each flavour          each flavour has its own implant, and run r08
                                                                         stopped with LVT fillers alone (DPL-0050). No
                                                                         decap, whose M1 shapes could break spacing to
                                                                         the wires, since fill follows the route
SRAM views          2      fakeram_256x128, fakeram7_128x64              the two macros that the RTL instantiates
removed views       80     other SRAMs, multi-bit flops                  16 LEFs, 16 Liberty files and 18 simulation models
                                                                         of other SRAMs and register files, 3 DFFHQN
                                                                         multi-bit LEFs and their 27 Liberty files
Liberty a corner    17     5 groups x 3 flavours and the 2 SRAMs         SS, TT and FF, each read under its own corner
==================  =====  ============================================  ==================================================

Every cell on the clock-tree, hold, tie and tap lists must be a usable
master, or the set-up stops. `make tech-lists` also checks every cell that
its copies name, fillers included, against the kit LEFs.

2 Layer RC
==========

2.1 Fit
-------

The kit's RC values come from a correlation over other designs. Against
this block's routed nets they differed most in the resistance of M2 and M3
and the capacitance of M6 and M7. flow/platform/fit_layer_rc.py fits one
capacitance and one resistance per um for each signal layer, and one
resistance per cut, by non-negative least squares to the extracted totals
of every net longer than 20 um. The fit in use was made on run r08. The router's first pass was run
again on the global route of trial a, streamed to DEF and extracted with
the kit's OpenRCX rules (flow/platform/extract_routed.tcl), and 10,010 nets
passed the length filter. Those wires still held the first pass's shorts
and spacing markers. The result is flow/platform/layer_rc.tcl, which every
stage reads after the kit's setRC.tcl, so it replaces the kit's M2 to M7,
V1 to V6 and signal-wire values. M1, V7 and V8 keep the kit's values. The
tree stage and its repair estimate clock wires with the fitted M5 values,
the layer that the trunks take.

The table below gives the kit's and the fitted values, and the flow's
capacitance against a fit to the extraction of the routed nets over 20 um
(sign-off extraction at SS) of runs r10 and r13 (10,528 nets in r13),
which the layer check judges against the specification's 8%.

======  ==========  ==========  ===========  ===========  ==========  ==========  ==========
Layer   Kit ohm/um  Fit ohm/um  Kit fF/um    Fit fF/um    Fit - kit   r10, flow   r13, flow
                                                                      against     against
                                                                      extraction  extraction
======  ==========  ==========  ===========  ===========  ==========  ==========  ==========
M2      46.2        29.7        0.1845       0.1757       -4.8%       +0.5%       -3.4%
M3      36.3        31.3        0.1540       0.1589       +3.2%       +1.5%       +6.9%
M4      20.3        18.0        0.1894       0.1938       +2.3%       -0.1%       -1.7%
M5      19.3        19.0        0.1716       0.1850       +7.8%       -0.4%       +0.9%
M6      11.9        11.9        0.1761       0.1962       +11.4%      +1.0%       +2.4%
M7      12.5        12.5        0.1470       0.1889       +28.5%      +2.0%       +3.5%
signal  32.3        22.2        0.1733       0.1809       +4.3%       not judged  not judged
clock   51.4        19.0 (M5)   0.1445       0.1850 (M5)  +28.0%      not judged  not judged
======  ==========  ==========  ===========  ===========  ==========  ==========  ==========

In run r13 the M3 capacitance reads 6.9% above the extraction, within the
limit but closer to it than in run r10, where the extraction was fitted
on a different placement (the fit is run r08's). In the release run r17
(10,241 nets) the flow's values read +0.4, +4.5, -0.8, +1.8, +0.7 and
+4.0% against the extraction on M2 to M7.

The signal-wire row is the placement estimate, weighted by run r08's use of
each layer. The fitted cut resistances are 17.5, 17.8 and 17.7 ohm on V1 to
V3, 12.2 on V4 and V5 and 8.6 on V6, against the kit's 17.2, 11.8 and 8.2.

2.2 Limits of the fit
---------------------

One capacitance per layer cannot fit every net. In run r08, nets that ran
80% or more on one layer were estimated at 1.10 times their extraction on
M2 (50 nets) and 1.20 on M3 (312 nets), and between 0.99 and 1.07 on M4 to
M7; in run r13, at 1.14 on M2 (63 nets), 1.20 on M3 (361 nets) and
between 1.00 and 1.05 on M4 to M7; in the release run r17, at 1.19 on M2
(66 nets), 1.18 on M3 (374 nets) and between 1.02 and 1.05 on M4 to M7. The layer check prints these group
ratios beside the per-layer figures, but judges only the per-layer fit.

3 Correlation Record
====================

The 200 worst setup endpoints after the last repair round on the global
route are timed again on the final database with the sign-off extraction
at SS (`make slack-correlation`). The specification's limit is 27 ps at
every endpoint. The table below gives the figures of runs r10, r11 and
r13, with the difference taken as extracted slack less global-route slack.

==========================  ==========  ============  ============  ============
Figure                      Limit       Run r10       Run r11       Run r13
==========================  ==========  ============  ============  ============
largest difference          27 ps       +48.0 ps      +81.2 ps      +51.5 ps
mean difference             --          +13.1 ps      +11.1 ps      +19.6 ps
endpoints beyond 27 ps      0 of 200    33 of 200     36 of 200     83 of 200
==========================  ==========  ============  ============  ============

The global-route estimate reads pessimistic on average, so the check fails
on the safe side. On 163 of run r11's endpoints the data paths agree
(mean -0.1 ps), while the launch clock reads 42.5 ps and the capture
clock 33.2 ps later on the global route than extracted. In run r13 the
same split over all 200 endpoints reads the launch clock 43.6 ps and the
capture clock 32.0 ps later on the global route, and the data paths 3.1
ps slower; 71 of the 83 endpoints beyond the limit are offsets-store
registers reached from the transmit reset synchronizer, whose data path
also reads about 20 ps slower there (runs/r13_release.rst, section 7.2).
The pessimism therefore lay mostly in the estimate of the clock nets,
whose global routes detoured round the SRAMs' pin bands (section 7.1 of the
same record). The layer fit of section 2 was made on signal nets and does
not correct it.

Runs r14 and r16, whose tree keeps its clock cells out of the pin bands,
missed on 20 and 23 endpoints (largest +53.7 and +52.9 ps, mean +7.8 and
+7.2 ps), and the release run r17 gave run r16's figures again. Trial es (runs/trial_es_estimate.rst) split run r16's
differences by cause. 19 of its 23 misses lie already between the
estimate and the routed database's own extraction, before the ECO. The
estimator joins every pin to the centre of its gcell by a wire on M2 or
M3, which the routed nets do not have (13.0 pF over the die): without
those stubs, signal nets from 0.5 fF up read within 6% of extraction;
with them, small nets read up to 1.86 times high. The stubs set the mean
difference, but the endpoints spread by 15 to 16 ps SD about it, so
keeping a share of each stub (1, 0.5, 0.25, 0) left 23, 21, 19 and 36
misses. On the data nets of the largest miss the detailed route follows
the global route's length. With each net's extracted capacitance put
into the estimate, as a diagnostic, the endpoints read 15.3 ps
optimistic and still spread 13.1 ps SD, so the estimate's resistance and
topology carry the larger part of the misses. Trial rt
(runs/trial_rt_resistance.rst) split run r17's 200 paths: the clock
arrivals spread 2.7 and 5.1 ps SD, the data paths 15.1 ps, as stages of
2.5 to 6.5 ps SD each. The global route's trees hold each net's total
resistance within 4% of extraction but put 12 to 21% less of it between
driver and sink, and each sink scatters by 14 to 26% about that. The
estimate's resistance scaled by 1.1 to 1.4, with a share of each stub,
left 17 misses at best (SD 13.7 to 17.5 ps throughout). Run r19 (commit
983d5d3, a clean clone) missed on 30 endpoints, largest +57.1 ps, mean
+7.0 ps, SD 19.6 ps. Trial cu (runs/trial_cu_cugr.rst), the third
attempt, timed the same endpoints on fresh routes of run r19's global-route
database: FastRoute missed on 73 (SD 28.0 ps) and CUGR, which left
15,808 nets with overflow, on 135 (mean +60.7 ps), so the saved route
that the detailed router follows remains the best estimate of the
three. The estimate has not been changed in the flow, and the check
stays failed after three attempts. Run r20 (commit d601558, a clean
clone, runs/r20_tree_offsets.rst) missed on 35 endpoints, 30 with the
extraction better and 5 with it worse, largest -42.4 ps, mean +4.1 ps,
SD 17.4 ps.

4 Stage Margins
===============

Each stage repairs setup to a margin past zero, and the margin must cover
the slack that the next stage first measures. The margin table
(`make margin-table`) compares the slack that a stage left with the next
stage's first figure: the tree before repair, the global route before
repair, the ECO's extraction of the routed design, and for the ECO the
sign-off extraction. The table below gives the margins that the settings
hold, which runs r11 to r13 used, the losses that runs r10 and r11
measured, and the release run's own figures.

============  ==================  ======  ======  ======  =======  =======  ======  =======
Stage         Setting             Margin  r10     r11     r13      r13      r13     r13
                                          lost    lost    left     next     lost    covered
============  ==================  ======  ======  ======  =======  =======  ======  =======
placement     place_setup_margin  55.0    51.3    57.3    +52.5    -4.8     57.3    no
clock tree    cts_setup_margin    35.0    128.6   226.8   +37.8    -136.4   174.2   no
global route  grt_setup_margin    15.0    12.6    23.0    +15.2    -9.8     25.0    no
ECO           eco_setup_margin    0.0     --      -0.2    +2.3     +3.1     -0.8    yes
============  ==================  ======  ======  ======  =======  =======  ======  =======

Figures are in ps, worst setup slack at SS. Run r13 kept the placement of
runs r11 and r12 (the same stages rebuilt it byte for byte), so its
placement loss is r11's. The tree's loss in every run is that of the clock
nets' global route (section 3), which widened tx_clk's arrival spread
from 64.1 ps on the tree's estimate to 163.3 ps in run r13 (61.0 to 166.8
ps in run r11). Sign-off's hold at FF was +9.7 ps in func and shift in run
r13, which keeps the 6 ps left for the top. Trial pb (runs/r13_release.rst,
section 8), which moves the clock buffers out of the SRAMs' pin bands,
read -67.7 ps on the global route before repair instead of -136.4 ps,
from the same tree margin; it has not yet been run to the end.

Run r14 (flow 11bbc77, runs/r14_clock_leaves.rst), which failed sign-off
on the clock-pin slew of two registers, measured these shifts with the
same margins:

============  ======  =======  =======  ======  =======
Stage         Margin  r14      r14      r14     r14
                      left     next     lost    covered
============  ======  =======  =======  ======  =======
placement     55.0    +52.5    -14.2    66.7    no
clock tree    35.0    -83.2    -110.4   27.2    yes
global route  15.0    +23.4    +9.9     13.5    yes
ECO           0.0     +10.2    +11.8    -1.6    yes
============  ======  =======  =======  ======  =======

The tree row is covered only because the tree stage's own last figure,
on the route of the nets that its hold repair and mirroring changed, is
already -83.2 ps; its setup repair had reached +35.1 ps on the route it
kept up to date. Sign-off's hold at FF was +2.0 ps in func and shift, at
the PCS input ports, which does not keep the 6 ps left for the top. The
margins were not reset from these shifts: the tree's loss is still to be
reduced at its cause (the record's section 7).

Run r16 (flow 21d6bb7, runs/r16_port_hold.rst) kept run r14's stages up
to the detailed route, so its placement, tree and global-route rows are
run r14's; its ECO row reads +10.1 ps left and +11.4 ps at sign-off (lost
-1.3 ps, covered), and sign-off's hold at FF is +7.7 ps (func) and +7.5
ps (shift), which keeps the 6 ps for the top. Placement stays the one
row not covered.

The release run r17 (runs/r17_release.rst) rebuilt run r16's layout and
read every row as run r16 did but the tree's. The tree stage's last
figure, on the global route that it updates incrementally after its
repair, read +1.8 ps where run r14 read -83.2 ps from the same placement,
so the tree lost 112.2 ps to the fresh global route's -110.4 ps, against
its 35 ps margin, and the row is not covered. The figure does not repeat:
two further runs of the repair step from the same database left the
same placement and read -10.7 and -10.6 ps on the incremental global
route that ends the step (section 7 of the record).
Trial pm (runs/trial_pm_placement_margin.rst) set the placement margin
to 70 ps from the measured 66.7 ps: placement left +66.2 ps and the
tree's first figure read -15.3 ps on the same offsets-store endpoints,
so the loss grew with the margin (81.5 ps), and the margin stays at 55
ps. Trial pd (runs/trial_pd_placement_loss.rst) split that loss on the
tree's 50 worst endpoints: 87.0 ps of it is skew between the transmit
reset synchronizer's last stage, on a late leaf of the free tree, and the
offsets-store registers that it resets, which placement, timed with ideal
clocks, cannot see.

Run r18 (flow 2786afd, runs/r18_tree_rounds.rst) ends each of the tree's
repair rounds on a fresh global route of the whole design and repairs a
second round on it (cts_repair_rounds), so that the tree's last figure is
read on the route that the next stage reads. It ran from the tree stage
on, with the stages before it equal to run r17's:

============  ======  =======  =======  ======  =======
Stage         Margin  r18      r18      r18     r18
                      left     next     lost    covered
============  ======  =======  =======  ======  =======
placement     55.0    +52.5    -14.2    66.7    no
clock tree    35.0    -0.7     -2.0     1.3     yes
global route  15.0    +22.3    +3.7     18.6    no
ECO           0.0     +3.5     +4.9     -1.4    yes
============  ======  =======  =======  ======  =======

The tree row is covered and its figures repeated between a scratch run of
the step and the run. The global route's last figure is still read on the
incremental route of its own repair, where a fresh route of the same
database reads -65.2 ps, and its row misses by 3.6 ps. Sign-off's hold at
FF was +7.8 ps in func and +3.7 ps in shift, on a scan-in port path that
the ECO, which repairs func mode only, does not see; the shift row of the
hold kept for the top misses.

Run r19 (commit 983d5d3, runs/r19_eco_shift.rst), `make signoff` from a
clean clone, sets the global route's margin to 25 ps, the largest shift
that runs r10 to r18 measured (commit 39f959a), and repairs shift-mode
hold in the second ECO round on its extraction:

============  ======  =======  =======  ======  =======
Stage         Margin  r19      r19      r19     r19
                      left     next     lost    covered
============  ======  =======  =======  ======  =======
placement     55.0    +52.5    -14.2    66.7    no
clock tree    35.0    -0.7     -2.0     1.3     yes
global route  25.0    +26.5    +3.7     22.8    yes
ECO           0.0     +3.5     +4.9     -1.4    yes
============  ======  =======  =======  ======  =======

Sign-off's hold at FF was +7.4 ps in both modes, which keeps the 6 ps for
the top. Placement is the one row not covered. Trial sc
(runs/trial_sc_sync_clock.rst), the second attempt on it after trial pm,
clocked the reset synchronizer one level up the tree on run r19's
balanced tree: its own paths gained 43 ps, but the worst figure moved by
0.9 ps. Trial tl (runs/trial_tl_tree_latency.rst), the third, repaired
run r19's placement with the built tree's late clock offsets as ideal
latencies at the same 55 ps margin: the tree rebuilt on it read +0.2 ps
at its first figure, against the placement's +54.0 ps with the offsets,
53.8 ps lost, within the margin. With the clock network's derates set to
1.0, run r19's first figure reads +21.5 ps: 35.7 ps of its loss is the
derate on the clock paths that launch and capture do not share, which
ideal clocks do not carry.

Run r20 (commit d601558, runs/r20_tree_offsets.rst), `make signoff`
from a clean clone, adds the stage 3_5_tree_offsets, which builds that
trial tree on a copy of the placement and repairs placement with its
offsets, and the margin table reads placement's figure there. Its
sign-off passed in run r20b, at commit d91a1b5 on the same layout:

============  ======  =======  =======  ======  =======
Stage         Margin  r20      r20      r20     r20
                      left     next     lost    covered
============  ======  =======  =======  ======  =======
placement     55.0    +54.0    +0.2     53.8    yes
clock tree    35.0    -90.4    -77.4    -13.0   yes
global route  25.0    +25.0    +10.0    15.0    yes
ECO           0.0     +10.3    +11.6    -1.3    yes
============  ======  =======  =======  ======  =======

Sign-off's hold at FF was +8.2 ps in both modes, and every row is
covered. The tree row is covered because the global route's first
figure was better than the tree's last, where the tree's second repair
round, which read -2.3 ps on its own route, ended at -90.4 ps on the
fresh route after it; runs r18 and r19 had converged to -0.7 ps.

Each margin's written reason, as the settings now state it, is given
below.

============  ========================================================================
Stage         Written reason
============  ========================================================================
placement     Placement repair aims 55 ps past zero. The worst slack fell 37 ps from
              placement to the built tree in run r08 and 51.3 ps in run r10, where the
              registers' arrivals spread over 82 and 92 ps. Timed with ideal clocks,
              it fell 66.7 ps in run r19, 35.7 ps of it the clock network's derate on
              the clock paths that launch and capture do not share. The last
              placement repair therefore times each register with its offset on a
              trial tree (3_5_tree_offsets), and with those offsets trial tl lost
              53.8 ps to the tree built on the repaired placement.
clock tree    Setup repair aims 35 ps past zero. The worst slack fell 32 ps from the
              repaired tree to the global route's estimates in run r06, and
              legalization after the tree took 2.7 ps.
global route  Setup repair on global-route estimates aims 25 ps past zero. The worst
              slack fell from the repaired global route to the extraction of the routed
              design by 12.6 ps in run r10, 25.0 ps in run r12 (whose layout run r13
              rebuilt), 13.5 ps in runs r14, r16 and r17 (one layout) and 18.6 ps in
              run r18, so the margin covers the largest of them. At 15 ps, set from
              run r10 alone, runs r12 and r18 lost more than it.
ECO           The ECO repairs what its own extraction shows short of zero setup slack
              or 8 ps hold slack. The block keeps 6 ps of hold for flat timing at the
              top, and sign-off read FF hold 5.0 ps where the ECO had aimed at 5 in
              run r10.
============  ========================================================================

The clock-tree margin and its reason predate run r10. Raising it would not
cover a loss that comes from the clock's own routing, which is to be
corrected at its cause. The hold margins are 15 ps after the tree and
in the first global-route repair, zero (with the setup margin kept) in the
later repair rounds, and 8 ps in the ECO, which was 5 ps in run r10; the
ECO's second round repairs hold in shift mode too, since run r19.

5 Stages
========

5.1 Stage rule
--------------

flow/run_stage.py runs each stage. Its stamp holds a SHA-256 digest of the
content of every input file, the listed environment variables and the
command line, and a stage runs again only when the digest differs or an
output is missing. File dates are ignored. The inputs of an own stage are
its input database, its scripts, common.tcl, the platform's platform.tcl,
both SDC files, layer_rc.tcl and the settings of its own and every earlier
stage, so a change to a later stage's settings reruns no earlier stage.

5.2 Stage list
--------------

The stages are listed below in order. Every database is under
build/flow/taps6, and each stage reads the one before it.

==================  ========================  ======================  =======================  ==========================================================
Stage               Script                    Database in             Database out             Work
==================  ========================  ======================  =======================  ==========================================================
platform            setup_platform.py         kit                     build/platform/asap7     Copies and narrows the kit (section 1).
1_synth             ORFS synthesis            RTL                     1_synth.odb, .v          Maps to LVT and RVT at the slow corner for a 903 ps clock.
2_1_floorplan       floorplan.tcl             1_synth.odb             2_1_floorplan.odb        Removes the synthesis buffers, sizes the core from the scan
                                                                                               netlist, and places the SRAMs with their halos and the pins
                                                                                               in their orders.
2_2_scan            scan.tcl                  2_1_floorplan.odb       2_2_scan.odb             Swaps every flop for SDFHx1 with SI on its own D.
2_3_tapcell         tapcell.tcl               2_2_scan.odb            2_3_tapcell.odb          Cuts the rows around the SRAMs and adds taps and end caps.
2_4_pdn             pdn.tcl                   2_3_tapcell.odb         2_4_pdn.odb              Builds the grid from the M1 rails to the M9 pins.
2_5_guides          guides.tcl                2_4_pdn.odb             2_5_guides.odb           Fixes each DAC register flop in the four south rows above
                                                                                               its own pin.
3_1_global_place    global_place.tcl          2_5_guides.odb          3_1_global_place.odb     Places for timing and routing with the clock gates timed
                                                                                               120 ps early.
3_2_scan_stitch     scan_stitch.tcl           3_1_global_place.odb    3_2_scan_stitch.odb      Stitches eight chains by location and writes the chain
                                                                                               list and parities.
3_3_resize          resize.tcl                3_2_scan_stitch.odb     3_3_resize.odb           Buffers the ports and repairs design rules and setup to the
                                                                                               placement margin.
3_4_detail_place    detail_place.tcl          3_3_resize.odb          3_4_detail_place.odb     Legalizes, mirrors and records the slack.
3_5_tree_offsets    cts.tcl,                  3_4_detail_place.odb    3_5_tree_offsets.odb     Builds and balances a trial tree on a copy of the placement
                    cts_leaf_balance.tcl,                                                      (the tree stage's first three steps, under trial_tree/),
                    cts_balance.tcl,                                                           writes each register clock pin's late arrival at SS less
                    tree_offsets.tcl,                                                          its clock's mean, and repairs the placement's setup to
                    place_offsets.tcl,                                                         the placement margin with those offsets as ideal
                    tree_sizes.tcl,                                                            latencies. Builds a second trial tree on a copy of that
                    apply_sizes.tcl                                                            placement (under trial_tree/sized/), repairs setup on it
                                                                                               to the placement margin by sizing alone, records that
                                                                                               slack for the margin table, and gives the placement the
                                                                                               new sizes, legalized.
4_1_cts, tree       cts.tcl                   3_5_tree_offsets.odb    4_1_cts_tree.odb         Moves each clock gate to its registers, builds the trees,
                                                                                               splits leaves over 40 um and leaves that an SRAM parts,
                                                                                               moves clock gates and buffers above the leaves out of the
                                                                                               SRAMs' pin bands, buffers each SRAM clock pin from two
                                                                                               levels above its nearest leaf and reorders the chains by
                                                                                               leaf.
4_1_cts, leaves     cts_leaf_balance.tcl      4_1_cts_tree.odb        4_1_cts_leaves.odb       Routes the design globally and adds delay buffers ahead of
                                                                                               each leaf more than 20 ps earlier than its branch's mean.
4_1_cts, balance    cts_balance.tcl           4_1_cts_leaves.odb      4_1_cts_balanced.odb     Routes the design globally and adds delay buffers ahead of
                                                                                               the clock branches that are early on that route.
4_1_cts, repair     cts_repair.tcl            4_1_cts_balanced.odb    4_1_cts.odb              Reads the SDC with the tree built, records the slack on
                                                                                               placement estimates, routes the design globally and
                                                                                               repairs setup and hold in func at SS and FF on that route,
                                                                                               in up to two rounds, each ending on a fresh global route.
4_1_cts, shift      shift_hold.tcl            4_1_cts.odb             4_1_cts.odb              Repairs hold with the shift constraints.
4_2_clock_route,    clock_route.tcl           4_1_cts.odb             4_2_clock_round0.odb     Routes the clock nets alone, globally (M5 to M7 above the
route                                                                                          leaves) and in detail, before any signal net has a route.
4_2_clock_route,    clock_route.tcl,          4_2_clock_round0.odb    4_2_clock_round2.odb     In two rounds, each on an extraction of the clock wires in
balance             extract_routed.tcl                                                         a session of its own: adds a delay buffer ahead of each
                                                                                               tx_clk leaf more than 10 ps before its branch's mean, and
                                                                                               delay buffers ahead of each branch's clock gate (or the
                                                                                               free tree's root) toward the latest branch's mean,
                                                                                               legalizes only the new buffers, and routes the nets that
                                                                                               they touch again, alone.
4_2_clock_route,    extract_routed.tcl,       4_2_clock_round2.odb    4_2_clock_route.odb,     Copies the last round's database, extracts its clock wires
report              clock_report_stage.tcl                            .spef                    and writes the clock report on that extraction.
5_1_global_route    global_route.tcl,         4_2_clock_route.odb     5_1_global_route.odb     Routes the signal nets globally round the clock wires with
                    clock_wires.tcl                                                            the layer adjustments, then, in a session of its own,
                                                                                               estimates (the clock nets' routes from their guides) and
                                                                                               repairs once when setup or hold is short, holding the
                                                                                               cells under clock wires in legalization.
5_1_repair          route_repair.tcl,         5_1_global_route.odb    5_1_repair.odb           Repeats design, setup and hold repair while either is short,
                    shift_hold.tcl,                                                            up to three rounds, and repairs hold with the shift
                    clock_wires.tcl,                                                           constraints; then, in sessions of their own on the saved
                    route_endpoints.tcl,                                                       database, writes its global-route estimate as SPEF, gives
                    merge_clock_spef.py                                                        the clock nets their sections of the clock route's
                                                                                               extraction, and on that records the worst setup slack and
                                                                                               writes the 200 worst endpoints.
5_2_route           detail_route.tcl          5_1_repair.odb          5_2_route.odb            Routes in detail every net without wires (all but the clock
                                                                                               nets), checks antennas and places fill.
5_3_eco, extract    extract_routed.tcl        5_2_route.odb           5_2_route.def, .spef     Writes the DEF and extracts with OpenRCX in a session of
                                                                                               its own, because extraction drops the router's patches.
5_3_eco, repair     eco.tcl, clock_slew.tcl,  5_2_route.odb           5_3_eco_unrouted.odb     Gives a tx_clk branch more than 5 ps after the registers'
                    clock_vt.tcl                                                               mean, and then a leaf whose latest register is more than
                                                                                               25 ps after it, the SLVT twins of their clock buffers
                                                                                               (same footprint, no wire changed). Repairs design rules,
                                                                                               sizes up the buffers of leaves whose clock pins are slow,
                                                                                               buffers clock nets whose pins exceed
                                                                                               the slew limit, repairs setup and hold on the extraction,
                                                                                               legalizes the changed cells, removes their nets' wires and
                                                                                               routes those nets globally. A repair that changes no cell
                                                                                               refills and writes 5_3_eco.odb without routing.
5_3_eco, route      eco_route.tcl,            5_3_eco_unrouted.odb    5_3_eco.odb              Routes in detail in a session of its own and refills. On
                    eco_stage.sh                                                               DRT-1231 it names the pins' nets (drt_pins.tcl), and the
                                                                                               next session, at most the third, routes them again too.
5_4_eco, extract    extract_routed.tcl        5_3_eco.odb             5_3_eco.def, .spef       Extracts the first ECO round's routing.
5_4_eco, repair     eco.tcl (round 2)         5_3_eco.odb             5_4_eco_func.odb         Repairs and routes again as the first round, only where a
                                                                                               slew, capacitance or clock-pin slew limit is broken, setup
                                                                                               is short of zero or hold short of the 6 ps kept for the
                                                                                               top.
5_4_eco, shift      eco_shift.tcl,            5_4_eco_func.odb        5_4_eco.odb              Times the func result in shift mode on its extraction (a
                    shift_liberty.tcl,                                                         new one where the func repair routed) and repairs hold
                    eco_edit.tcl                                                               where it is short of 8 ps; the new cells' nets are routed
                                                                                               as in the first round.
6_final             final.tcl                 5_4_eco.odb             6_final.odb, .def, .v    Writes the final database, DEF and netlist.
6_gds               KLayout def2stream        6_final.odb, .def       6_final.gds              Streams the DEF with the kit's cell GDS. The SRAMs stay
                                                                                               empty, because the kit has no layout for them.
==================  ========================  ======================  =======================  ==========================================================

The tree stage writes the reordered chain lists to cts_chains beside its
database, and the scan shift simulation of a later database reads them.
The tree repair, the repair stage and the ECO also write a count of hold
buffers by the kind of endpoint that they serve (SRAM, scan, port,
functional).

5.3 Modes in the repair stages
------------------------------

Every repair session times func alone, and hold in shift mode is repaired
in a session of its own after the tree and after the repair rounds on the
global route (shift_hold.tcl). That session reads copies of the Liberty
whose clock-gate arc carries no SE condition, as sign-off times them, so
that the gated registers are clocked in shift mode. In run r10 the stages
timed func alone, and the scan_in paths, which func holds by case
analysis, ended 20.7 ps short of hold at FF at sign-off. Loading both
modes as scenes of one OpenSTA session was tried first and left the func
clocks ideal (run r11's record, section 3). The clock reports and the
branch balance are also made in sessions of func alone.

5.4 Changes since run r10
-------------------------

The table below lists the changes made to the stages after run r10 and the
reason for each.

=================================================  ==================================================
Change                                             Reason
=================================================  ==================================================
tree stage in four sessions, repair with the SDC   port delays count from the registers' mean clock
read on the built tree                             arrival, which needs the tree in the database
hold repair in shift mode after the tree and the   r10: hold at the scan_in ports 20.7 ps short at FF
repair rounds
a BUFx4 beside each SRAM clock pin, driven from    r10: 138.1 ps clock-pin slew at TT on a leaf net
two levels above its nearest leaf                  that two capture SRAM pins had joined
clock gates at their registers' centroid and       r10: tx_clk arrivals spread over 149.0 ps on
delay buffers ahead of early branches              global-route parasitics
scan chains reordered by clock leaf                r10: the tree stage added 8,615 hold buffers
design repair with a 10% slew margin on the        r10: 44 pins over the 0.32 ns slew limit at SS
global route and a 10% slew and capacitance
margin in the ECO
placement margin 55 ps, global-route margin        r10: margins not covering their shifts (section 4)
15 ps, ECO hold margin 8 ps
=================================================  ==================================================

Run r11 was the first complete run with these changes (runs/r11_closure_pass.rst).

5.5 Changes since run r11
-------------------------

=================================================  ==================================================
Change                                             Reason
=================================================  ==================================================
a leaf whose registers lie on both sides of an     r11: 140.3 ps clock-pin slew at TT on an offsets
SRAM is split at the SRAM                          leaf whose net ran round capture SRAM 2
every global route, the incremental ones too,      r11: the offsets branch's net above its leaves
sets its layer ranges and resources in one         ran round capture SRAM 2 in M4 and M5 steps; held
procedure (route_resources.tcl), with the clock    to M5 to M7 on the same tree (trial grA), the
nets above the leaves on M5 to M7                  branch spread 65 ps instead of 139 ps
the branch balance reads its arrivals on a global  r11: branch means within 10 ps on the tree's
route of the whole design                          estimate, 30 ps apart on the sign-off extraction
a second ECO round (5_4_eco) on the extraction of  r11: 4 pins over the slew limit at SS on a net
the first round's routing                          that the ECO made and routed without extracting
the ECO's detailed route runs in sessions of its   r12: the router stopped with DRT-1231 on two
own; one stopped by DRT-1231 names the pins'       untouched pins, and routing again the nets of the
nets, and the next session routes them again too   cells within 3 um of each changed cell (commits
                                                   f8a4163 to baba3ab, now removed) did not prevent
                                                   it; 'signoff help closing' gives this remedy
the ECO sizes up the buffer of each leaf whose     r12: two register clock pins at 66.8 ps at TT on
register clock pins exceed 66 ps at SS             the routed extraction; no stage repaired them
the ECO buffers each clock net whose pins exceed   r12: two leaf-buffer inputs of one capture clock
288 ps at SS (the 320 ps limit less the ECO's      net at 326 ps at SS after the first ECO round;
10% margin), at the centroid of those pins         design repair leaves clock nets alone
an ECO round that changes no cell does not route   r12: the second round changed nothing and routed
                                                   the whole design again
=================================================  ==================================================

5.6 Changes since run r13
-------------------------

=================================================  ==================================================
Change                                             Reason
=================================================  ==================================================
the tree stage moves clock gates and clock         r12, r13: twelve such cells lay in the 16 um band
buffers above the leaves out of the 16 um band     beside an SRAM's pin edge, and the nets that they
beside each SRAM's pin edge (clear_pin_bands)      drove took global routes of 1.6 to 4.3 times their
                                                   half-perimeter; 426 registers on 18 leaves were
                                                   clocked 40 to 60 ps after the rest (run r13's
                                                   record, section 7.1; trial pb, section 8)
a leaf balance in a session of its own, before     trial pb: with the cells out of the bands, tx_clk's
the branch balance, on a global route: a leaf      leaves still spread from 462 to 553 ps on the
more than 20 ps earlier than its branch's mean     global route, the early ones near the root; the
gets delay buffers                                 branch balance does not reach inside a branch
the repair after the tree reads a global route of  r13: the repaired tree lost 174.2 ps of setup
the whole design; its first figure is still read   slack to the global route against a 35 ps margin;
on placement estimates                             trial pb 103.2 ps
=================================================  ==================================================

Run r14 ran these three changes (runs/r14_clock_leaves.rst).

5.7 Changes after run r14
-------------------------

=================================================  ==================================================
Change                                             Reason and outcome
=================================================  ==================================================
an SRAM parts a leaf when sinks beside both of     r14: a leaf of the offsets store with two registers
its opposite edges lie within its span; sinks      west of capture SRAM 2 and 23 east of and below it
beyond its ends go to the side of its centre line  passed the old rule; the two read 88.5 ps of
(macro_sides), commit f49ac6d; withdrawn in        clock-pin slew at TT. Run r15 ran it to the global
commit 21d6bb7                                     route: 31 leaves parted (r14: 25), but tx_clk
                                                   spread 100.4 ps there (r14: 70.3 ps), one
                                                   offsets-store leaf 70 ps late behind a net that
                                                   went round capture SRAM 2's north end
the ECO gives register clock pins still over       r14: the largest listed leaf buffer (BUFx16f)
66 ps at SS after the leaf buffer's sizing a       left the two pins over the limit in both ECO
buffer at their centroid (commit f49ac6d)          rounds. Run r16: eco_clkbuf16882 at (62.7, 45.2)
                                                   um, worst clock-pin slew 45.7 ps, sign-off's
                                                   clocks check passes
the ECO reads its extraction before its SDC        r14: the ECO read +8.5 ps of hold at FF and
(commit 21d6bb7)                                   sign-off +2.0 ps at the PCS ports, because the
                                                   SDC's reference register (at_mean_arrival) was
                                                   chosen on arrivals without parasitics. Run r16:
                                                   the ECO read +2.3 ps before its repair and
                                                   sign-off +7.7 ps after it
the tree stage's scan chain lists are among its    r16: restored without them, the stage kept another
outputs (commit 7921114)                           tree's lists, and the scan-shift check failed
=================================================  ==================================================

Run r16 ran the second and third on run r14's stage databases up to the
detailed route (runs/r16_port_hold.rst), and its sign-off passed; the
fourth was committed while it ran, and changes no stage's result.

5.8 Changes after release 1.0
-----------------------------

=================================================  ==================================================
Change                                             Reason and outcome
=================================================  ==================================================
each repair round of the tree stage ends on a      r17: the tree's last figure, on its incremental
fresh global route of the whole design, and a      route, read +1.8 ps and the next stage's fresh
second round (design repair with the 10% slew      route -110.4 ps; from the same database it read
margin, setup and hold) follows while that route   -83.2, +1.8, -10.7 and -10.6 ps. Run r18: -21.9
shows setup short of the margin or a slew limit    ps after the first round, -0.7 ps after the
broken (cts_repair_rounds = 2, commit 2786afd)     second, -2.0 ps at the global route's first
                                                   figure; the tree row is covered
the global route's setup repair aims 25 ps past    r18: lost 18.6 ps to the extraction against
zero, the largest shift that runs r10 to r18       15 ps. Run r19: left +26.5 ps, lost 22.8 ps;
measured (commit 39f959a)                          the row is covered
the second ECO round repairs shift-mode hold on    r18: +3.7 ps of shift hold at FF at sign-off on
its extraction after its func repair, to 8 ps      scan_in[6] to u_fifo_return.storage[155]/SI.
(eco_shift.tcl, commit 983d5d3)                    Run r19: +4.1 ps on the ECO's extraction, 2 hold
                                                   buffers, +7.4 ps at sign-off in both modes
placement's last repair times each register with   r19: placement lost 66.7 ps to the tree against
its offset on a trial tree built on a copy of the  its 55 ps margin. Run r20: +54.0 ps left, +0.2
placement (stage 3_5_tree_offsets, commit          ps at the tree's first figure, 53.8 ps lost; the
d601558)                                           row is covered. tx_clk's skew on the sign-off
                                                   extraction rose from 72.4 to 132.0 ps
placement ends with a sizing repair on a second    r27: placement lost 76.9 ps to the tree against
trial tree built on a copy of the repaired         its 55 ps margin. Run r30: +54.8 ps left on the
placement, its sizes then given to the placement   second trial tree, +30.8 ps at the tree's first
(tree_sizes.tcl, apply_sizes.tcl, commit 2e3551e)  figure, 24.0 ps lost; the row is covered
the global route's figures are timed on its saved  r27: 99 of 200 endpoints beyond 27 ps in the
database (route_endpoints.tcl, commit c7970bc)     slack correlation. Run r30: 51, largest +41.2
                                                   ps; the global-route row lost 9.0 of 25 ps
the global route's figures time the clock nets on  r30 at commit c7970bc: 51 misses, largest +41.2
the clock route's extraction                       ps. The same route at commit 44d10a3: see
(merge_clock_spef.py, commit 44d10a3)              runs/r30_release.rst, section 7
=================================================  ==================================================

Run r18 (runs/r18_tree_rounds.rst) ran the first from the tree stage on;
run r19 (runs/r19_eco_shift.rst) ran the first three from a clean clone,
run r20 (runs/r20_tree_offsets.rst) all four, and run r30
(runs/r30_release.rst) the last two from a clean clone.
