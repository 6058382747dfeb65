========================================================================
r15 and r16: the Leaf Split at the Global Route, and the ECO's Port Hold
========================================================================

1 Runs
======

Both runs ran in the repository's own tree with build/ a link to a folder
under /var/cache, TAPS = 6 and `FLOW_THREADS=8` (12 threads for the
detailed route and the ECO rounds), on the frozen RTL of commit 955f45b.

==========  =====================================  ==========================================
Run         What ran                               Flow
==========  =====================================  ==========================================
r15         `make grt`: the tree stage (made       f49ac6d: the leaf split of section 5.7 of
            earlier with the same flow),           the flow record (an SRAM parts a leaf
            the global route and its repair        when sinks beside both opposite edges lie
                                                   within its span) and the ECO's buffer for
                                                   slow register clock pins
r16         `make signoff`: both ECO rounds, the   21d6bb7: the leaf split back to run r14's
            GDS, `signoff run`, the own checks,    rule, and the ECO reads its extraction
            the views, the technology lists and    before its SDC (section 3)
            the placement picture
==========  =====================================  ==========================================

Run r15 was judged at the global route and not taken further (section 2).
For run r16, the stage databases of run r14 from 4_1_cts to 5_2_route,
their logs, reports and stamps, kept beside the build folder on this
machine, were copied back into build/flow. Every input of those stages at
commit 21d6bb7 has the content that it had at commit 11bbc77, which made
them, so their stamps matched and `make signoff` ran from 5_3_eco on
(`[4_1_cts] up to date` to `[5_2_route] up to date` in its output). The
flow repeats a stage byte for byte from the same inputs (run r13 rebuilt
run r12's layout so), but a run from a clean clone of commit 21d6bb7 has
not been made. The tree stage's scan chain lists (cts_chains) were not
among its listed outputs and were not copied back; section 4 gives what
that did to the scan-shift check, and commit 7921114 lists them.

=================  =============  =========================================
Stage              Time           Note
=================  =============  =========================================
5_1_global_route   13.2 min       run r15
5_1_repair         6.1 min        run r15
5_3_eco            66.1 min       run r16; first round, two route sessions
5_4_eco            2.3 min        nothing to repair, no route
6_final, 6_gds     0.6 min
signoff run        about 17 min
own checks         about 6 min
views and lists    about 20 min
=================  =============  =========================================

2 Run r15: the Leaf Split Judged at the Global Route
====================================================

The tree stage with the new leaf split parted 31 leaves at SRAMs (r14:
25) and ended at -35.8 ps of setup on its own route (r14: -83.2 ps), with
tx_clk spread 54.7 ps on placement estimates (r14: 73.9 ps). At the global
route:

======================================  =============  =============
Figure                                  r14            r15
======================================  =============  =============
setup at SS, before the stage's repair  -110.4 ps      -55.0 ps
setup at SS after 5_1_repair            +23.4 ps       +19.3 ps
hold at FF after 5_1_repair             +15.0 ps       +14.9 ps
tx_clk spread (clock report)            70.3 ps        100.4 ps
hold buffers after 5_1_repair           4,168          4,093
overflow                                0              0
======================================  =============  =============

The spread grew by 30 ps, and one leaf makes it: the 24 registers of
clknet_leaf_2_u_ffe.u_offsets.store_clk, in the channel between capture
SRAMs 1 and 2 (x 52.6 to 60.5 um), arrive at 570.2 to 573.5 ps against
their branch's mean of 500.9 ps (488.6 to 489.8 ps on the tree stage's
placement estimate). A scratch session on the stage database read the
clock path to one of them: the leaf buffer's stage took 118.8 ps on the
global route against 67.6 ps on placement estimates. The net above it,
clknet_2_1_0_u_ffe.u_offsets.store_clk, is driven from (100.1, 53.9) um,
east of capture SRAM 2, and its guides (288.9 um for a half-perimeter of
90.2 um) go north on M7 beside the SRAM's east edge, across the die's top
margin on M6 at y = 126 um, above the SRAM's north end, and back south on
M5 in the channel. No guide crosses the SRAM on M5 to M7 within its
height. The odb holds no obstruction over the SRAM above M4 (the SRAM's
own obstructions are M1 to M4, the grid's straps are those of the core),
so the detour is most likely the global router's answer to M6 demand
over the SRAM, the only horizontal layer there that signals may use,
where the nets of the FFE cells in the channel cross too; the router's
capacity and demand over the SRAM were not read. The same crossing took
data nets below the SRAM in run r14.

The new rule split more leaves but did not keep the nets above them from
crossing the SRAM; the spread grew, so the rule went back to run r14's
(commit 21d6bb7), as the previous record had set as the test. The two
registers that broke the clock-pin slew limit in run r14 are handled by
the ECO's buffer for slow register clock pins, which stays (section 3).

3 Run r16: the ECO
==================

3.1 Port hold read as sign-off reads it
---------------------------------------

In run r14 the ECO read +8.5 ps of hold at FF, and sign-off +2.0 ps at
pcs_sym[47] to u_precoder.symbol[47]. The SDC budgets the ports against the
register whose clock arrival lies nearest the mean (at_mean_arrival, from the
sign-off command's SDC procedures), and that register is chosen when the SDC is read.
Sign-off reads the extraction first; the ECO read its SDC first, in
load_stage, and its extraction after. Scratch sessions on run r14's
sign-off database and sign-off's FF extraction read the hold slack of
that path:

=============================================  ==================  ==========
Session                                        Reference register  Hold at FF
=============================================  ==================  ==========
FF alone, SDC before the extraction            u_adapt.            +6.7 ps
                                               held_report[8],
                                               232.0 ps
FF alone, sign-off's sequential libraries,     the same            +6.7 ps
SDC before the extraction
FF alone, extraction before the SDC            u_ffe. ... .        +2.0 ps
                                               offset_s5[3],
                                               227.3 ps
SS and FF, extraction before the SDC           (FF corner)         +2.1 ps
sign-off (func, FF)                            offset_s5[3]        +2.0 ps
=============================================  ==================  ==========

The ECO now reads the extraction inside the read_sdc call that load_stage
makes (eco.tcl). Its first round read +2.3 ps at FF before repair, where
run r14's had read +5.8 ps from the same database, and put 51 hold
buffers on the port paths; sign-off then read +7.7 ps (func) and +7.5 ps
(shift) at FF. The tree and global-route stages still read their SDC
before their parasitics, so their port budgets count from a register
chosen on arrivals without parasitics; their repairs are not the last.

3.2 ECO figures
---------------

::

    eco: extracted
    ss setup WNS 9.9 ps, hold WNS 23.7 ps
    ff setup WNS 318.9 ps, hold WNS 2.3 ps
    [INFO RSZ-0038] Inserted 29 buffers in 23 nets.
    eco: clkbuf_leaf_26_u_ffe.u_offsets.store_clk from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L for its clock-pin slew
    eco: clkbuf_leaf_26_u_ffe.u_offsets.store_clk from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for its clock-pin slew
    eco: clock pins behind clkbuf_leaf_26_u_ffe.u_offsets.store_clk (BUFx16f_ASAP7_75t_L) exceed 66 ps, and no larger size is listed
    eco: eco_clkbuf16882 at (62.7, 45.2) drives 2 pins of clknet_leaf_26_u_ffe.u_offsets.store_clk over 66 ps
    [INFO RSZ-0032] Inserted 51 hold buffers.
    eco: after repair
    ss setup WNS 9.9 ps, hold WNS 23.7 ps
    ff setup WNS 317.8 ps, hold WNS 8.1 ps
    eco: 82 cells new or resized, 155 nets routed again
    (second round)
    ss setup WNS 10.1 ps, hold WNS 23.3 ps
    ff setup WNS 316.7 ps, hold WNS 8.0 ps
    eco: round 2 reads 0 limit violations, setup 10.1 ps, hold 8.0 ps
    eco: round 2 has nothing to repair

4 Sign-off and Own Checks
=========================

`signoff run signoff/txdsp.toml`, as `make signoff` called it: **SIGNOFF
PASS**, 29 checks passed, frozen, antenna, rebuilt, levels and faults not
applicable (runs/r16_signoff.txt). The clocks check, which failed run r14
on two register clock pins at TT (88.5 ps), passed: the worst clock-pin
slew is 45.7 ps.

=====================================  ================================  ================
Figure                                 r16                               r14
=====================================  ================================  ================
setup, func, SS / TT / FF              +11.4 / +225.2 / +316.4 ps        +11.8 / +225.2 /
                                                                         +318.6 ps
hold, func, SS / TT / FF               +23.3 / +16.8 / +7.7 ps           +23.3 / +11.6 /
                                                                         +2.0 ps
hold, shift, SS / TT / FF              +23.2 / +14.9 / +7.5 ps           +23.3 / +11.6 /
                                                                         +2.0 ps
setup, shift, SS                       +517.9 ps                         +517.9 ps
clock-pin slew (worst)                 45.7 ps                           88.5 ps at TT
tx_clk skew, sign-off's figure         71.9 ps                           71.7 ps
port skew                              25.8 ps                           25.9 ps
utilization                            50.39%                            50.37%
power                                  72.5 mW (44.4 mW SRAMs)           72.5 mW
static IR drop                         1.47% (10.3 mV)                   1.47%
DRC                                    0 judged markers on 65 of 325     the same
                                       windows, 38,003 stock markers
LVS                                    passes                            passes
=====================================  ================================  ================

The project's own checks on the same run:

======================  =======  ====================================================
Check                   Verdict  Figure
======================  =======  ====================================================
four-state reset        PASS     3 of 3 outputs known
SLVT share              PASS     0.0% (limit 32%)
utilization             PASS     50.39% against 52%, tolerance 2 points
scan shift              FAIL,    as run by make signoff: chains 1 to 4 failed (841,
                        then     1069, 56 and 1153 flops wrong, every scan_out bit
                        PASS     right); the chain lists beside the database were
                                 run r15's tree's, not run r14's (section 1). With
                                 run r14's lists copied back, the same check on the
                                 same database passed 8 of 8 chains
layer capacitance       PASS     within 4.5% (M3) on 10,241 nets over 20 um
slack correlation       FAIL     23 of 200 endpoints beyond 27 ps, largest +52.9 ps,
                                 mean +7.2 ps (r14: 20, +53.7, +7.8)
margin table            FAIL     placement lost 66.7 ps against 55; tree, global
                                 route and ECO covered; hold at FF kept for the top
                                 (func +7.7, shift +7.5 against 6 ps)
clock budget            FAIL     tx_clk 77.2 ps against 55; link_clk 29.6 ps and
                                 every leaf within 40 um pass
======================  =======  ====================================================

The margin table as the check printed it::

    stage         margin ps  left ps  next ps  lost ps  covered
    placement          55.0    +52.5    -14.2    +66.7       NO
    clock tree         35.0    -83.2   -110.4    +27.2      yes
    global route       15.0    +23.4     +9.9    +13.5      yes
    ECO                 0.0    +10.1    +11.4     -1.3      yes

    hold at FF      kept ps  signoff                       kept
    func                6.0     +7.7                        yes
    shift               6.0     +7.5                        yes

Of the 23 correlation misses, 16 are offsets-store registers (offsets[36]
to [41] +51.1 to +52.9 ps, [60] to [65] +34.6 to +35.7 ps, four read 28
to 29 ps better on the global route), then three accumulator SRAM write
pins, one capture read-data register, u_tables.u_gate_coef.u_icg/ENA
(+43.1 ps), one table operand and one FFE entry register (-36.6 ps):
mostly the kinds of endpoint that missed in run r14 (20 misses there, 12
of them offsets-store registers), whose route this is.

`make views` built the 15 views from run r16's database and read each
back (15 of 15); the port table compares the Liberty models with
sign-off at the same ports. `make tech-lists` and `make picture` ran. The
metal picture, runs/img/r16_layout.png, was drawn from the GDS by
flow/scripts/layout_picture.py; the placement by unit differs from run
r14's picture (runs/img/r14_units.png) only by the ECO's 80 new cells.

5 Clocks and Hold Buffers
=========================

The clock report on sign-off's SS extraction: tx_clk registers 77.2 ps
apart, link_clk 29.6 ps, the largest leaf 39.7 um across
(clkbuf_split_18_net, 433 leaves). Each SRAM against the mean of the flops
that exchange data with it: accumulator SRAMs -26.4 and -26.2 ps, capture
SRAMs +5.7, +17.3 and +19.9 ps, history SRAMs -2.3, -3.3 and -2.9 ps.

Hold buffers after the ECO, by the endpoints they serve:

======================  =========  =======  =======
Class                   Endpoints  Buffers  r14
======================  =========  =======  =======
sram                    579        2,803    2,803
scan                    517        506      506
port                    211        283      233
functional              399        265      265
port+functional         .          168      168
scan+functional         .          14       14
scan+port+functional    .          13       13
sram+scan               .          167      167
total                   1,706      4,219    4,169
======================  =========  =======  =======

6 Trial cb: Blocking the Capture Channels beyond a Pin Strip
============================================================

Sections 2 and run r14's record trace the detours to the gaps between the
capture SRAMs, which the floorplan (txdsp Block Specification, section
7.2: the capture SRAMs as columns with pin channels) leaves to the
capture logic, but which the placer fills with FFE cells whose nets go
east. Trial cb ran a scratch copy of the flow at commit 21d6bb7 with one
change, in guides.tcl (after the taps, so that no row is cut): a hard
placement blockage over each gap between two capture columns from 5 um
beside the western SRAM's pins to 1 um short of the eastern SRAM's halo,
from the SRAMs' south ends to the core's top (24.9 to 33.0 um and 56.7 to
64.8 um). A first form in floorplan.tcl cut the rows at the blockage,
and the end caps that tapcell put there failed the placement check
(DPL-0004, 632 cells). The trial ran synthesis to the global route's
repair on 4 threads; its placement is in runs/img/cb_units.png, and
the code of both trials in runs/trials/cb_capture_channels.tcl.

=====================================  ============  ============
Figure                                 r14           trial cb
=====================================  ============  ============
setup after placement                  +52.5 ps      +55.5 ps
tree: setup on its route, pre-repair   -112.9 ps     -48.8 ps
tree: setup after its repair           -83.2 ps      +23.0 ps
tree: hold at FF after its repair      -2.4 ps       +6.4 ps
tree: hold buffers                     3,259         3,246
global route: setup before repair      -110.4 ps     +8.8 ps
setup after 5_1_repair                 +23.4 ps      +24.1 ps
tx_clk spread, tree (placement)        73.9 ps       97.2 ps
tx_clk spread, global route            70.3 ps       117.1 ps
hold buffers after 5_1_repair          4,168         3,942
=====================================  ============  ============

The tree stage ends positive on its own route for the first time since
the tree's repair moved to a route, and the global route loses 14.2 ps
from the tree's figure (r14: 27.2 ps). The spread grew, and the capture
branch makes it (448.2 to 565.3 ps): the capture clock gate sits at
(121.6, 56.6) um among the FFE, and clknet_2_1_0_u_capture.pipeline_clk,
driven from (100.1, 65.5) um, reaches leaves in the pin strips and west
of capture SRAM 0 (x 22 to 47 um) over a half-perimeter of 173.1 um, its
guides 316.4 um long; its five leaves there arrive 554 to 565 ps. One net
above the leaves, clknet_2_3_0_u_capture.pipeline_clk, also drives a
register directly over 120.3 um. The trial is not taken into the flow
yet: the blockage removes the FFE's crossings, and the capture branch's
own crossing of the capture SRAMs is the next cause to work on.

Trial cb2 added one change to trial cb, in the tree stage after the pin
bands are cleared: the leaf buffers inside a capture channel get, branch
by branch, a buffer of their own at the channel's south mouth, 2 um below
the SRAMs, so that the net above them would come up the channel rather
than across an SRAM. It made seven such buffers for 14 leaf buffers
(three in the western channel, four in the eastern). The tree got worse
before its repair, and the trial was stopped during the repair:

=========================================  ============  ============
Figure                                     trial cb      trial cb2
=========================================  ============  ============
leaf means, farthest from its branch mean  53.6 ps       85.7 ps
setup on placement estimates, pre-repair   -25.3 ps      -37.1 ps
setup on the tree's route, pre-repair      -48.8 ps      -116.2 ps
=========================================  ============  ============

Which leaf arrived 85.7 ps late was not read. The likely cause is the
extra stage and the leaf nets up to 80 um along the channel, whose delay
the balance, which only adds delay to early leaves, cannot take back.

7 DRC Draws (Review Finding RV-04)
==================================

Sign-off's drc check judges a draw of 65 of the die's 325 windows. Seeds
2 to 19 (`signoff run signoff/txdsp.toml --only drc --seed N -j 4 --out
build/signoff/drc_seedN`) ran on run r16's GDS after `make signoff`,
three at a time, 19 to 27 minutes each. Every draw passed with 0 judged
markers; each left 36,081 to 39,977 markers in 17 to 20 rules that stock
blocks break too, which the check does not judge. `make drc-windows`
counted the windows that the draws judged together:

===============  ==================  ==============
Draws            New windows         Windows so far
===============  ==================  ==============
sign-off         65                  65
seeds 2 to 4     41, 38, 23          167
seeds 5 to 9     18, 14, 12, 8, 6    225
seeds 10 to 13   5, 4, 4, 4          242
seeds 14 to 19   1, 1, 2, 3, 3, 1    253
===============  ==================  ==============

253 of the 325 windows have been judged and 72 have not
(build/signoff/drc_windows_missing.txt): 14 of the 17 windows that lie
wholly over an SRAM, 40 of the 94 that an SRAM covers in part, and 18 of
the 214 without an SRAM. The draws favour windows without SRAMs, so
further seeds add one to four windows each. The GDS is run r16's, not a
release run's; a release run that rebuilds the same layout changes only
the dates in the GDS headers, as run r13 showed, but that has not been
checked for run r16.

8 What Stands
=============

- Run r16 passes sign-off with the hold for the top kept; its stages up
  to the detailed route are run r14's, restored, so it is not a release
  run. The release run is `make signoff` from a clean clone of commit
  7921114 or later with build/ empty.
- tx_clk skew (77.2 ps), the slack correlation (23 of 200) and the
  placement row of the margin table (66.7 ps against 55) fail; the
  pending rows give their causes.
- Next: the capture branch's crossing of the capture SRAMs with the
  blockage of trial cb; the placement margin from the measured shifts
  (57.3, 66.7 and 66.7 ps in runs r13, r14 and r16), as the margin item
  of the closure asks once the shifts are reduced at their cause.
