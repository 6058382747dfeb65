=====================================================================
Run r30: Release Run with the Placement Sized on a Second Trial Tree
=====================================================================

Run r30 is `make gds FLOW_THREADS=8` from a clean clone of commit
b655dac with build/ empty, stopped once the tree stage had begun and
started again in the same clone at commit c7970bc, which found every
stage up to the placement up to date, then `make signoff` in that clone
at commit 279a6ec, which changes no flow input. At commit 44d10a3 the
global-route stage's last step times the saved database with the clock
nets on the clock route's extraction: `make gds` in the same clone ran
that stage again, wrote a database byte for byte the same (SHA-1
cd68962f) and found every later stage up to date, and `make signoff` ran
again there (section 7). The RTL is that of commit a8dfd44.

1 Why
=====

Issue: the layout of the RTL of commit a8dfd44 must cover every row of
the margin table, keep the slack correlation no worse than release run
r21's (35 endpoints beyond 27 ps, largest -42.4 ps) and tx_clk skew no
worse than run r26's 58.5 ps. Release 1.4 (run r29) met the skew on run
r27's stages continued from the ECO, but missed the placement row (76.9
ps lost against 55) and the correlation (99 endpoints), both from run
r27's stages, which no clean clone of the current flow had repeated.

2 Changes
=========

- Commit 2e3551e: the placement stage (3_5_tree_offsets) ends with a
  sizing repair on a second trial tree. After the repair with the first
  trial tree's offsets, the tree stage's first three steps build a tree
  on a copy of the repaired placement, setup is repaired on it to the
  placement margin by sizing alone (flow/scripts/tree_sizes.tcl), and
  the new sizes go to the placement, legalized
  (flow/scripts/apply_sizes.tcl). The margin table reads the sized
  tree's slack as the placement's figure. Trial pt had measured this
  step on run r27's stages (runs/r28_clock_vt.rst, section 7).
- Commit c7970bc: the global route's "after" figure and its 200 worst
  endpoints, which the margin table and the slack correlation read, are
  timed on the saved database in a session of their own
  (flow/scripts/route_endpoints.tcl). Trial ce found that the repair
  session, after its incremental global routes, had timed the clock nets
  routed in detail with their pin loads alone
  (runs/trial_ce_clock_extraction.rst).

3 Stages
========

==================  ============  ===============================================
Stage               Time          Note
==================  ============  ===============================================
1_synth             2.3 min       58,692 cells
3_1 to 3_4          3.5 min
3_5_tree_offsets    16.8 min      offsets repair +52.3 ps; second trial tree
                                  -24.6 ps, +54.8 ps after 201 cells resized
4_1_cts             46.7 min      first figure +30.8 ps; -111.2 ps at its end
                                  on its own global route
4_2_clock_route     26.2 min      two balance rounds
5_1_global_route    6.4 min       no overflow; -29.2 ps before its repair, -30.5
                                  ps after it in the repair session; the saved
                                  database read +25.2 ps in the next session
5_1_repair          3.5 min       +25.2 ps on the saved database, no round
                                  needed; the repair session read the same
5_2_route           34.8 min      0 violations
5_3_eco             37.3 min      extraction +16.2 ps; 13 clock buffers to SLVT;
                                  its detailed route took two sessions
5_4_eco             36.9 min      extraction -3.4 ps, one cell resized, +17.1
                                  ps; its detailed route took two sessions
6_final, 6_gds      0.4 min
==================  ============  ===============================================

The first ECO round's Vt step, from 5_3_eco.log::

    clock vt: tx_clk registers 461.7 to 531.2 ps, mean 488.7, spread 69.5
    clock vt: branch u_capture.u_gate.u_icg mean 510.8 to 491.5 ps
    clock vt: tx_clk registers 461.7 to 518.2 ps, mean 486.8, spread 56.5, 7 buffers swapped
    clock vt: tx_clk registers 461.7 to 511.5 ps, mean 486.7, spread 49.8, 6 leaf drivers swapped

4 Sign-off
==========

`make signoff` in the clone at commit 279a6ec: **SIGNOFF PASS**, 28
checks (six not applicable). `signoff run signoff/txdsp.toml --release`
on the same build from the project's checkout at commit 279a6ec, with
the locked limits compared: **SIGNOFF PASS**, 29 checks. Both passed
again at commit 44d10a3 (section 7). Run r30 at commit 44d10a3 is
release 1.5.

=======================================  ===================  ===================
Item                                     Run r29 (1.4)        Run r30 (1.5)
=======================================  ===================  ===================
setup func SS / TT / FF                  +0.9 / +225.7        +17.8 / +227.4
                                         / +290.5 ps          / +292.2 ps
