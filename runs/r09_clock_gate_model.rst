====================================
r09 Clock-Gate Timing Model, Stopped
====================================

1 Run
=====

RTL of commit 955f45b (the frozen RTL), flow of commit 9d3a4b6, TAPS = 6,
8 threads, from synthesis. Synthesis gave 58,819 cells (52,544 without
synthesis buffers), 8,760 flops and 7,714 um2. The run was stopped during
global route, once the clock-tree figures had shown a fault in the
placement model.

2 What was seen
===============

Placement met its 45 ps margin (+51.8 ps), but the worst endpoint lost
152.7 ps when the tree was built:

::

    3_4_detail_place   after    +51.8
    4_1_cts            before  -100.9   u_ffe.u_offsets.pending_value[2]/D
    4_1_cts            after    +26.0

The path starts at u_accum.offset_step_addr, a register behind the
accumulators' clock gate. At placement its clock arrived at -120 ps:

::

    -120.00 -120.00   clock network delay (ideal)
      0.00 -120.00 ^ u_accum.offset_step_addr[1]$_DFFE_PP_/CLK

3 Cause and fix
===============

The 120 ps ideal latency that r08 put on the clock gates' clock pins also
reaches every register behind a gate, so the placer timed paths from gated
registers 120 ps early and paths into them 120 ps late. The model now sets
the gated registers' clock pins back to zero (commit 542807a). On the same
placed database the path then reads -51.3 ps, as without the model, while
the coefficient gate's enable keeps the early clock (+59.4 ps).

4 Other figures
===============

The tree held 8,154 tx_clk sinks, 585 more than run G, from the history
delay line (DR-15). Insertion was 424.2 to 527.4 ps (mean 470.5 ps, spread
103.2 ps), and link_clk 201.0 to 224.3 ps. Placement inserted 139 input and
425 output port buffers.
