===============
txdsp Run Table
===============

Every run that decided something is listed below, with a record of its own
in this folder. Timing is tx_clk setup at SS with 5% OCV, 10% on the SRAMs
and the setup uncertainty. Hold, overflow and DRC are given once the clock
tree, global route and detailed route exist, and stand as "not run" before.
Area is the utilization with macros and taps over the core. Hold is the
worse of SS and FF, in func mode unless marked sh (shift). Runs r04 to r08
use the RTL of commit c58a1a8, and runs r09 to r14 the frozen RTL of
commit 955f45b, each with the flow of the commit given. The routed rows
of runs r12 to r14 are the ECO stage's own extraction of the detailed
route before any ECO change, and their DRC figures (*) are the router's
counts. Trials gc, pb and pb2 ran the tree and global-route stages of a
scratch copy of the flow on r12's placement; their rows are the
global-route stage after its repair. Run r13 is the release run, `make
signoff` from a clean clone with build/ empty, and rebuilt run r12's
layout byte for byte, the GDS but for header dates (runs/r13_release.rst). Run r14's tree row is read on
the tree stage's own global route, where earlier tree rows are on
placement estimates; trial t1 ran the tree's repair and the global-route
stage of a scratch copy of the flow on run r14's balanced tree
(runs/r14_clock_leaves.rst, section 7.3). Run r14's sign-off failed on
the clock-pin slew at TT (2 pins). Run r15 ran the tree and global-route
stages of commit f49ac6d and was stopped there; run r16 ran the ECO and
sign-off of commit 21d6bb7 on run r14's stage databases up to the
detailed route, restored with matching stamps, and its sign-off passed;
trial cb ran a scratch copy of that flow with the capture channels
blocked beyond a pin strip, from synthesis to the global route's repair,
and trial cb2 added buffers at the channels' mouths and was stopped in
the tree's repair; its row is the tree's route before that repair
(runs/r16_port_hold.rst). Run r17 is release 1.0, `make signoff` from a
clean clone of commit 3932d5d with build/ empty, which rebuilt run r16's
layout (runs/r17_release.rst); its tree row is the tree stage's last
figure, which read +1.8 ps there against run r14's -83.2 ps on the same
placement. Trial pm ran a clean clone of the same flow with a 70 ps
placement margin to the tree and was stopped there; its row is the
tree's last figure (runs/trial_pm_placement_margin.rst). Trial es timed
run r16's databases on altered estimates and has no row
(runs/trial_es_estimate.rst), nor has trial rt, which timed run r17's
databases on estimates with scaled resistance
(runs/trial_rt_resistance.rst), nor trial pd, which timed run r17's
placement and balanced tree (runs/trial_pd_placement_loss.rst). Run r18
ran `make signoff` in the working tree at commit 2786afd, whose tree
stage ends each repair round on a fresh global route, from run r16's
stages up to detailed placement (the same content as run r17's), so it
is not a clean-clone run; its tree row is the fresh route after the
second round (runs/r18_tree_rounds.rst). Run r19 is `make signoff` from
a clean clone of commit 983d5d3 with build/ empty, whose global route
repairs to a 25 ps margin and whose second ECO round repairs shift-mode
hold on its extraction (runs/r19_eco_shift.rst). Trial cu routed run r19's
5_1_repair.odb afresh with FastRoute and with CUGR; its rows are those
fresh routes, whose hold and TNS it did not read, and whose FastRoute
overflow its log does not hold (runs/trial_cu_cugr.rst). Trial sc timed
run r19's balanced tree with one clock pin moved and has no row
(runs/trial_sc_sync_clock.rst). Trial tl repaired run r19's placement
with the tree's clock offsets and built the tree's first three steps on
it; its row is the tree's first figure (runs/trial_tl_tree_latency.rst).
Run r20 is `make signoff` from a clean clone of commit d601558 with
build/ empty, whose placement is repaired with a trial tree's clock
offsets (stage 3_5_tree_offsets); its placement row is that stage's
figure with the offsets. Its first sign-off failed gate-level
simulation from a testbench fault, and run r20b is `make signoff` in the
same clone at commit d91a1b5, which mended the testbench, with every
flow stage up to date; its sign-off row is run r20's layout
(runs/r20_tree_offsets.rst). Run r21 is release 1.1, `make signoff`
from a clean clone of commit e935b1c with build/ empty, which rebuilt
run r20's stage databases byte for byte and passed sign-off by itself
(runs/r21_release.rst). Run r22 is trial m8, `make signoff` from a clean
clone of commit 42ee912, whose clock nets above the leaves may route on
M8; its detailed route stopped in three attempts in the same clone (the
last at commit dc7bace, whose row gives the router's count after its
first pass), and the three commits were reverted
(runs/trial_m8_clock_layer.rst). Run r23 is `make signoff` in run r22's
clone at commit 21c49c8, whose detailed route folds the M8 guides to M6,
from the detailed route on; the route was stopped after its ninth pass,
and its row gives the router's count then. Trial co (M8 kept for the
clock nets alone) routed run r22's tree twice; its row is the second
route before any repair (runs/r23_fold_guides.rst). Run r24 is `make
signoff` in run r21's clone at commit 3aae284, from the new clock-route
stage on (every stage up to the tree was up to date, unchanged from run
r21); its tx_clk spread 53.8 ps, within the budget, and its sign-off
failed on the tap distance and on gate-level simulation from one seed
(runs/r24_clock_route.rst). Run r25 is the same at commit 94c7d6b,
which mended the tap fault; it passed sign-off with tx_clk at 52.9 ps.
Run r26 is release 1.2, `make gds` from a clean clone of commit 53eeef0
with build/ empty, whose RTL closes the link port from the link_rst_n
pin, then `make signoff` in the same clone at commit 170f623 with every
stage up to date; its tree row is the tree stage's last figure, and its
sign-off passed once runs/signoff.csv was recorded again
(runs/r26_release.rst). Run r27 is release 1.3, `make gds` from a clean
clone of commit 9eaea47, stopped in its detailed route (row r27a, its
first global route) and continued in the same clone at commit 592b6e3
from the clock-route stage (runs/r27_release.rst). Trial pt resized run
r27's placement on its built tree and built the tree's first three steps
again on it; its row is that tree's first figure
(runs/trials/pt_placement_tree). Run r28 is run r27's clone continued at
commit 2eb6f06 from the first ECO stage, which moves a late clock
branch's buffers to SLVT (runs/r28_clock_vt.rst). Run r29 is release
1.4, the same at commit 49da87c, which moves the latest leaves' drivers
to SLVT too (runs/r29_clock_leaves.rst). Run r30 is release 1.5, `make
gds` from a clean clone of commit b655dac, started again in the same
clone at commit c7970bc from the tree stage, whose placement ends with a
sizing repair on a second trial tree; its global-route row is timed on
the saved database; at commit 44d10a3 that timing gives the clock nets
the clock route's extraction (row "global route, clk extr.", the same
database) (runs/r30_release.rst). The DRC figures marked * are the router's own
counts, not final ones: half way through its second pass when r07 was
stopped, and after its second pass in r08, whose timing is that of its
global route.

