=============================================================
Trial tl: Placement Repaired with the Tree's Clock Offsets
=============================================================

1 What Ran
==========

The margin table's placement row fails in runs r17 to r19: placement
leaves +52.5 ps with ideal clocks and the tree's first figure reads
-14.2 ps, 66.7 ps lost against the 55 ps margin. Trial pm raised the
margin and the loss grew; trial sc (runs/trial_sc_sync_clock.rst) moved
one register's clock and the worst figure moved by 0.9 ps. Trial pd
(runs/trial_pd_placement_loss.rst) named as not tried timing placement
with the arrivals that the built tree gives the registers. This trial is
that attempt, the third on the placement row.

It changes no flow file. The scripts in runs/trials/tl_tree_latency ran
in a scratch folder, 4 threads each, with the settings, constraints and
fitted layer RC of commit 983d5d3:

- tree_arrivals.tcl on run r19's 4_1_cts_balanced.odb, timed as the
  tree stage's first figure times it: the late arrival of each of the
  8,768 sequential clock pins at SS, less its clock's mean (tx_clk 485.1
  ps over 8,162 pins, link_clk 224.1 ps over 606);
- place_latency.tcl on run r19's 3_4_detail_place.odb: each of those
  offsets set as an ideal clock latency on its pin, then setup repair to
  the placement margin of 55 ps as resize.tcl repairs (LVT and RVT) and
  legalization;
- the tree stage's first three steps (flow/scripts/cts.tcl,
  cts_leaf_balance.tcl, cts_balance.tcl, with run r19's stitched chain
  lists) on that database, and first_figure.tcl, which times the
  balanced tree as cts_repair.tcl times it before repairing;
- a probe of run r19's own balanced tree with the clock network's
  derates set to 1.0 (the data paths keep the specification's 5%).

The first two scripts became the flow's stage 3_5_tree_offsets in commit
d601558 (flow/scripts/tree_offsets.tcl and place_offsets.tcl, which add
checks on their inputs and the slack record) and were then removed from
this folder; the trial's own copies stand in commit 19dc61e. Run r20
repeated this trial's figures to the tenth of a picosecond
(runs/r20_tree_offsets.rst, section 2).

2 Figures
=========

Worst setup slack at SS in ps:

===================================================  ==========
Figure                                               ps
===================================================  ==========
run r19 placement, ideal clocks (the flow's figure)  +52.5
the same placement with the tree's offsets           +36.4
after repair with the offsets, legalized             +54.0
tree's first figure on that placement                +0.2
run r19 tree's first figure                          -14.2
run r19 tree, clock network underated                +21.5
===================================================  ==========

With the tree's offsets, the repair found 102 endpoints short of 55 ps,
inserted 5 buffers and resized 13 cells (2 larger, 11 to a faster Vt),
no SLVT. The tree built on the repaired placement read +0.2 ps at its
first figure, where run r19's read -14.2 ps: measured against the
placement's figure with the offsets, +54.0 ps, the loss is 53.8 ps,
within the 55 ps margin.

The probe splits run r19's loss. The late arrivals alone differ little
between the worst paths' registers (505.5 ps at the synchronizer's last
stage, 480.3 ps at offsets[686]); the setup check reads the capture
clock early, 418.9 ps (trial pd), with the clock network's 5% derate and
the clock gate's early arcs. Setting the clock network's derates to 1.0
raises run r19's first figure from -14.2 to +21.5 ps: 35.7 ps of the
66.7 ps lost is the derate on the clock paths that launch and capture
do not share, which ideal clocks at placement do not carry.

3 What Stands
=============

- Placement repaired with the built tree's clock offsets, at the same
  55 ps margin, leaves the tree's first figure at +0.2 ps instead of
  -14.2 ps, and the placement row would read 53.8 ps lost against 55.
- The trial took the offsets from run r19's tree, built on the
  placement before that repair. In the flow they would have to come from
  a tree built in the same run: a trial tree on a copy of the placement
  (the tree stage's first three steps, about 8 minutes here), its
  offsets read and the copy dropped, before placement's repair. That is
  not yet in the flow, and no complete run has made it, so the placement
  row stays in signoff/pending.
- The split corrects the reading of trials pd and sc: the 86 to 100 ps
  between launch and capture there compares the late launch clock with
  the early capture clock, and half of the loss is the clock network's
  derate, not the tree's balance.
