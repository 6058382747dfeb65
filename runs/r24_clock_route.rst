====================================================
Run r24: Clock Nets Routed in Detail Before Signals
====================================================

Run r24 is `make signoff FLOW_THREADS=8` in run r21's clone, checked out
at commit 3aae284. Every stage up to the tree stage (4_1_cts) was up to
date, unchanged in content from run r21, so run r24 is not a clean clone:
its tree is run r21's. The new stage 4_2_clock_route ran first at commit
e08ebfc, whose files for that stage are those of 3aae284; the global-route
stage then stopped on a script error (section 3) and everything from it on
ran at 3aae284. This is the eighth attempt on the tx_clk skew budget of
55 ps (txdsp Block Specification, section 8.3), and the first to meet it:
**53.8 ps** on the sign-off extraction. Its sign-off failed on two other
checks (section 4).

1 Why
=====

Up to run r21 the tree stage balanced the clock on a global route of the
whole design, and every later route moved the clock nets again. In run
r21 a net above five offsets-store leaves went round capture SRAM 2 from
the branch balance's route on, and tx_clk spread 129.3 ps on the
global-route stage's estimate and 132.0 ps at sign-off
(runs/r21_release.rst, section 6). Run r23's record (section 6) found
that the global router leaves a net that already has detailed wires as it
is and routes the other nets round them, and that run r21's balanced tree,
with its 597 clock nets routed in detail alone and extracted, spread
81.4 ps with the capture branch about 56 ps before the latest branch.

2 Probe: the whole design routed round the clock wires
======================================================

Before the stage was built, the database of that probe (run r21's tree,
clock nets routed in detail alone) was routed globally and then in detail
as a whole (runs/trials/clock_route/full_after_clock.tcl, 12 threads),
extracted by flow/platform/extract_routed.tcl and reported by
flow/scripts/clock_report_stage.tcl:

- The global route of the other nets had no overflow; the detailed route
  ended with 0 violations after 1,427 s (run r21's own detailed route:
  22 to 25 minutes).
- Of the 597 clock nets, 519 kept every route segment, as the DEFs before
  and after show (runs/trials/clock_route/defcmp.py); the other 78, the
  nets near the roots (clknet_0_*) among them, kept 67% of their segments
  on average.
- tx_clk spread 70.5 ps on that extraction, against 132.0 ps for the same
  tree in run r21; each branch within 41.3 ps, and the capture branch's
  mean 434.2 ps against 481.6 ps for the latest branch, so the branch
  balance was what was left.
- The probe's own comparison of wires and its clock report with the
  extraction read beside the global route's estimate were faulty; the
  script's header says how, and neither output is used here.

3 The change
============

Commit e08ebfc adds stage 4_2_clock_route (flow/scripts/clock_route.tcl,
txdsp Flow Bring-up Record, section 5.2; txdsp Block Specification,
section 8.1, step 7):

- The clock nets are routed alone, globally (M5 to M7 above the leaves)
  and in detail, before any signal net has a route.
- Two balance rounds follow, each on an extraction of the clock wires in
  a session of its own: a tx_clk leaf more than 10 ps before its branch's
  mean gets a delay buffer ahead of its driver, and a branch gets delay
  buffers ahead of its clock gate (or the free tree's root) toward the
  latest branch's mean, each buffer counted at 20 ps. Only the new buffers
  are legalized, and the nets that they touch are routed again alone.
- The global-route stage routes the signal nets round the clock wires in
  one session and estimates and repairs in another. In the session that
  routes, the estimate gave the wired clock nets no parasitics; read in a
  new session, it takes each net's route from its guides, the clock nets'
  from the clock route's (run r21's balanced tree read 492.2 ps of mean
  arrival and 80.5 ps of spread that way). The sessions that legalize run
  through flow/scripts/clock_wires.tcl, which locks every cell on a net
  with wires while the placer runs.
- The detailed route, unchanged, routes every net without wires.

Commit 3aae284 ends the routing session with `exit`: at e08ebfc the
global-route stage stopped after routing, since a script's top level
cannot `return`.

4 Results
=========

4.1 Stages
----------

==================================  =============  ===========  ==========  ===========
Stage                               tx_clk spread  Setup SS ps  Hold ps     Time
==================================  =============  ===========  ==========  ===========
4_2, clock wires alone, before      81.4 ps        --           --          335 s route
4_2, after two rounds (68 buffers)  44.9 ps        --           --          1,156 s
5_1, global route, before repair    --             -67.7        -12.1 (FF)  272 s
5_1, repair stage's estimate        52.4 ps        +26.2        +14.8 (FF)  114 s
5_2, ECO's extraction, before ECO   53.9 ps        -13.0        +0.7 (FF)   1,465 s
sign-off extraction (own report)    53.8 ps        +7.3         +8.1 (FF)   --
==================================  =============  ===========  ==========  ===========

The 4_2 figures are on extractions of the clock wires alone, with no
signal net routed; their timing is not meaningful and is left out. Round 1
added 28 leaf and 9 branch buffers, round 2 19 and 12. The clock-only
detailed routes ended with 0 violations each time (335, 375 and 356 s on
12 threads). Excerpts: runs/r24_excerpts.txt.

