==================================================
Run r28: Late Capture Branch Moved to SLVT Buffers
==================================================

Run r28 is run r27's clone continued at commit 2eb6f06 from the first
ECO stage on (`make gds FLOW_THREADS=8`, then `make signoff`); `make`
found every stage up to the detailed route up to date, since the commit
changes only the ECO stages' script, settings and inputs. The RTL is that
of commit a8dfd44, as in run r27.

1 Why
=====

Run r27 missed the 55 ps tx_clk budget with 75.0 ps on the sign-off
extraction. The capture branch, balanced on the clock wires' own
extraction to within 11 ps of the tree, arrived 28 ps after the mean of
the tx_clk registers once every net was routed. Its clock nets are where
the extracted capacitance grew most: the three second-level nets of the
capture branch from 21.2, 23.6 and 8.2 fF on the clock wires' extraction
to 41.6, 40.0 and 19.6 fF at sign-off, about twice the growth of the free
tree's nets at that level. Those nets held the same count of wire
elements in the clock-route database and in the final one, so the growth
comes from the signal wires routed beside them rather than from a
rerouted clock net. The clock wires' extraction is the flow's own and the
sign-off figure is sign-off's; the free tree's nets grew less between the
same two.

2 Change
========

The first ECO round now reads the tx_clk register arrivals on its
extraction of the routed design before it repairs. A gated branch whose
mean lies more than 5 ps (eco_clock_vt_band) after the mean of all tx_clk
registers gets the SLVT twins of its clock buffers, one level at a time
from its gate, until its mean is within that band
(flow/scripts/clock_vt.tcl). A twin has the same footprint and pins, so
no wire is changed, and the round's setup and hold repair then time the
new arrivals.

Lines from the first ECO round's log::

    clock vt: tx_clk registers 468.0 to 543.2 ps, mean 492.4, spread 75.3
    clock vt: branch u_capture.u_gate.u_icg mean 520.5 to 492.6 ps
    clock vt: tx_clk registers 468.0 to 524.0 ps, mean 489.7, spread 56.0, 44 buffers swapped
    eco: 4 cells new or resized, 7 nets routed again

3 Stages
========

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
5_3_eco             17.2 min      44 clock buffers to SLVT; extraction +0.2 ps
5_4_eco             2.7 min       nothing to repair: setup +0.1 ps, hold +8.7 ps
6_final, 6_gds      0.4 min
==================  ============  ==================================================

4 Sign-off
==========

`make signoff` in the clone: **SIGNOFF PASS**, 28 checks (six not
applicable). `signoff run signoff/txdsp.toml --release` on the same
build from the project's checkout: section 6.

=======================================  ===============  ===============
Item                                     Run r27          Run r28
=======================================  ===============  ===============
setup func SS / TT / FF                  +0.9 / +225.7    +0.9 / +225.7
                                         / +289.3 ps      / +290.4 ps
hold func and shift SS / TT / FF         +32.9 / +17.8    +29.2 / +15.7
                                         / +8.4 ps        / +8.7 ps
setup shift SS                           +547.8 ps        +547.8 ps
sign-off's own clock skew                71.8 ps          53.3 ps
port skew tx_clk SS (at most 45.2)       21.3 ps          30.9 ps
clock-pin slew TT (at most 60)           45.1 ps          45.0 ps
power, workload, TT                      72.9 mW          73.0 mW
IR drop                                  1.47%            1.47%
utilization                              50.91%           50.91%
SLVT share (at most 32%)                 0%               0.1%
hold buffers                             5,583            5,577
=======================================  ===============  ===============

5 Own checks
============

- Pass: four-state reset, SLVT share and routed utilization, scan shift
  (8 of 8 chains), layer capacitance, link_clk skew 30.1 ps, leaf span
  38.1 um, the tree, global-route and ECO rows of the margin table and
  both hold rows (+8.7 ps in func and shift), views written.
- **tx_clk skew: FAIL, 55.5 ps** against the 55 ps budget (run r27: 75.0
  ps, run r26: 58.5 ps). The registers arrive from 467.9 ps (the table
  engine's shadow branch) to 523.4 ps (the free tree); the capture branch
  now spreads 476.1 to 514.3 ps around a mean of 492.2 ps.
- **Margin table: FAIL** on the placement row, unchanged from run r27
  (76.9 ps lost against 55), since the run kept run r27's placement and
  tree.
- **Slack correlation: FAIL**, 99 of 200 endpoints beyond 27 ps, mean
  +22.5 ps, largest +68.7 ps, unchanged from run r27. The worst
  endpoints are in the table engine (u_tables.down_decided and
  up_decided) and the FFE slices, not in the capture branch, so the
  change does not reach them; their cause has not been analysed.

========================  ============  ============
Own check                 Run r27       Run r28
========================  ============  ============
tx_clk skew               75.0 ps       55.5 ps
placement row, lost       76.9 ps       76.9 ps
correlation misses        99            99
========================  ============  ============

6 Release
=========

`signoff run signoff/txdsp.toml --release` on run r28's build from the
project's checkout at commit 2eb6f06: **SIGNOFF
PASS**, 29 checks, with the locked limits compared. The record check
passed on runs/signoff.csv as recorded for run r27. Run r28's own
tx_clk skew, placement row and slack correlation miss (section 5), and
run r29 followed it (runs/r29_clock_leaves.rst).

7 Placement model, trial pt
===========================

Trial pt (runs/trials/pt_placement_tree) tests a placement repair on the
tree itself in place of ideal offsets. On run r27's balanced tree
(4_1_cts_balanced.odb, placement estimates, clock derate with
reconvergence credit), a setup repair that only resizes took the worst
slack from -24.6 to +54.8 ps in 11 s with 201 cells resized. The same
resizes applied to run r27's placement, legalized, and the tree stage's
first three steps run on it again gave +30.8 ps: 24.0 ps lost against
the placement margin of 55 ps, where run r27 lost 76.9 ps. The flow does
not yet do this; it needs a second trial tree in the placement stage.

8 Not run
=========

- No new placement or tree: the placement row and the slack correlation
  are run r27's.
- Sign-off's DRC drew its 65 windows; further seeds and the stand-in on
  the other windows (make drc-unjudged) were not run on this GDS.
