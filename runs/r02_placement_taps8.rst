=========================
r02 Placement at TAPS = 8
=========================

1 Run
=====

Flow through detailed placement (floorplan, scan swap, taps, grid, global
placement, repair, detailed placement) on the RTL of commit 66862a7 at
TAPS = 8, with the flow scripts as later committed in c58a1a8. Timing is at
SS with 5% OCV, 10% on the SRAMs, and the setup uncertainty, with ideal
clocks.

2 Results
=========

The stage figures are listed below.

==================  ========  ==========  ====================
Stage               WNS (ps)  TNS (ps)    Note
==================  ========  ==========  ====================
global placement    -280.5    -7,178.8    before repair
repair              +21.9     0           sizing, Vt swaps
detailed placement  +22.2     0           legalized
==================  ========  ==========  ====================

The core is 253.3 x 126.6 um (die 257.6 x 131.0 um), with 64,530 cells
without taps and 48.5% utilization with macros and taps. No SLVT cell was
used. The worst path before repair ran from the register file's read
address through the read mux to return_data, 16 levels deep, and sizing
closed it.

3 Decision
==========

Timing closes at placement with margin at TAPS = 8, so the choice of TAPS
rests on size alone (r01), and TAPS = 6 was taken.
