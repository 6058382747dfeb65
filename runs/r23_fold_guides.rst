===========================================================
Run r23: Clock Nets on M8 at the Global Route, Folded to M6
===========================================================

Run r23 is the flow of commit 21c49c8 in the clone of run r22 (trial m8,
runs/trial_m8_clock_layer.rst), `make signoff FLOW_THREADS=8`, started
at 06:37 UTC. Its stages up to the global route's repair are run r22's:
commit 21c49c8 gives them the same inputs as commit 42ee912, and the flow
found them up to date. It is not a clean-clone run. Its detailed route
did not converge and was stopped (section 4); commit 21c49c8 was
reverted, so the committed flow is again the release flow of commit
e935b1c. The scratch sessions of this record are in
runs/trials/m8_route/, each named in its section, and the lines that
they and run r23 printed are in runs/r23_excerpts.txt.

1 Why Run r22's Detailed Route Stopped
=======================================

Run r22's global route let the clock nets above the leaves use M8
(clock_route_layers M5-M8), and its detailed route stopped in three
attempts (runs/trial_m8_clock_layer.rst, section 4). Scratch sessions on
run r22's 5_1_repair.odb read why (m8_guides.tcl, and drt_range.tcl with
VARIANT base and obs, 6 threads, two optimization passes at most).

- The global route's guides put 304 nets on M8, with 361 guides on M8
  (1,064 with the via guides that reach it): 8 clock
  nets (7 driven by BUFx12, 1 by BUFx8) and 296 signal nets, among them
  40 driven by SRAMs, 36 by scan flops and 187 by buffers. The signal
  nets' range is M2 to M7, but the router grids every net up to the clock
  range's top, and its layer assignment put them on M8. Of the one signal
  net whose guides were read in full, the M8 segment runs from x = 77.5
  to 83.2 um at y = 39.3 um, over the east edge of capture SRAM 2
  (x = 82.5 um).
- With the router's range widened to M2 to M8 (as commit dc7bace did), a
  scratch detailed route repeated run r22's stop: 23,433 violations after
  the first pass, then DRT-0255 ("Maze Route cannot find path") in the
  first optimization pass, 9 times before it ended, on signal nets whose
  route box boundary points lay on M4 to M8, in route boxes from x =
  78.7 to 98.6 um, just east of capture SRAM 2.
- With M8 obstructed everywhere except under the 361 M8 guides (263
  obstructions), the same route ended the same way (24,818 violations,
  DRT-0255 6 times). So the stop does not come from nets leaving their
  M8 guides. The kit's M8 rules need 1.0 um from the grid's 1.6 um
  straps over a parallel run of 1.8 um, and V7 cuts 46 nm apart; which
  rule left the router without a path was not found.

2 Change: Guides above the Signal Range Folded Down
===================================================

Commit 21c49c8 keeps commit 42ee912's global route (clock nets above the
leaves on M5 to M8, with M8's tracks made in each routing session), and
the detailed route and the ECO's route call fold_guides
(flow/scripts/guides_fold.tcl) before the router. fold_guides moves each
guide on a layer above the signal range to the highest layer of the range
with the same direction (M8 to M6, the only horizontal layer over the
SRAMs), and ends each via guide that reaches M8 on M6 instead. The router
keeps its range, M2 to M7.

In a scratch session on run r22's 5_1_repair.odb (drt_range.tcl with
VARIANT fold, 12 threads), fold_guides moved the
1,064 guides of the 304 nets, none was left above M7, and a second call
moved none. The detailed route then passed the pass that had stopped:
23,440 violations after the first pass, 3,300 after the first
optimization pass (run r21: 20,769 and 2,469).

The global route still estimates those segments on M8, whose resistance
the flow's layer RC gives as M8's, and the routed design has them on M6.

3 Clock Nets Routed First (Probe)
=================================

The global route routes clock and signal nets together (GRT-0019, 597
clock nets), so a clock net above the leaves takes what capacity the
signal nets leave over an SRAM. A scratch session probed routing the
clock nets first, on run r21's 4_1_cts_balanced.odb with the flow's
layer ranges and resources (clock nets on M5 to M7), in three sessions of
clock_first.tcl:

- set_nets_to_route (grt::add_net_to_route) on the 597 clock nets routed
  them alone in 8 s (26,531 um).
- Routing the signal nets afterwards, in the same session, is not
  possible in this OpenROAD: after global_route -start_incremental, the
  first signal net marked for routing crashed the router in addDirtyNet
  (signal 11), since it holds only the nets of its last full route.
- On the clock nets' own routes, with no signal net routed, tx_clk spread
  80.5 ps (offsets store 20.0 ps, capture branch 32.3 ps, free tree
  54.2 ps); on a fresh route of all nets in the same session, 101.3 ps
  (offsets store 68.4, capture branch 61.0, free tree 53.3 ps). The
  capture branch's mean arrived 30 to 50 ps before the other branches on
  the clock nets' own routes, because the branch balance had balanced it
  against detoured routes.

The free tree's 54.2 ps is not a floor of the tree: its leaves were
balanced on the full route, and on the clock nets' own routes its 180
leaves arrive from 471.7 to 525.1 ps, the middle 80% within 482.0 to
511.3 ps. A tree balanced on the clock nets' own routes, with the final
design routed so that it repeats them, was not built, since the router
cannot route the signal nets after the clock nets.

4 Run r23's Detailed Route
==========================

The detailed route read the same 1,064 folded guides as the scratch
session and repeated its first two figures. It then stalled:

