========================================================
Trial cu: Another Global Router's Trees for the Estimate
========================================================

1 What Ran
==========

The slack correlation check (txdsp Block Specification, section 8.2: the
global-route slack of the 200 worst endpoints within 27 ps of the
extracted slack) fails in run r19 on 30 endpoints, largest +57.1 ps,
mean +7.0 ps. Trial rt (runs/trial_rt_resistance.rst) found the spread
in the data paths, where the global route's trees put 12 to 21% less
resistance between driver and sink than the routed trees, with each
sink scattering by 14 to 26%, and listed as not tried an estimate whose
trees come closer to the detailed router's. This trial is the third
attempt on the item: the estimate taken from the trees of another global
router, CUGR, which OpenROAD's global_route runs with -use_cugr.

It changes no flow file. runs/trials/cu_cugr/router_slack.tcl ran in a
scratch folder, 3 threads each, at SS in func mode, with the settings,
constraints and fitted layer RC of commit 983d5d3, on run r19's
5_1_repair.odb: it timed the flow's 200 endpoints on the global route
that the database holds, then routed the whole design afresh, once with
FastRoute (the flow's router, 50 congestion iterations) and once with
CUGR, both with the flow's layer ranges and resources, and timed them
again on each. runs/trials/es_estimate/compare.py counted each against
the extracted column of run r19's slack correlation table. The endpoint
loop that router_slack.tcl shares with trial es's endpoint_slack.tcl
stands in runs/trials/endpoint_slacks.tcl; endpoint_slack.tcl, run on
run r19's final database and SS extraction before and after that move,
wrote the same file byte for byte, and router_slack.tcl's first output
repeated likewise.

2 Figures
=========

=====================================  ======  ========  ======  =====  ==========  =========
Estimate                               Beyond  Largest   Mean    SD     Worst       Slew pins
                                       27 ps   ps        ps      ps     setup ps    over
=====================================  ======  ========  ======  =====  ==========  =========
saved route (the flow's, incremental)  30      +57.1     +7.0    19.6   +26.5       --
FastRoute, fresh                       73      +62.5     +3.5    28.0   -26.0       71
CUGR, fresh                            135     +203.8    +60.7   51.8   -234.3      807
=====================================  ======  ========  ======  =====  ==========  =========

The saved route reproduces the check's figures exactly. CUGR finished
in under a minute but left 15,808 nets with overflow after its maze
stage (5,537 of total wire overflow, the bottleneck on the third routing
layer): its trees detour round full gcells, and its estimate reads the
endpoints 60.7 ps worse than extraction on average, with 2.6 times the
spread. A fresh FastRoute of the same database spreads 1.4 times as
much as the saved route, because the detailed router followed the saved
route's guides, not the fresh route's.

3 What Stands
=============

- A tree from another router does not bring the estimate nearer the
  routed design: CUGR leaves overflow on this die with the flow's layer
  ranges, and its estimate misses 135 of 200. Routing CUGR's guides in
  detail was not tried, since its overflow already rules it out for the
  flow.
- The estimate that the detailed route follows, the saved incremental
  route, stays the best of the three (30 misses, SD 19.6 ps).
- With trials es, rt and this one, three attempts on the estimate have
  missed the item; it stays in signoff/pending with run r19's figure.
