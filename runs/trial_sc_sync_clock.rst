=============================================================
Trial sc: The Reset Synchronizer Clocked from a Higher Level
=============================================================

1 What Ran
==========

The margin table's placement row fails in runs r17 to r19: placement
leaves +52.5 ps and the tree's first figure reads -14.2 ps, 66.7 ps lost
against the 55 ps margin. Trial pd (runs/trial_pd_placement_loss.rst)
found every one of the tree's 50 worst paths starting at the transmit
reset synchronizer's last stage, u_tx_reset.u_sync.stage[2], clocked at
505.5 ps on a late leaf of the free tree, and ending at offsets-store
registers clocked at 418.9 ps, and named as not tried clocking the
synchronizer from an earlier point of the tree. This trial is the second
attempt on the placement row, made as a probe before any flow change.

It changes no flow file. runs/trials/sc_sync_clock/move_clock_pin.tcl
ran in a scratch folder, 2 threads, at SS and FF in func mode, with the
settings, constraints and fitted layer RC of commit 983d5d3, on run
r19's 4_1_cts_balanced.odb (the tree after its balance, before its
repair), timed as the tree stage's first figure times it (placement
estimates, clock wires at the flow's M5 values). It moved the
synchronizer's clock pin from its leaf net, clknet_leaf_16_tx_clk_regs
(25 sinks, driven by a BUFx8 at 459.5 ps), to that buffer's input net,
clknet_4_4__leaf_tx_clk_regs, one level up and 16 um away.

2 Figures
=========

==========================================  ==========  ==========
Figure                                      Before      After
==========================================  ==========  ==========
synchronizer clock arrival, SS              505.5 ps    459.7 ps
worst setup from the synchronizer, SS       -14.2 ps    +28.9 ps
worst hold from it at FF (stage[0]/SI)      +22.3 ps    -3.9 ps
worst setup of the design, SS               -14.2 ps    -13.3 ps
setup TNS, SS                               -1,043.4    -947.9 ps
==========================================  ==========  ==========

The synchronizer's own paths gain 43 ps, but the worst setup slack moves
by 0.9 ps only: the offsets store's registers are then reached first
from u_tx_port.reset_age[7] (111 of the endpoints within 40 ps of
setup slack), from u_regs.read_address and u_accum.offset_step_addr
bits and from u_precoder.window[70], all with late clock arrivals of
505.0 to 518.5 ps, against the offsets store's capture clock of 418.9 ps
in the setup check (its early arrival, trial pd). The synchronizer's shortest path
at FF, its scan hop to stage[0]/SI, falls from +22.3 to -3.9 ps of hold,
which a hold buffer would take (the figure before the move is the same
script's, with TARGET its own leaf net).

3 What Stands
=============

- The placement row's loss is not one register's: in the setup checks
  of the tree stage's first estimate, the offsets store's early capture
  clock comes 86 to 100 ps before the late launch clock of every register
  that launches into it. Trial tl (runs/trial_tl_tree_latency.rst) later
  found 35.7 ps of run r19's 66.7 ps loss in the clock network's derate
  on the clock paths that launch and capture do not share.
- Moving single registers' clock pins up the tree (useful skew) would
  have to be repeated for each launching register, each at a cost in
  hold, and the specification's skew budget would have to state each as
  an exception; it is not put into the flow.
- The placement row stays in signoff/pending; trial tl took the next
  attempt, placement repaired with the whole tree's clock offsets.
