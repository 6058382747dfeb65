=======================
txdsp Integration Notes
=======================

txdsp is the transmit DSP of one 106.25 Gb/s PAM4 lane, a single flat
block in ASAP7 with eight SRAMs. It sits between the PCS and the DAC of the
analog macro, which abut its south edge side by side, and takes a packet
link, two resets and the scan ports on its north edge. Its two clocks,
tx_clk (903.3 ps) and link_clk (3.2 ns), are asynchronous to each other.
The ports and their behaviour are those of the txdsp Interface Definition,
section 1.

The current release is 1.5, run r30 (commits c7970bc and 44d10a3,
runs/r30_release.rst): `make gds` from a clean clone with build/ empty,
with the RTL of commit a8dfd44, which halts the transmit side's link
queue reads from a synchronizer of link_rst_n. Its views were written from
run r30's final database. Its ports, outline, pins and power grid are
those below. Its other figures differ from release 1.2's: tx_clk skew
49.4 ps on the sign-off extraction (sign-off's own figure 47.6 ps),
link_clk 33.1 ps, IR drop 1.47%, power 72.9 mW on the workload, FF hold
+9.6 ps in func and +9.2 ps in shift, setup +17.8 ps at SS. The tables
below have not yet been rewritten for it.

The figures below are those of release 1.2, run r26: `make gds
FLOW_THREADS=8` from a clean clone of commit 53eeef0 with build/ empty,
then `make signoff` in that clone at commit 170f623, which changes no flow
input. Its RTL is that of commit 53eeef0. It passes `signoff run` (SIGNOFF
PASS) and `signoff run --release` on its build. Three of the project's own
checks fail on this layout, the tx_clk skew budget of section 5, the
placement row of the margin table and the correlation of global-route and
extracted slack, so the block is not signed off as its specification
asks. Release 1.1
was run r21 (commit e935b1c) and release 1.0 run r17 (commit 3932d5d).
Each figure below names the run that made it. Where a
figure has not been measured, the tables say so.

1 Outline
=========

The outline is 2:1 with the long side south. The core is sized from the
scan netlist for 52% utilization of the routed design (the txdsp Block
Specification, section 7.1), and a margin of eight rows surrounds it. The
table below gives the outline of run r26, which the floorplan settings
have produced unchanged since run r10.

=========================  ===================================  ==========
Item                       Value                                Run
=========================  ===================================  ==========
die                        248.94 x 126.63 um (31,523 um2)      r26
core                       244.62 x 122.31 um                   r26
core origin                (2.16, 2.16) um                      r26
die edge to core           2.16 um on each side                 r26
rows                       453 of 0.27 um, cut into 1,510       r26
                           segments round the SRAMs
utilization, routed        50.47%                               r26
=========================  ===================================  ==========

The three capture SRAMs stand as columns flush with the north edge of the
core in its west part, and the five history and accumulator SRAMs form a
row on the north edge in its east part. All eight keep orientation R0 or
MY.

2 Pins
======

Every signal pin is on M5, 0.024 um wide and 0.5 um deep, on the die edge.
The pins of a group are spread evenly over its span, each at the centre of
its own slot, on the nearest M5 track. The table below gives the spans,
measured from the die's west edge. They are set as fractions of the core
width by the floorplan settings, which are unchanged since run r10, and
the views' pin table (section 9) gives the centre of every pin.

=====  ====================================  =====  ================  ==========
Edge   Group                                 Pins   Span (um)         Slot (um)
=====  ====================================  =====  ================  ==========
south  pcs_sym, pcs_valid                    97     2.16 to 83.69     0.841
south  dac_code                              384    83.69 to 246.78   0.425
south  tx_clk                                1      124.47            --
north  scan, resets, link                    89     100.01 to 241.89  1.594
=====  ====================================  =====  ================  ==========

The PCS pins run west to east from symbol 0, bit 0 before bit 1 of each
symbol, and pcs_valid is the easternmost. The DAC pins hold slice 0 to 7
from west to east, 20.39 um each. Slice s carries codes s, s+8, ..., s+40
in that order, each from bit 0 to bit 7, so each slice stands above its own
48 pins. tx_clk is at the middle of the core width, between slices 1 and
2. The north pins run west to east in the order scan_en, scan_in[0] to [7],
scan_mode, scan_out[0] to [7], link_rst_n, tx_rst_n, link_clk,
link_in_data[0] to [31], link_in_ready, link_in_valid, link_out_data[0] to
[31], link_out_ready and link_out_valid.

3 Supplies and Power Grid
=========================

The block has one supply, VDD and VSS, with its pins on M9. Each rail has
12 vertical M9 stripes (run r26), 1.6 um wide at a pitch of 21.6 um, which
run the height of the core (y = 2.15 to 124.48 um). The first VSS stripe
spans x = 4.36 to 5.96 um and the first VDD stripe x = 6.36 to 7.96 um,
and each repeats every 21.6 um. A top connects its grid to these stripes
on M9. The table below gives the layers of the block's grid, from the grid
settings, which are unchanged since run r10.

=====  ====================================  ========  ==========  ========  ========
Layer  Use                                   Width um  Spacing um  Pitch um  Offset um
=====  ====================================  ========  ==========  ========  ========
M1     rails along the rows                  0.018     --          0.54      0
M2     rails along the rows                  0.018     --          0.54      0
M5     straps, across the SRAMs' M4 stripes  0.12      0.072       5.4       0.300
M6     straps                                0.288     0.096       5.4       0.513
M7     straps                                0.544     0.192       10.8      1.0
M8     mesh                                  1.6       0.4         21.6      3.0
M9     mesh and supply pins                  1.6       0.4         21.6      3.0
=====  ====================================  ========  ==========  ========  ========

The layers are joined M1 to M2, M2 to M5, and then each to the next up to
M9. Each SRAM's M4 supply stripes connect to the M5 straps that cross it.

4 Layers and Keep-outs
======================

Signals use M1 to M7. M1 carries only cell pins, signal wires run on M2 to
M7 and clock wires on M4 to M7. M8 and M9 carry only the power grid. The
abstract (section 9) obstructs every layer that the block occupies over
its whole outline, except M9, which it leaves to the top for the supply
connection. A top therefore routes no signal across the block on M1 to
M8.

The block needs no keep-out outside its outline. Inside it, each SRAM has a
placement halo of 1.0 um across and 1.08 um along the rows, and a pin
channel to its east, 15.12 um wide beside each capture column and 10.80 um
beside each SRAM of the north row.

5 Clocks
========

tx_clk enters at the middle of the south edge and feeds 8,154 register
sinks and the eight SRAMs through twelve clock gates and the free register
tree. link_clk feeds 606 sinks in the north. The table below gives the
mean insertion delay that sign-off reports at each corner, and the skew,
where skew is the spread of the register clock-pin arrivals in the
project's clock report (SS) and sign-off's own skew figure. The
specification's skew budget is 55 ps for each clock at SS (the txdsp Block
Specification, section 8.3). All figures are of run r26.

