=====================================================
Trial pm: the Placement Margin Set from Its Shift
=====================================================

1 What Ran
==========

The margin table (txdsp Block Specification: every stage's setup margin
covers the slack that the next stage first loses) fails on the placement
row: placement repairs to 55 ps past zero, and the tree's first figure,
on placement estimates after the leaf and branch balance, lost 57.3 ps
in run r13 and 66.7 ps in runs r14 and r16. This trial set the margin
from the measured shift: place_setup_margin 70 ps (66.7 ps and 3.3 ps to
spare), with that reason written beside it, and nothing else changed
(runs/trials/pm_placement_margin.diff).

It ran in a clean clone of commit 846996f, whose flow is the release
run's, under /var/cache with that one setting changed, `make grt
FLOW_THREADS=4`, beside the release run r17, from synthesis to the tree
stage. It was stopped during the tree stage's
shift-mode hold repair, once the tree's figures were in; the change is
not in the flow.

2 Figures
=========

Worst setup slack at SS, in ps, from the stage logs and slack reports of
the trial and of the release run r17 (flow 3932d5d, margin 55 ps):

=====================================  ===========  ===========
Figure                                 r17          trial pm
=====================================  ===========  ===========
placement repair (3_3_resize)          +56.0        +70.2
placement left (3_4_detail_place)      +52.5        +66.2
tree, first figure                     -14.2        -15.3
placement lost                         66.7         81.5
placement margin covers its loss       no (55)      no (70)
tree, on its own global route          -112.9       -96.4
before its repair
tree, after its repair                 +1.8         -26.3
instances after the tree's repair      62,346       62,116
=====================================  ===========  ===========

The five worst endpoints of the tree's first figure are the same
offsets-store registers in both runs (offsets[686], [688], [689], [684]
and [741]), at -15.3 to -14.8 ps in the trial and -14.2 to -13.7 ps in
run r17. The 14 ps that placement gained went to paths that the tree does
not make critical; the paths that it does make critical are not the
worst at placement, and their slack after the tree is set by the clock
arrivals that the tree gives their registers. The loss therefore grew by
the margin's own increase, and no placement margin covers it: the
placement row's miss is the tree's skew (the clock-budget row), not a
margin too small.

3 What Stands
=============

- The placement margin stays at 55 ps in the flow; the trial is the first
  attempt on the margin table's placement row, and it failed.
- Placement's paths that become critical after the tree are offsets-store
  registers; their slack after the tree follows the offsets store's clock
  arrival against the registers that launch into it, which the skew
  budget's attempts address.
