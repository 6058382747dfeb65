==================================================================
Trial es: the Global-Route Estimate against Extraction, by Cause
==================================================================

1 What Ran
==========

The slack correlation check (txdsp Block Specification, the limit of 27
ps between global-route and extracted slack at each of the 200 worst
endpoints) failed in run r16 on 23 endpoints, largest +52.9 ps, mean +7.2
ps. This trial looks for the cause in the estimate itself. It changes no
flow file: the scripts in runs/trials/es_estimate ran on run r16's
databases in a scratch folder, two threads each, at SS in func mode, with
the flow's settings, constraints and fitted layer RC of commit 3932d5d
(the same content as run r16's flow, 21d6bb7).

======================  ====================================================
Script                  What it does
======================  ====================================================
estimate_spef.tcl       estimates parasitics on 5_1_repair.odb from the
                        global route, as the flow does, with the
                        estimator's debug lines on, and writes the estimate
                        as SPEF
stub_spef.py            writes a copy of that SPEF that keeps a share of
                        each pin stub's capacitance (below)
endpoint_slack.tcl      times the flow's 200 endpoints on a database and a
                        SPEF
compare.py              counts the endpoints beyond 27 ps against the
                        correlation check's extracted column, or against
                        another slack file
net_caps.tcl,           wire capacitance of every net, estimated and
cap_bins.py             extracted, grouped by size
over_sram_fit.py        the layer fit again, with wire over the SRAMs apart
scale_spef.py           the estimate with each net's extracted capacitance
                        (a diagnostic)
======================  ====================================================

The copy that keeps every stub (share 1) gave the flow's own global-route
slack at all 200 endpoints within 0.1 ps, so the SPEF route reproduces
the estimate that the check reads.

2 Where the Difference Arises
=============================

The same 200 endpoints, timed at three points:

====================================================  ==========  ========  ======  =====
Comparison                                            Beyond 27   Largest   Mean    SD
====================================================  ==========  ========  ======  =====
routed database (OpenRCX, before the ECO) less        19          +52.6     +6.7    14.7
global-route estimate
final database (sign-off extraction) less routed      0           -20.3     +0.5    4.6
database (OpenRCX)
final database less global-route estimate (the        23          +52.9     +7.2    15.5
check)
====================================================  ==========  ========  ======  =====

19 of the 23 misses are already there between the estimate and the
routed database's own extraction. Between the routed and the final
database, a few endpoints move by up to 20 ps (offsets-store registers
such as offsets[354] lose 19 ps); which ECO change moved them was not
traced.

3 Pin Stubs
===========

The estimator joins every pin to the centre of its gcell (gcells of
0.57 um here) by a wire on M3, or M2 where the net has no M3 node there,
and counts that wire's capacitance: 13,029 fF over the 64,157 nets. The
routed nets do not have these wires. Estimated against extracted wire
capacitance, by the net's extracted wire capacitance (net_caps.tcl on
5_1_repair.odb with the estimate and on 6_final.odb with sign-off's SS
extraction):

========  ============  ======  ========  =========  =====  ==========
Type      Extracted fF  Nets    Estimate  Extracted  Ratio  No stubs
========  ============  ======  ========  =========  =====  ==========
signal    under 0.5     42,740  12,377    6,651      1.86   1.09
signal    0.5 to 1      5,017   4,681     3,541      1.32   1.06
signal    1 to 2        3,630   6,111     5,121      1.19   1.04
signal    2 to 4        3,157   10,443    9,167      1.14   1.04
signal    4 to 8        4,365   27,569    25,184     1.09   1.00
signal    8 to 16       3,135   36,168    35,103     1.03   0.98
signal    16 to 32      1,486   30,714    30,727     1.00   0.97
signal    32 and over   21      751       758        0.99   0.97
clock     under 0.5     76      27        12         2.38   1.56
clock     0.5 to 1      24      27        17         1.60   1.31
clock     1 to 2        37      79        57         1.38   1.13
clock     2 to 4        132     599       423        1.42   1.10
clock     4 to 8        234     1,643     1,297      1.27   1.05
clock     8 to 16       83      1,054     889        1.19   1.11
clock     16 to 32      18      488       398        1.22   1.19
clock     32 and over   2       90        88         1.03   1.02
========  ============  ======  ========  =========  =====  ==========

Without the stubs, signal nets from 0.5 fF up read within 6% of their
extraction; with them, small nets read up to 1.86 times high, and a net
reads higher the more pins it has. The layer fit (section 2 of the flow
record) was made on nets over 20 um, where the stubs weigh little, and
does not see this.

4 The Stubs Corrected
=====================

The estimate's SPEF was rewritten with a share of each stub's capacitance
kept (stub_spef.py) and the 200 endpoints timed on it against the
correlation check's extracted slack:

=============  ==========  ========  ======  =====
Stub share     Beyond 27   Largest   Mean    SD
=============  ==========  ========  ======  =====
1 (the flow)   23          +52.9     +7.2    15.5
0.5            21          -46.4     -2.3    15.9
0.25           19          -51.1     -7.0    16.2
0              36          -55.9     -11.7   16.5
=============  ==========  ========  ======  =====

Against the routed database's own extraction (before the ECO), share 0.5
leaves 14 of 200 beyond 27 ps (largest -47.5, mean -2.7, SD 15.0).

The placement estimate (Steiner trees with the flow's signal and clock
wire values, endpoint_slack.tcl with ESTIMATE=placement) on the same
database is far worse: 129 of 200 beyond 27 ps, largest -162.8 ps, mean
-38.0 ps, SD 32.6 ps. The same script with ESTIMATE=global_routing gave
the flow's figures again (23, +52.9, +7.2, 15.5).

