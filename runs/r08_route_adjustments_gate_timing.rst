===================================================
r08 Routing Layer Adjustments and Clock-Gate Timing
===================================================

1 Run
=====

Two trials on run G's databases (RTL of commit c58a1a8, flow of commit
fb68b0f with the changes named below), 8 threads for routing and 4 for the
clock tree. They decided the settings of the next complete run, r09.

- Trial a: global route of run G's clock-tree database with new layer
  adjustments, then the detailed router's first two passes.
- Trial b: the clock-tree stage again on run G's placement, to list the
  worst endpoints between the tree and its repair.

2 Layer adjustments
===================

Run G had the platform's 0.25 on every layer, and M2 and M3 carried most of
the wire (r06). Trial a set 0.55 on M2, 0.45 on M3, 0.30 on M4 and 0.15 on
M5 to M7, which moves wire upward. Global route ended with no overflow.

=====  ================  ================
Layer  Demand, run G     Demand, trial a
=====  ================  ================
M2     287,894           181,668
M3     359,114           282,442
M4     230,945           259,291
M5     121,577           185,930
M6     107,709           183,072
M7     26,030            40,475
=====  ================  ================

The detailed router's first pass took 18.5 minutes instead of 23 and left
20,187 markers instead of 27,386 (r07). The end-of-line keep-outs on M2
fell from 10,722 to 7,341. The second pass left 2,365 markers after 41
minutes in all. The router's lines were:

::

    [INFO DRT-0199]   Number of violations = 20187.
    [INFO DRT-0199]   Number of violations = 2365.

Setup at global route moved from -15.0 ps before repair and +4.2 after
(run G) to -9.3 and -3.2 ps. FF hold after repair was -6.9 ps.

The stage then stopped while placing fill (DPL-0050, no filler for the RVT
implant), because the filler list held only LVT fillers while the design
mixes three Vt flavours. No routed database was written. The filler list
now holds FILLER and FILLERxp5 of all three flavours and no decap cells,
and the routing stage writes its database before fill.

3 Clock gates
=============

Trial b reproduced run G's tree exactly (tx_clk 421.7 to 503.7 ps over
7,569 sinks). Its worst endpoints before repair were:

::

    u_tables.u_gate_coef.u_icg/ENA                       -65.7
    u_ffe.u_offsets.pending_value[3]$_DFFE_PP_/D         -21.0
    u_ffe.u_offsets.pending_value[2]$_DFFE_PP_/D         -18.1

The first is a clock-gating check. The tree clocks the twelve clock gates
from near its root, between 240 and 370 ps (mean 330 ps), while the
registers arrive at 452.6 ps on average, so the enable paths lose about
120 ps that placement, with ideal clocks, did not see. The next stage now
times the gates' clock pins 120 ps early through global placement,
placement repair and detailed placement, and the placement setup margin
rose from 20 to 45 ps to cover the 37 ps that the other endpoints lost
(+15.7 at placement to -21.0).

4 Layer RC fit
==============

Because the two-pass database was lost, the router's first pass was run
again on trial a's global route (18.5 minutes, the same 20,187 markers),
and that database was written, streamed to DEF and extracted with the
kit's OpenRCX rules (flow/platform/extract_routed.tcl does the same for any
routed database). flow/platform/fit_layer_rc.py fitted each layer's
capacitance and resistance by non-negative least squares to the 10,010
nets longer than 20 um, and wrote flow/platform/layer_rc.tcl, which the
flow reads after the kit's values from run r09 on.

=====  ==============  ============  ==========  ==========
Layer  Kit fF/um       Fit fF/um     Kit ohm/um  Fit ohm/um
=====  ==============  ============  ==========  ==========
M2     0.1845          0.1757        46.2        29.7
M3     0.1540          0.1589        36.3        31.3
M4     0.1894          0.1938        20.3        18.0
M5     0.1716          0.1850        19.3        19.0
M6     0.1761          0.1962        11.9        11.9
M7     0.1470          0.1889        12.5        12.5
=====  ==============  ============  ==========  ==========

The first-pass wires still hold shorts and spacing markers, so coupling in
the worst places differs from a clean route. Nets that run 80% or more on
one layer show the limit of one value per layer: with the fit, the flow's
estimate of their total was 1.10 times the extraction on M2 (50 nets) and
1.20 on M3 (312 nets), and between 0.99 and 1.07 on M4 to M7.
