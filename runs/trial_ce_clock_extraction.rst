=====================================================================
Trial ce: Three Timings of One Global Route against Sign-off
=====================================================================

1 What Ran
==========

The slack correlation check (txdsp Block Specification, the limit of 27
ps between global-route and extracted slack at each of the 200 worst
endpoints) failed in runs r27 to r29 on 99 endpoints, largest +68.7 ps,
mean +22.5 ps: sign-off found the worst global-route endpoints, most of
them u_tables.down_decided and up_decided, 50 to 69 ps better than the
global route had. This trial looks for the cause. It changes no flow
file. runs/trials/ce_clock_extraction/run.sh ran on run r27's global route
and run r29's routed database and sign-off extraction, two threads each,
from the project's checkout at commit c7970bc; results.txt holds the
lines it printed.

2 Cause
=======

One endpoint, u_tables.down_decided[6], was timed in three ways in
scratch sessions (scripts not kept; the paths below are from their logs):
in a session that ran the repair stage's script again on run r27's
5_1_global_route.odb, +26.5 ps, the figure that the repair session wrote;
on the saved 5_1_repair.odb timed again with global-route estimates,
+90.2 ps; on sign-off's extraction of run r29, +95.2 ps. The data path is
the same in the first two; the capture clock is not. After its
incremental global routes, the repair session estimated the clock nets
that the clock route left routed in detail with their pin loads alone:

==========================================  ==========  ==========  ==========
Capture clock net driver, load              Repair      Saved DB    Sign-off
                                            session     again
==========================================  ==========  ==========  ==========
clkbuf_4_15_0_tx_clk_regs (14 loads)        8.7 fF      38.0 fF     27.0 fF
clkbuf_leaf_49_tx_clk_regs (24 loads)       8.3 fF      23.0 fF     21.4 fF
capture clock at the register               1301.4 ps   1403.5 ps   1350.8 ps
==========================================  ==========  ==========  ==========

A global route run again from scratch on the saved database in such a
session gave a worst slack of -36.3 ps, where the saved routes give
+27.3 ps; the estimate depends on the state of the global router as much
as on the design.

3 Results
=========

=============================================  ============  ==========  ==========
Timing of run r27's global route               Beyond 27 ps  Largest     Mean
=============================================  ============  ==========  ==========
the repair session's list (before c7970bc)     99            +68.7 ps    +22.5 ps
saved database timed again (route_endpoints)   75            +49.6 ps    +14.9 ps
saved estimate, clock nets extracted           30            -52.6 ps    -7.6 ps
=============================================  ============  ==========  ==========

The extracted figures include what the ECO stage changed after the
global route (its repairs, and in run r29 the 49 clock buffers on SLVT),
as the check always does. "Saved estimate, clock nets extracted" is the
saved database's global-route estimate with each clock net's section
taken from the clock route's extraction (4_2_clock_route.spef). With it
the misses fall to 30, all but one in u_ffe.g_slice, now with the
estimate the more optimistic; why it is optimistic there was not
analysed.

4 What Went into the Flow
=========================

Commit c7970bc: the global route's "after" figure and its 200 endpoints
are timed on the saved database in a session of their own
(flow/scripts/route_endpoints.tcl), the second row above. Run r30 ran
with it: 51 misses, largest +41.2 ps (runs/r30_release.rst).

5 On Run r30
============

run.sh ran again on run r30's global route and sign-off extraction from
the project's checkout at commit b4ce727 (results.txt). The session and
saved lists are the same there (51 misses, largest +41.2 ps, mean +11.6
ps); with the clock nets from the clock route's extraction, 13 endpoints
miss, largest -39.3 ps, mean -5.7 ps, and the worst setup slack reads
+27.7 ps where the estimate alone reads +25.2 ps.

Commit 44d10a3 put that timing into the flow: route_endpoints.tcl writes
the estimate as SPEF, flow/scripts/merge_clock_spef.py (moved from this
trial) gives the clock nets their sections of 4_2_clock_route.spef, and
the stage's "after" figure and endpoints are timed on the result. The
repair session itself still times the global-route estimate alone; its
repairs on a SPEF were not tried. run.sh runs at commits up to b4ce727.