The stubs carry the mean: a share near one half brings it to about zero.
They do not carry the spread. With the endpoints spread by 15 to 16 ps
about their mean, no share brings every endpoint within 27 ps, and the
shares that bring the positive misses in push others out on the negative
side (entry_s4[19] of slice 6, position 5, and offsets-store registers
such as offsets[354] and [468]). The stub correction is therefore not put
into the flow alone: it halves no miss count and would trade pessimistic
misses for optimistic ones.

5 What Spreads the Endpoints
============================

The largest miss, u_ffe.u_offsets.offsets[41] (+52.9 ps), timed with
`report_checks -format full_clock_expanded` on the estimate and on the
sign-off extraction: the launch clock arrives 42.2 ps earlier extracted
and the capture clock 32.9 ps earlier, 9.3 ps of the difference; the data
path is 43.9 ps faster extracted, every stage a little, most at three
nets:

==========================  =====  =========  ======  =========  ==========
Net (driver)                Pins   Global     Routed  Estimate   Extracted
                                   route um   um      wire fF    wire fF
==========================  =====  =========  ======  =========  ==========
net7108 (place7109/Y)       21     132.8      135.4   24.7       20.5
_039753_ (_087251_/Y)       4      67.8       68.2    13.1       10.7
net11097 (place11098/Y)     10     131.1      133.6   25.4       25.3
==========================  =====  =========  ======  =========  ==========

(global-route lengths from the estimator's debug lines, routed lengths
from `report_wire_length -detailed_route` on 5_2_route.odb.) The detailed
route follows the global route's length on each of them, so these nets
are not detoured. Two of them extract at 0.151 and 0.158 fF a um, against
the 0.178 and about 0.19 fF a um that the fitted layer values give over
their layers (M2 to M5, and M6 and M7), while the third, mostly on M4,
extracts as estimated. The per-layer fit is an average over the die's
nets, and the nets' own values scatter about it.

over_sram_fit.py fitted the layer values again on the final DEF and
sign-off's SS extraction (10,241 nets over 20 um), once for the whole die
and once with wire over the SRAMs' outlines taken apart:

======  =========  =========  =========  ============
Layer   One fit    Elsewhere  Over SRAM  um over SRAM
        fF/um      fF/um      fF/um
======  =========  =========  =========  ============
M5      0.1818     0.1854     0.1583     4,872
M6      0.1947     0.1995     0.1450     15,435
M7      0.1817     0.1865     0.1548     2,241
======  =========  =========  =========  ============

(M2 to M4 run over no SRAM.) Wire over an SRAM extracts 15 to 27% below
wire elsewhere on the same layer. _039753_ runs 47 of its 68 um of M7
over an SRAM's outline: on its routed lengths the two values give 5% above
its extraction instead of 17%. net7108
runs over no SRAM and still extracts 14% below the fit. Over all nets
longer than 20 um, each net's estimate scatters about its extraction by
16.5% SD with one value a layer and by 15.6% with the two, so the SRAMs
explain little of the spread; the rest is each net's own surroundings,
which a value per layer cannot carry.

A diagnostic, not an estimate, bounds what capacitance can do:
scale_spef.py scaled each net's capacitance in the estimate (every stub
kept) to the net's extracted wire capacitance, leaving the estimate's
resistances and topology. Timed so, the 200 endpoints read 52 misses
against the check's extracted slack, largest -46.7 ps, mean -15.3 ps, SD
13.1 ps (against the routed database's own extraction: 51, -36.0, -15.8,
11.6). With the right capacitance the estimate is optimistic, so its
resistance or its topology reads low, and the stubs' capacitance had
hidden that; and the spread falls only from 15.5 to 13.1 ps. Nets that
the ECO split keep only part of their wire under their old name, so the
scaling is rough there.

An example: on u_ffe.u_offsets.offsets[133] (scaled estimate +92.3 ps,
routed +57.9 ps), the routed database's worst path comes from the
transmit reset synchronizer through buffers that drive 16, 58 and 65
loads. After the scaling their nets carry the extracted capacitance
(47.8, 44.6 and 48.6 fF in both), yet the buffer on the 58-load net
(place8160) takes 163.8 ps on the scaled estimate and 188.7 ps on the
extraction, and the endpoint's gate 95.5 ps against 108.7 ps: the same
load, spread differently along the wire (`report_checks -from` the
synchronizer on both).

This corrects an earlier reading. The records of runs r14 and r16 put the
offsets-store misses down to nets that the global route takes round
capture SRAM 2; on the data nets of the largest miss that is not so.
Clock nets that detoured round the SRAMs' pin bands did set most of run
r13's misses (its record, section 7.1).

6 What Stands
=============

- The estimate's pin stubs make small nets read 1.2 to 1.9 times their
  extracted capacitance and set the mean difference; correcting them
  alone leaves 19 to 36 misses.
- The spread (SD 15 to 16 ps) comes from nets whose capacitance per um
  differs from the per-layer fit (16.5% SD over nets longer than 20 um;
  wire over the SRAMs extracts 15 to 27% lower on M5 to M7, but taking it
  apart only brings the scatter to 15.6%), from clock arrivals and from
  the ECO (up to 20 ps). A per-net model with a coupling term taken from
  the global route's use of each layer, fitted against extraction, would
  address the first and has not been tried.
- With each net's extracted capacitance put into the estimate, the
  endpoints read 15.3 ps optimistic on average and still spread by 13.1
  ps SD: the estimate's resistance and topology (vias, pin access, the
  global route's tree against the router's) carry the larger part, and
  have not been examined.
- The slack correlation check stays failed, with this as its first attempt
  on the estimate itself.