=========  ======  =====================  ===========================================
Clock      Corner  Mean insertion ps      Skew ps
=========  ======  =====================  ===========================================
tx_clk     SS      463.7                  58.5 (clock report), 54.5 (sign-off)
tx_clk     TT      334.3                  not reported
tx_clk     FF      261.4                  not reported
link_clk   SS      177.8                  36.3 (clock report)
link_clk   TT      126.8                  not reported
link_clk   FF      98.8                   not reported
=========  ======  =====================  ===========================================

The tx_clk skew is beyond the budget, and the link_clk skew is within
it. Of the tx_clk skew of 58.5 ps, the capture branch spreads 39.1 ps,
the free tree 37.3 ps and the offsets store's branch 35.8 ps, and the
branch means lie between 472.2 and 512.8 ps. No clock pin exceeds the
60 ps clock-pin slew limit at TT (worst 51.3 ps). A top that balances its
clock to this block should take the mean insertion above and treat
register arrivals as spread from 469.5 to 527.9 ps at SS.

6 Port Timing
=============

The port budgets are those of the txdsp Block Specification, section 8.2.
Input and output delays count from the mean clock arrival at the
registers, every input is driven by a BUFx2 (RVT) and every port carries
4 fF. The same budgets apply in shift mode against the 10 ns test clocks,
where the scan ports are timed as well. The reset pins are bounded by one
period of their receiving clock and have no hold relation.

`make views` writes port_timing.txt beside the timing models. For each
interface (pcs, dac and link in func mode, scan in shift mode) it takes the
port with the worst sign-off setup slack at SS and gives, at SS, TT and FF,
the model's own figure (setup or hold constraint at an input,
clock-to-output at an output), the slack that a top computes from it with
the budget, and sign-off's slack at the same port. It is rebuilt with the
views of each run and is not copied here. In run r26 every port met
setup and hold in both modes at every corner in the models, and at
sign-off, which reports every port listed there.

7 Resets
========

Each reset pin enters a three-stage synchronizer, and both clocks must run
during either reset. In scan_mode the pins act on the logic directly. The
table below gives the minimum low times, from the txdsp Interface
Definition, section 6.

==========  ===============================  =============================================
Reset       Minimum low                      Clears
==========  ===============================  =============================================
tx_rst_n    33 tx_clk cycles (29.8 ns)       transmit logic, registers, coefficients,
                                             tables, offsets, capture state, and starts
                                             the accumulator clear
link_rst_n  8 link_clk cycles (25.6 ns)      link-side logic
==========  ===============================  =============================================

The interface sets no order between the two resets. A transmit reset takes
effect only while link_clk runs, because the transmit logic enters reset
only after the link port has closed. The table below gives what each port
does during and after each reset.