====  =======================  ====  =======  ========  ========  =========  =========  ===========  ==========
Run   Stage reached            TAPS  WNS ps   TNS ps    Hold ps   Overflow   DRC        Utilization  Commit
====  =======================  ====  =======  ========  ========  =========  =========  ===========  ==========
r01   synthesis                6-10  not run  not run   not run   not run    not run    not run      986f9a6
r02   detailed placement       8     +22.2    0         not run   not run    not run    48.5%        66862a7
r03   detailed placement       6     +21.0    0         not run   not run    not run    48.8%        986f9a6
r04   detailed placement       6     +21.5    0         not run   not run    not run    48.7%        fb68b0f
r05   detailed placement       6     +15.7    0         not run   not run    not run    49.0%        fb68b0f
r06   clock tree               6     +17.0    0         +10.5     not run    not run    not run      fb68b0f
r06   global route             6     +4.2     0         +0.8      0          not run    not run      fb68b0f
r07   detailed route (stop)    6     not run  not run   not run   0          21,209 *   not run      fb68b0f
r08   global route, trial a    6     -3.2     -16.6     -6.9      0          2,365 *    not run      9d3a4b6
r09   detailed placement       6     +51.8    0         not run   not run    not run    not run      9d3a4b6
r09   clock tree (stop)        6     +26.0    0         +11.6     not run    not run    not run      9d3a4b6
r10   detailed placement       6     +45.4    0         not run   not run    not run    not run      9829845
r10   clock tree               6     +36.1    0         +9.4      not run    not run    not run      9829845
r10   global route repair      6     +0.4     0         +0.1      0          not run    not run      9829845
r10   signoff, extracted       6     +3.3     0         -20.7 sh  0          0          51.6%        9829845
r11   detailed placement       6     +52.5    0         not run   not run    not run    48.9%        3708ecb
r11   clock tree               6     +36.4    0         +14.8     not run    not run    not run      3708ecb
r11   global route repair      6     +15.2    0         +15.0     0          not run    not run      3708ecb
r11   signoff, extracted       6     +2.8     0         +8.5      0          0          50.4%        3708ecb
r12   clock tree               6     +37.8    0         +12.6     not run    not run    not run      9f8e860
r12   global route repair      6     +15.2    0         +14.9     0          not run    not run      9f8e860
r12   detailed route, extr.    6     -9.8     -24.3     +5.2      0          0 *        not run      9f8e860
r12   global route, trial gc   6     -56.6    -275.4    +15.0     0          not run    not run      (scratch)
r12   signoff, extracted       6     +3.1     0         +9.7      0          0          50.7%        2599d25
r12   global route, trial pb   6     +15.4    0         +14.7     0          not run    not run      (scratch)
r12   global route, trial pb2  6     +14.2    0         +14.0     0          not run    not run      (scratch)
r13   clock tree               6     +37.8    0         +12.6     not run    not run    not run      85e67e2
r13   global route repair      6     +15.2    0         +14.9     0          not run    not run      85e67e2
r13   detailed route, extr.    6     -9.8     -24.3     +5.2      0          0 *        not run      85e67e2
r13   signoff, extracted       6     +3.1     0         +9.7      0          0          50.7%        85e67e2
r14   clock tree               6     -83.2    -2590.3   -2.4      not run    not run    not run      11bbc77
r14   global route, trial t1   6     +15.3    0         +14.4     0          not run    not run      (scratch)
r14   global route repair      6     +23.4    0         +15.0     0          not run    not run      11bbc77
r14   detailed route, extr.    6     +9.9     0         +5.8      0          0 *        not run      11bbc77
r14   signoff, extracted       6     +11.8    0         +2.0      0          0          50.4%        11bbc77
r15   clock tree               6     -35.8    -241.8    -8.5      not run    not run    not run      f49ac6d
r15   global route repair      6     +19.3    0         +14.9     0          not run    not run      f49ac6d
r16   signoff, extracted       6     +11.4    0         +7.5      0          0          50.4%        21d6bb7
r16   clock tree, trial cb     6     +23.0    0         +6.4      not run    not run    not run      (scratch)
r16   global route, trial cb   6     +24.1    0         +15.0     0          not run    not run      (scratch)
r16   clock tree (stop), cb2   6     -116.2   -740.5    -69.1     not run    not run    not run      (scratch)
r17   clock tree               6     +1.8     0         -5.1      not run    not run    not run      3932d5d
r17   global route repair      6     +23.4    0         +15.0     0          not run    not run      3932d5d
r17   detailed route, extr.    6     +9.9     0         +5.8      0          0 *        not run      3932d5d
r17   signoff, extracted       6     +11.4    0         +7.5      0          0          50.4%        3932d5d
r17   clock tree, trial pm     6     -26.3    -256.4    -7.4      not run    not run    not run      (scratch)
r18   clock tree               6     -0.7     -0.7      -9.7      not run    not run    not run      2786afd
r18   global route repair      6     +22.3    0         +14.3     0          not run    not run      2786afd
r18   detailed route, extr.    6     +3.7     0         +4.7      0          0 *        not run      2786afd
r18   signoff, extracted       6     +4.9     0         +3.7 sh   0          0          50.5%        2786afd
r19   clock tree               6     -0.7     -0.7      -9.7      not run    not run    not run      983d5d3
r19   global route repair      6     +26.5    0         +14.3     0          not run    not run      983d5d3
r19   detailed route, extr.    6     +3.7     0         +4.7      0          0 *        not run      983d5d3
r19   signoff, extracted       6     +4.9     0         +7.4      0          0          50.5%        983d5d3
r19   global route, cu FR      6     -26.0    not read  not read  not read   not run    not run      (scratch)
r19   global route, cu CUGR    6     -234.3   not read  not read  5,537      not run    not run      (scratch)
r19   clock tree, trial tl     6     +0.2     0.0       -77.4     not run    not run    not run      (scratch)
r20   placement, offsets       6     +54.0    0         not run   not run    not run    not run      d601558
r20   clock tree               6     -90.4    -1512.3   -10.3     not run    not run    not run      d601558
r20   global route repair      6     +25.0    0         +15.0     0          not run    not run      d601558
r20   detailed route, extr.    6     +10.0    0         +4.8      0          0 *        not run      d601558
r20   signoff, extracted       6     +11.6    0         +8.2      0          0          50.6%        d601558
r20b  signoff, extracted       6     +11.6    0         +8.2      0          0          50.6%        d91a1b5
r21   placement, offsets       6     +54.0    0         not run   not run    not run    not run      e935b1c
r21   clock tree               6     -90.4    -1512.3   -10.3     not run    not run    not run      e935b1c
r21   global route repair      6     +25.0    0         +15.0     0          not run    not run      e935b1c
r21   detailed route, extr.    6     +10.0    0         +4.8      0          0 *        not run      e935b1c
r21   signoff, extracted       6     +11.6    0         +8.2      0          0          50.6%        e935b1c
r22   clock tree               6     +35.4    0         +8.8      not run    not run    not run      42ee912
r22   global route repair      6     +35.7    0         +15.0     0          not run    not run      42ee912
r22   detailed route (stop)    6     not run  not run   not run   0          23,433 *   not run      dc7bace
r23   detailed route (stop)    6     not run  not run   not run   0          539 *      not run      21c49c8
r22   global route, trial co   6     -363.6   -16575.8  -50.1     0          not run    not run      (scratch)
r24   global route repair      6     +26.2    0         +14.8     0          not run    not run      3aae284
r24   detailed route, extr.    6     -13.0    -35.9     +0.7      0          0 *        not run      3aae284
r24   signoff, extracted       6     +7.3     0         +8.1      0          0          50.6%        3aae284
r25   signoff, extracted       6     +9.6     0         +8.2      0          0          50.6%        94c7d6b
r26   placement, offsets       6     +57.7    0         not run   not run    not run    not run      53eeef0
r26   clock tree               6     -67.7    not read  not read  not run    not run    not run      53eeef0
r26   global route repair      6     +25.1    0         +15.0     0          not run    not run      53eeef0
r26   detailed route, extr.    6     +9.6     not read  not read  0          0 *        not run      53eeef0
r26   signoff, extracted       6     +10.4    0         +8.3      0          0          50.5%        53eeef0
r27   placement, offsets       6     +52.3    0         not run   not run    not run    not run      9eaea47
r27   clock tree               6     -81.3    not read  not read  not run    not run    not run      9eaea47
r27a  global route repair      6     -39.3    not read  not read  0          not run    not run      9eaea47
r27   global route repair      6     +25.2    0         not read  0          not run    not run      592b6e3
r27   detailed route, extr.    6     +0.2     0         not read  0          0 *        not run      592b6e3
r27   signoff, extracted       6     +0.9     0         +8.4      0          0          50.9%        592b6e3
r27   clock tree, trial pt     6     +30.8    not read  not read  not run    not run    not run      (scratch)
r28   signoff, extracted       6     +0.9     0         +8.7      0          0          50.9%        2eb6f06
r29   signoff, extracted       6     +0.9     0         +8.7      0          0          50.9%        49da87c
r30   placement, sized tree    6     +54.8    not read  not run   not run    not run    not run      b655dac
r30   clock tree               6     -111.2   not read  not read  not run    not run    not run      c7970bc
r30   global route repair      6     +25.2    not read  +32.5     0          not run    not run      c7970bc
r30   global route, clk extr.  6     +27.7    not read  not read  0          not run    not run      44d10a3
r30   detailed route, extr.    6     +16.2    not read  +4.5      0          0 *        not run      c7970bc
r30   signoff, extracted       6     +17.8    0         +9.2      0          0          50.8%        c7970bc
====  =======================  ====  =======  ========  ========  =========  =========  ===========  ==========
