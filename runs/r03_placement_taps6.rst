=========================
r03 Placement at TAPS = 6
=========================

1 Run
=====

Flow through detailed placement as in r02, at TAPS = 6 on the RTL of commit
986f9a6, with the flow scripts of commit c58a1a8.

2 Results
=========

The stage figures are listed below. Timing is at SS with 5% OCV, 10% on the
SRAMs and the setup uncertainty, with ideal clocks.

==================  ========  ==========  ====================
Stage               WNS (ps)  TNS (ps)    Note
==================  ========  ==========  ====================
global placement    -101.9    -1,728.8    before repair
repair              +20.6     0           sizing, Vt swaps
detailed placement  +21.0     0           legalized
==================  ========  ==========  ====================

The floorplan script sizes the core from the scan netlist, as DR-09 asks:

::

    synthesized cells          7071.4 um2
    scan swap ( 8159 flops)      594.8 um2
    scan netlist               7666.2 um2
    repair and clock tree      1149.9 um2 (12% and 3%)
    hold ( 779 SRAM inputs)      283.9 um2
    taps                        153.0 um2
    macros                     6019.2 um2
    core at 52%                242.5 x 121.23 um

The die is 246.8 x 125.6 um. 57,006 cells without taps are placed, at 48.8%
utilization with macros and taps, and no SLVT cell was used. link_clk has
862 ps of slack.

The worst paths at detailed placement are below.

::

    slack  depth  startpoint                           endpoint
    21.0   14     u_regs.read_address[3]               u_regs.return_data[9]
    22.5   16     u_accum.offset_step_addr[6]          u_ffe.u_offsets.pending_value[1]
    121.7  15     u_fifo_report.storage[37] (link_clk) u_history.u_sram0 addr_in[4]

3 Diagnosis
===========

The third path crossed from the report queue's link-domain storage through
15 levels of logic into the history SRAM's address, bounded only by the
903.3 ps crossing constraint. The adaptation engine now copies the queue
head into a flop before use (commit c58a1a8), so the crossing ends on a
flop whose enable follows the synchronized pointers.

The layout picture (img/r03_layout.png) shows the capture SRAMs as columns
on the north-west edge with their pins facing east, and the history and
accumulator SRAMs in a row on the north-east edge. The south-east corner
above the DAC pins is nearly empty, so the DAC registers do not stand above
their own pins as the floorplan plan asks. The estimated routing demand
(img/r03_demand.png) peaks at the register file and along the western edge
of the array. Guides for the slice groups and the DAC register row are the
next floorplan change.

4 Not checked
=============

Hold was not judged (no clock tree). pdngen reported 109 M4 to M5 vias not
inserted where an M5 strap only touches the east end of a capture SRAM's
stripes; their effect on IR drop was not analysed.