==============================  =============================================  =============================================
Ports                           tx_rst_n                                       link_rst_n
==============================  =============================================  =============================================
pcs_sym, pcs_valid              Sampled and sent as before until the           Sampled and sent throughout.
                                transmit logic enters reset, 15.9 to 20.9 ns
                                after the fall. Ignored in reset and at the
                                first three edges after the rise. Word 0 is
                                sampled at the fourth rising edge.
dac_code                        Zero words flush the pipeline for at least 8   Unaffected.
                                cycles in reset. Afterwards every
                                coefficient and offset is 0, so idle words
                                drive 0x7F in every position (TAPS = 6)
                                until coefficients or offsets are written.
                                Each code follows its word by 6 cycles.
link_in_ready,                  0 within 5 link_clk edges of the fall.         0 from the fall, power-up included.
link_out_valid                  Words queued in either direction and unsent    Queued words and unsent responses are
                                responses are discarded. Both stay 0 until     discarded, as for tx_rst_n. The port
                                the port reopens, within 24 link_clk cycles    reopens within 24 link_clk cycles of the
                                of the later of the two rising edges.          later of the two rising edges.
link_in_data, link_in_valid,    A word offered while the port is closed        The same.
link_out_ready                  waits for it to reopen.
registers                       All 0. Reports wait until the accumulator      Unchanged.
                                clear ends, 128 cycles after the reset.
scan_out                        0 while scan_en is 0.                          0 while scan_en is 0.
==============================  =============================================  =============================================

The edge counts hold when every synchronizer passes a change at its first
sample. A synchronizer that resolves late can add one cycle to each. A
shorter tx_rst_n pulse that the synchronizer passes still resets all the
transmit logic, and word 0 then follows the eighth edge in reset. A
transmit reset leaves the capture SRAMs unchanged, but they read back only
after the next capture.

8 SRAMs, Power and Hold
=======================

8.1 SRAM power
--------------

The kit's SRAM views are typical only, so every figure that rests on them
is an estimate. The table below gives the SRAM power that the
specification plans (the txdsp Block Specification, section 6), which the
IR drop analysis of run r10 used.

================  =====  ============  ============
Macro             Count  Each          Total
================  =====  ============  ============
fakeram_256x128   3      4 mW          12 mW
fakeram7_128x64   5      1.5 mW        7.5 mW
all               8                    19.5 mW
================  =====  ============  ============

Run r26's power analysis of the sustained workload read 72.6 mW for the
block, of which 44.4 mW in the SRAMs and 4.5 mW in the clock. Run r26's
static IR drop analysis (section 8.2) took its instance power from that
analysis, 72.6 mW in all with the SRAMs' 44.4 mW. The kit has no layout
for the SRAMs, so their cells are empty in the block's GDS.

8.2 IR drop
-----------

Static IR drop was 1.48% (10.3 mV) on VSS and 1.46% (10.2 mV) on VDD in
run r26, within the specification's 2% on each rail. It was fed at the
block's own M9 pins, 12 stripes a rail, with no bump plan, so inside a top
it is a lower bound. The whole 2% was given to the block, because it is
one flat level.

8.3 Hold margin for flat timing
-------------------------------

Hold inside a block reads 4 to 6 ps worse when the top is timed flat, so
the block keeps 6 ps of hold at FF in every mode on the sign-off
extraction (the txdsp Block Specification, section 8.3). The ECO aims 8
ps past zero, and run r26 left +8.3 ps at FF in func and +8.3 ps in shift
mode.

9 Views
=======

The views are written from the layout as signed off, with `make views`
after `make signoff`, and no flow stage runs. The target fails when the
final database, the GDS or sign-off's extraction or timing is missing, or
when the GDS or an extraction is older than the database. Every view is
then read back into its tool, and a view that logs a warning while it is
read fails. The table below lists the views, all under build/views.

===============================  ================================================================
View                             Content
===============================  ================================================================
txdsp.gds                        layout of the final database, SRAMs empty
txdsp.lef                        abstract, every occupied layer obstructed except M9, supply pins
                                 on M9
txdsp.v                          logical netlist, without fillers, taps and end caps
txdsp_physical.v                 netlist with every cell and the supply pins
txdsp_pins.csv                   name, direction, edge, layer and centre of every signal pin
txdsp_func.sdc, txdsp_shift.sdc  constraints of each mode, as read with the tree built
txdsp_SS.spef, _TT, _FF          sign-off extraction at each corner
txdsp_MODE_CORNER.lib            timing model of each mode (func, shift) at each corner (SS, TT,
                                 FF), six in all
port_timing.txt                  port timing of the models against sign-off (section 6)
lists/                           technology lists of the platform, from `make tech-lists`
===============================  ================================================================

The timing models are written from a copy of each mode's SDC that leaves
out the driving cell on the clock ports, so that their arcs count from the
block's clock pin as a top times them. Run r26 built the 15 views from
its final database and read each back.