==========================  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====
Optimization pass           first   1       2       3      4      5      6      7      8      9
==========================  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====
Run r23, markers            23,440  3,300   2,134   580    558    556    547    543    539    539
Run r21, markers            20,769  2,469   1,584   20     0
==========================  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====

Of the 539 markers after the ninth pass, 233 were M6 shorts, 99 M6 and
54 M5 end-of-line keep-outs, 39 V5 cut spacings and 32 M6 spacings: the
folded segments on M6 over the SRAMs, where the global route had counted
M6 as full and had sent them to M8 for that reason. The run was stopped
at 07:26 UTC in the tenth pass, 48 minutes into the detailed route, since
two passes had moved it by nothing, and commit 21c49c8 was reverted.

5 Trial co: M8 for the Clock Nets Alone
=======================================

The signal nets on M8 are what the detailed router cannot take, on M8 or
folded to M6. A scratch session (corridor_route.tcl, with
clock_corridors.tcl) therefore kept M8 for the clock nets on run r22's
4_1_cts.odb: a first route found the clock nets' M8 guides (13 guides of
8 nets; 295 signal nets on M8 as well), each guide widened by one gcell
became a corridor, M8 was closed outside the corridors, and the design
was routed again.

- Obstructions on M8 outside the corridors (an earlier form of
  clock_corridors.tcl) changed nothing: the global
  router left M8's capacity whole (688,170 both times), since it reads
  obstructions only up to the signal range's top.
- Region adjustments of 1.0 that only met at their seams (another
  earlier form) took 90% of
  M8's capacity, and 355 signal nets used the rest; widened by a gcell to
  overlap, they took 98.3% (11,830 left), and 104 signal nets still took
  M8 inside the corridors.
- On that second route the design lost what M8 had given run r22:

===============================  ===============  ==================
Global route of r22's tree, SS   r22 (M8 shared)  corridors (trial)
===============================  ===============  ==================
worst setup slack, ps            +35.7            -363.6
worst hold slack at FF, ps       +8.7             -50.1
tx_clk spread, ps                58.1             133.2
offsets store, ps                18.9             105.1
capture branch, ps               44.8             118.4
free tree, ps                    54.6             78.2
===============================  ===============  ==================

The row of trial co in the run table is this second route. Run r22's
gain on the global route therefore came from the signal nets
that took M8 over the SRAMs as much as from the clock nets, and neither
can be kept: the detailed router stopped on M8 (section 1) and could not
fit those segments on M6 (section 4).

6 Clock Nets Routed in Detail First (Probe)
===========================================

The global router cannot route the signal nets after the clock nets in
one session (section 3), but it takes a net that already has wires as
routed. A scratch probe (clock_detail_first.tcl, in two sessions, 4
threads) used that on run r21's
4_1_cts_balanced.odb, with the flow's layer ranges (clock nets on M5 to
M7):

- PART=clocks: the 597 clock nets were routed globally alone, the other
  nets' 686,332 guides left from the tree stage's last route were
  cleared, and the detailed router, with 4 threads, routed the 597 clock
  nets alone in 900 s (2,186 markers after the first pass, then 6, 6
  and 0).
- PART=global: a global route of the whole design then left the guides
  of all 597 clock nets as they were and routed the other 59,178 nets,
  with no overflow, in 1 min 51 s. The clock wires counted as blockages:
  M6's capacity read 751,135 before adjustment, against 757,531 on the
  fresh route of section 3.
- The clock report on that route is not usable: the registers' mean
  arrival read 310.9 ps against 495.3 ps on the fresh route, as if the
  routed clock nets had no wire on the estimate.
- The database with the clock nets alone routed in detail was extracted
  by the flow's extraction (flow/platform/extract_routed.tcl), with no
  signal net routed and so no coupling to one, and the flow's clock
  report read on it (clock_report_stage.tcl at SS):

  ====================  =====  ======  ======  ======
  Branch                sinks  min ps  mean    spread
  ====================  =====  ======  ======  ======
  tx_clk, all           8154   354.2   407.1   81.4
  free tree             4294   391.0   408.7   36.6
  capture branch        784    354.2   370.8   28.0
  offsets store         768    396.8   404.5   14.3
  history, even         672    383.1   396.7   29.4
  link_clk              606    169.0   181.8   22.6
  ====================  =====  ======  ======  ======

  Inside each branch the arrivals lie within 37 ps; the 81.4 ps come
  from the capture branch arriving about 38 ps before the others, which
  the branch balance had set against detoured routes. The flow's
  detailed router may still move wires that it did not route itself.

This is the next step for tx_clk skew: a tree stage whose balance steps
read the clock nets routed in detail and extracted before any signal net
is routed, so that every later route works round the same clock wires.
If the branch balance brought the branch means together on such
routes, the spread would rest on the branches' own spreads, the largest
36.6 ps here against the 55 ps budget; that was not built or measured. It was not built: at 900 s for each detailed route of the clock
nets, it changes the tree stage's steps and time, and it would need a run
of its own.

7 What Stands
==============

- tx_clk skew stays in signoff/pending at run r21's 132.0 ps, with run
  r19's 72.4 ps the best. Trial m8, run r23 and trial co make the
  seventh attempt; the committed flow is the release flow.
- On the clock nets' own routes, run r21's balanced tree spreads 80.5
  ps, 54.2 ps of it in the free tree, whose leaves were balanced on the
  full route (section 3).
- Sign-off's drc check was run again on run r21's GDS with signoff 1.6d
  (`signoff run --only drc -j 3`): it judged the same 65 windows, with 0
  judged markers and 38,171 stock markers in 19 rules, so the 'tool:' row
  drc-windows stays as it was.