hold func SS / TT / FF                   +29.2 / +15.7        +27.0 / +18.9
                                         / +8.7 ps            / +9.6 ps
hold shift SS / TT / FF                  +29.2 / +15.7        +27.0 / +18.9
                                         / +8.7 ps            / +9.2 ps
setup shift SS                           +547.8 ps            +540.7 ps
sign-off's own clock skew                45.0 ps              47.6 ps
port skew tx_clk SS (at most 45.2)       23.9 ps              23.9 ps
clock-pin slew TT (at most 60)           45.0 ps              45.7 ps
power, workload, TT                      73.0 mW              72.9 mW
IR drop                                  1.47%                1.47%
utilization                              50.91%               50.83%
SLVT instances                           49                   13
hold buffers after the ECO               5,577                5,416
=======================================  ===================  ===================

5 Own checks
============

- Pass: four-state reset, SLVT share (0.0%) and routed utilization
  (50.83%), scan shift (8 of 8 chains), layer capacitance (within 3.8%),
  link_clk skew 33.1 ps, leaf span 38.1 um, 15 of 15 views read back.
- **tx_clk skew: PASS, 49.4 ps** on the sign-off extraction against the
  55 ps budget, from 461.6 ps (the table engine's shadow branch) to
  511.0 ps (the free tree).
- **Margin table: PASS**, every row covered:

  ============  ==========  ========  ========  ========
  Stage         Margin ps   Left ps   Next ps   Lost ps
  ============  ==========  ========  ========  ========
  placement     55.0        +54.8     +30.8     +24.0
  clock tree    35.0        -111.2    -29.2     -82.0
  global route  25.0        +25.2     +16.2     +9.0
  ECO           0.0         +17.1     +17.8     -0.7
  ============  ==========  ========  ========  ========

  Hold kept at FF for the top: +9.6 ps in func, +9.2 ps in shift (6 ps
  kept).
- **Slack correlation: FAIL**, 51 of 200 endpoints beyond 27 ps, mean
  +11.6 ps, largest +41.2 ps. Every miss has sign-off slack above the
  global route's; 42 lie in u_ffe (most in u_ffe.u_offsets.offsets),
  6 in u_tables and 3 in u_accum. Against release run r21 (35, largest
  -42.4 ps) the count is worse and the largest difference smaller; run
  r27 had 99, largest +68.7 ps.

=====================  ============  ============
Own check              Run r29       Run r30
=====================  ============  ============
tx_clk skew            46.3 ps       49.4 ps
placement row, lost    76.9 ps       24.0 ps
correlation misses     99            51
=====================  ============  ============

6 Not Run or Not Met
====================

- The slack correlation misses (above, and with 13 endpoints at commit
  44d10a3, section 7).
- The global-route repair session times the clock nets routed in detail
  with their pin loads alone after its incremental routes, so its repairs
  work on another timing than the stage's recorded figure; repairs on a
  SPEF with the clock route's extraction were not tried.
- The drc check ran again alone on run r30's GDS (`signoff run --only
  drc`): PASS, the same 65 of 325 windows, 0 judged markers. No seed and
  no stand-in (make drc-unjudged) ran on this GDS.
- runs/signoff.csv is the file recorded for run r27; the record check
  passed on it for run r30.

7 Commit 44d10a3: Clock Nets on Their Extraction at the Global Route
=====================================================================

Trial ce (runs/trial_ce_clock_extraction.rst) read 13 misses on run
r30's global route when the clock nets take their sections of the clock
route's extraction (4_2_clock_route.spef). Commit 44d10a3 makes that the
stage's timing of the saved database. `make gds FLOW_THREADS=8` in the
clone ran 5_1_repair again (177 s); its database was byte for byte the
one before, and 5_2_route to 6_gds were up to date. The record of
5_1_repair now reads::

    before   25.2
    session  25.2
    estimate 25.2
    after    27.7

`make signoff` in the clone at commit 44d10a3: **SIGNOFF PASS**, 28
checks. `signoff run signoff/txdsp.toml --release` from the project's
checkout at commit 44d10a3: **SIGNOFF PASS**, 29 checks. The sign-off
figures of section 4 are unchanged. Own checks:

- **Slack correlation: FAIL**, 13 of 200 endpoints beyond 27 ps, mean
  -5.7 ps, largest -39.3 ps (release run r21: 35, largest -42.4 ps).
- **Margin table: PASS**; the global-route row now reads +27.7 ps left,
  +16.2 ps on the extraction, 11.5 ps lost against 25. The other rows
  and the hold rows are those of section 5.
- tx_clk skew 49.4 ps and link_clk 33.1 ps (PASS), layer capacitance,
  SLVT share, scan shift and four-state reset pass; 15 of 15 views read
  back.
