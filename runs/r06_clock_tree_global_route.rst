================================
r06 Clock Trees and Global Route
================================

1 Run
=====

Run G: RTL of commit c58a1a8, flow of commit fb68b0f, TAPS = 6, stages
4_1_cts and 5_1_global_route on 8 threads. Slack is at SS with 5% OCV and
the setup uncertainty unless FF is named, and the FF corner is loaded beside
SS in the same session.

2 Clock trees
=============

The SRAM clock pins are taken off their nets before clock_tree_synthesis
and joined afterwards to the nearest ungated leaf of their own clock. The
tree uses M5 wire RC, BUFx4, BUFx8 and BUFx12 with a BUFx12 root, and leaf
clusters of 24 sinks within 40 um. The SDC is then read again with
::clock_tree_built set, so port delays count from the mean arrival. The
insertion delays measured by flow/scripts/clock_report.tcl are below.

=========  =====  ========  ========  ========  ==========
Clock      Sinks  Min ps    Mean ps   Max ps    Spread ps
=========  =====  ========  ========  ========  ==========
tx_clk     7,569  421.7     452.6     503.7     82.0
link_clk   606    189.4     206.7     234.4     45.0
=========  =====  ========  ========  ========  ==========

The eight SRAM clock pins arrive between 478 and 557 ps. The latest,
u_capture.u_sram0, lies 61 um from its leaf buffer.

3 Slack
=======

The figures before and after each repair are listed below.

==========================  ===========  =========  ========  ========
Step                        Setup ps     Setup TNS  Hold SS   Hold FF
==========================  ===========  =========  ========  ========
tree built, before repair   -65.7        -125.5     -100.3    -100.8
after repair                +17.0        0          +18.5     +10.5
global route, before        -15.0        --         +4.3      --
global route, after         +4.2         0          +24.1     +0.8
==========================  ===========  =========  ========  ========

Hold repair after the tree added 8,094 buffers (about 4% of the cell
area), mostly on SRAM write data and on the scan hops from one flop's QN to
the next SI. Global-route repair resized 20 cells and added 736 hold
buffers.

Global route used M2 to M7 with the platform's 0.25 adjustment on every
layer and ended with no overflow. Layer usage was 44.5% on M2, 41.5% on M3,
34.7% on M4, 17.3% on M5, 21.2% on M6 and 5.1% on M7, for 783,922 um of
wire. On global-route parasitics tx_clk's mean insertion is 468 ps.

4 Diagnosis
===========

Setup moved by 32 ps from the clock tree to global route (+17.0 to -15.0),
more than the 20 ps setup margin of the clock-tree stage. That margin must
rise to about 35 ps, with the reason written beside it, before the next
run. FF hold at +0.8 ps leaves nothing for extraction. The FF Liberty
release lacks some XOR, XNOR and half-adder arcs that the SS release has
(STA-1111), so FF delays on those cells are uncertain.

5 Not run
=========

Detailed route, fill and GDS were not completed (r07). No port buffer is
inserted yet, which sign-off's electrical check asks for at every switching
port.