4.2 Sign-off
------------

`signoff run` on run r24's build: **SIGNOFF FAIL**, 26 checks passed,
failed gatesim and placement (excerpts).

- Setup func +7.3 / +228.2 / +291.3 ps at SS / TT / FF; hold in both modes
  +26.3 / +16.1 / +8.1 ps, which keeps the 6 ps left for the top; shift
  setup +512.1 / +645.2 / +718.0 ps; clock-pin slew 47.2 ps at TT.
- Own checks: tx_clk skew **53.8 ps, PASS** (at most 55, on the sign-off
  extraction; offsets store 19.9 ps, capture branch 36.9 ps and about
  12 ps late, free tree 40.8 ps; run r21: 99.6, 77.0 and 49.0 ps), link_clk 29.8 ps, leaf span 39.7 um, four-state, SLVT (0%),
  utilization 50.58%, scan shift (8 of 8 chains), layer capacitance
  (within 4.8%) pass. The slack correlation fails (30 of 200 endpoints
  out of the 27 ps limit or not timed, mean +13.1 ps, largest +71.5 ps;
  run r21: 35, +4.1, -42.4), and so does the margin table: the global route row lost 39.2 ps
  against its 25 ps margin (+26.2 ps on the repaired estimate, -13.0 ps on
  the ECO's extraction).
- Hold buffers after the ECO: 4,788 (run r21: 4,768).

4.3 The placement check: tap distance
-------------------------------------

Thirteen cells lay more than 30 um from a tap, the farthest 34.9 um. The
balance rounds of 4_2 locked the placed cells for legalization and then
released every locked cell, the tap cells among them, which are locked
from the floorplan on; the global-route stage's legalization then moved
taps. Commit 94c7d6b releases only the cells that the balance locked.

4.4 The gatesim check: a link_out word before reset
---------------------------------------------------

On the final netlist every test failed from seed 1 (it passed from seeds
2 and 3 and from all ones): at 1.723 ns, the first link_clk edge that the
bench samples, link_out_valid was high with a random word, and the bench
failed it as a word moved with no request outstanding. The cause read in
the RTL: link_out_valid is out_valid AND open (link_formatter), both from
flops without reset pins, and the link reset reaches them through the
two-flop synchronizer of reset_sync, which asserts synchronously; until
it has, their power-up values decide. The same bench binaries, run again
on seeds 1 to 12 for the config test, read:

- the RTL bench of run r24's sign-off: fails from seed 9 (at 4.923 ns,
  the same failure), passes from the other eleven;
- run r24's final netlist: fails from seed 1, passes from 2 to 12;
- run r21's final netlist (seeds 1 to 16): passes from all.

So the failure is the design's, not the layout's: which seed shows it
depends on how the simulator's random start values fall on the netlist.
The RTL is frozen; the weakness is listed in the README.

5 Weaknesses found
==================

- The buffer delay is counted at 20 ps, but round 1 moved the capture
  branch 81.8 ps with 3 buffers (27 ps each), so the latest branch's mean
  rose from 431.2 to 456.8 ps and round 2 buffered nearly every other
  branch: 68 delay buffers in all, and the mean tx_clk arrival on the
  sign-off extraction is 511.4 ps against 461.5 ps in run r21.
- In a session that ends an incremental global route, the estimate reads
  differently from a new session's: the global-route stage recorded
  -47.6 ps of setup and -35.9 ps of hold after its repair, and the repair
  stage's new session read +26.2 and +28.5 ps on the same database. The
  repairs ran before the incremental route ended; only the stage's
  "after" figures are affected, which the margin table does not read.
- The global route's estimate of setup was 39.2 ps optimistic against the
  ECO's extraction (margin 25 ps), against 15.0 ps in run r21.

6 What stands
=============

- tx_clk skew meets its budget on run r24, 53.8 ps, against 132.0 ps for
  release run r21; run r24 is not signed off, run r25 is.
- Run r25 is `make signoff FLOW_THREADS=8` in the same clone at commit
  94c7d6b, from the clock route on (every earlier stage up to date). Its
  balance rounds read the same branch means as run r24's, and the tap
  cells stayed locked. **SIGNOFF PASS**, 28 checks passed and six not
  applicable, gate-level simulation included (seeds 1 to 3 and all ones).
  Setup func +9.6 / +227.6 / +291.4 ps at SS / TT / FF, hold in both
  modes +26.7 / +16.3 / +8.2 ps, shift setup +514.7 ps at SS, clock-pin
  slew 48.0 ps, largest tap distance 12.4 um. Own checks: tx_clk skew
  **52.9 ps, PASS** (offsets store 19.9, capture branch 35.9, free tree
  37.7 ps), link_clk 29.7 ps, margin table PASS (global route 17.3 ps
  lost against 25, ECO -0.8 against 0), utilization 50.58%, layer
  capacitance, four-state and scan shift pass; the slack correlation
  fails (25 of 200 endpoints out of the limit or not timed, mean +12.1
  ps, largest +65.8 ps). Hold buffers after the ECO: 4,768. Excerpts:
  runs/r25_excerpts.txt. The link_out weakness of section 4.4 stands:
  seed 1 did not show it on this netlist.
