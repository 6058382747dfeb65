===========================================================
Trial pd: What the Tree Takes from Placement's Worst Paths
===========================================================

1 What Ran
==========

The margin table's placement row fails in release run r17: placement
left +52.5 ps and the tree's first figure read -14.2 ps, a loss of 66.7
ps against the 55 ps margin; trial pm (runs/trial_pm_placement_margin.rst)
raised the margin and the loss grew with it. This trial splits the loss
on the tree's 50 worst tx_clk endpoints. It changes no flow file.

runs/trials/pd_placement_loss/split_estimate.tcl timed, on placement
estimates, at SS in func mode, with the settings, constraints and fitted
layer RC of commit 3932d5d, 2 threads each:

- run r17's 3_4_detail_place.odb as placement times itself (ideal clocks,
  the clock gates modelled ahead of the registers; TREE=0), and
- run r17's 4_1_cts_balanced.odb, the tree after its leaf and branch
  balance and before its repair, as the tree stage's first figure times
  it (the built tree, clock wires at the flow's M5 values; TREE=1),

each on the first 50 endpoints of the tree stage's list of its worst
endpoints before repair (4_1_cts_endpoints_before.txt, tx_clk's part).
The two sessions read the flow's own figures again: worst setup slack
+52.5 and -14.2 ps. loss_parts.py compared them.

2 Figures
=========

Over the 50 endpoints, all of them registers of the offsets store
(u_ffe.u_offsets.offsets[...]/D):

=====================================  ==========
Part                                   Mean ps
=====================================  ==========
slack lost, placement to tree          -88.9
skew (capture less launch latency)     -87.0
data path delay, tree less placement   +7.6
=====================================  ==========

The worst of them, offsets[686], read +74.5 ps at placement and -14.2 ps
after the tree. After the tree every one of the 50 worst paths starts at
the transmit reset synchronizer's last stage, u_tx_reset.u_sync.stage[2],
whose clock arrives at 505.5 ps on the tree's estimate, and ends at an
offsets-store register clocked at 418.9 ps: 86.6 ps of skew against the
path. At placement, with ideal clocks, the worst path to the same
registers started at u_tx_port.reset_age[7], so the synchronizer's paths
had no less slack. The data paths changed by 7.6 ps on average; the skew
carries the loss.

In run r17's clock report on the tree stage's global route
(4_1_cts_clocks.txt), the offsets store's branch reads 471.3 to 492.3 ps
(mean 479.5) and the free tree, which holds the synchronizer, 466.9 to
518.6 ps (mean 487.2).

3 What Stands
=============

- The placement row's loss is the tx_clk skew between the reset
  synchronizer, on a late leaf of the free tree, and the offsets store's
  early registers; no placement margin covers it, since placement times
  with ideal clocks, which is why trial pm's larger margin did not help.
  It rests on the clock-budget item (tx_clk skew 77.2 ps against the
  specification's 55 ps, five attempts listed).
- Two ways on that follow from it, neither tried: clock the synchronizer
  from an early point of the tree (useful skew, which the specification's
  skew budget would then have to state as an exception), or time
  placement with the arrivals that the built tree gives these registers
  (a clock model taken from the tree), so that placement's repair sees
  the synchronizer's paths as the tree will.
