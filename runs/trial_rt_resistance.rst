===================================================================
Trial rt: Resistance and Topology of the Global-Route Estimate
===================================================================

1 What Ran
==========

The slack correlation check (txdsp Block Specification, the limit of 27
ps between global-route and extracted slack at each of the 200 worst
endpoints) fails in release run r17 on 23 endpoints, largest +52.9 ps,
mean +7.2 ps. Trial es (runs/trial_es_estimate.rst) found that the pin
stubs set the mean and that, with each net's extracted capacitance put
into the estimate, the endpoints still spread by 13.1 ps SD, and left the
estimate's resistance and topology unexamined. This trial examines them
and makes the second attempt on the estimate: a resistance calibration.

It changes no flow file. The scripts in runs/trials/rt_resistance ran in
a scratch folder, one thread each, at SS in func mode, on run r17's
5_1_repair.odb with the global-route estimate as trial es wrote it (the
SPEF with every stub kept, which gives the flow's global-route slack at
all 200 endpoints within 0.1 ps) and on run r17's 6_final.odb with
sign-off's SS extraction, with the flow's settings, constraints and
fitted layer RC of commit 3932d5d.

======================  ====================================================
Script                  What it does
======================  ====================================================
path_split.tcl          times the first 200 endpoints of the flow's list
                        and writes each worst setup path split into launch
                        clock, data arrival, capture clock, reconvergence
                        credit and setup time, with the full path report
path_parts.py           the extracted-less-estimated difference of each
                        part, and of each stage shared by both reports
sink_rc.py              walks each net's resistor tree in both SPEFs: each
                        sink's path resistance from the driver and its
                        Elmore delay, by net size; with --net, one net
dcalc_net.tcl           a driver's delay calculation (pi model, effective
                        load) on a SPEF
scale_r.py              the estimate's SPEF with every resistance scaled
======================  ====================================================

The slack of the scaled estimates was timed with trial es's
endpoint_slack.tcl and counted with its compare.py against the check's
extracted column.

2 The Spread Lies in the Data Paths
===================================

path_parts.py on the two path_split.tcl outputs:

===============  =======  =====  =======  =======
Part             Mean ps  SD ps  Min ps   Max ps
===============  =======  =====  =======  =======
slack            +7.2     15.5   -36.6    +52.8
launch clock     -41.0    2.7    -46.9    -34.3
data path        -2.2     15.1   -43.8    +31.8
capture clock    -34.2    5.1    -46.7    -21.7
reconvergence    -1.3     1.5    -12.1    0.0
setup time       -0.5     3.1    -11.7    +11.8
===============  =======  =====  =======  =======

167 of the 200 worst paths start at the same register on both. Both clock
arrivals come 34 to 41 ps earlier extracted on average, the launch clock
6.8 ps more than the capture clock, which gives most of the +7.2 ps mean;
they spread little. The data paths carry the spread.

By stage (an output pin's cell delay and the wire delay to the next pin
on the path, for the 691 stages that both reports share), by the stage's
estimated load:

================  ======  =======  =======  ========  =====
Estimated load    Stages  Cell ps  Wire ps  Stage ps  SD ps
================  ======  =======  =======  ========  =====
0 to 2 fF         369     +0.7     -0.0     +0.7      5.0
2 to 5 fF         126     -1.1     +0.1     -1.0      2.5
5 to 10 fF        97      -1.3     +0.4     -0.9      3.9
10 to 20 fF       52      -1.1     +1.2     +0.1      4.2
20 to 40 fF       39      -3.2     +3.1     -0.1      4.8
40 fF and over    8       -6.3     +9.3     +3.1      6.5
================  ======  =======  =======  ========  =====

No class of stage is far off on average; each stage scatters by 2.5 to
6.5 ps, and a path of ten or so stages adds those up to the 15 ps of the
data paths. (In the smallest class, a few stages differ by about 25 ps
because the worst path goes through another input or edge of the same
cell on the two databases; that is a change of path, not of wire.) The
larger the load, the more of the stage's delay moves from the cell to the
wire on extraction.

3 Path Resistance
=================

sink_rc.py on the two SPEFs, for the 63,563 nets that both hold with the
same sinks (521 of them left out: no single driver, or a sink that the
resistors do not reach), by the net's extracted wire capacitance. Ratios
are estimated over extracted; "SD" is that of the natural log of each
sink's path-resistance ratio (sinks over 50 ohm on both):

================  ======  ======  ======  ======  =======  =======  =====  ======
Extracted C       Nets    Sinks   Net R   Path R  Est ohm  Ext ohm  SD     Elmore
================  ======  ======  ======  ======  =======  =======  =====  ======
0 to 1 fF         47,313  64,966  1.326   0.970   112.3    115.7    0.298  1.039
1 to 2 fF         3,633   11,733  0.994   0.829   234.2    282.6    0.255  0.911
2 to 4 fF         3,280   15,684  0.983   0.820   335.2    408.8    0.241  0.915
4 to 8 fF         4,595   37,659  0.980   0.787   494.3    627.8    0.230  0.891
8 to 16 fF        3,216   28,659  0.964   0.801   783.7    978.3    0.188  0.917
16 to 32 fF       1,503   12,950  0.970   0.844   1,215.6  1,440.4  0.152  1.032
32 fF and over    23      331     0.972   0.876   1,415.8  1,615.4  0.139  1.111
================  ======  ======  ======  ======  =======  =======  =====  ======

Over nets from 1 fF up, the estimate's total resistance a net is within
4% of the extraction's, but the resistance on the path from the driver to
each sink is 12 to 21% lower, and each sink's ratio scatters by 14 to 26%.
The routed tree puts more of the same resistance in series between the
driver and the sinks than the global route's tree does. The layers do not
explain it: the global route's demand by layer (M2 to M7: 15.9, 25.4,
23.2, 17.2, 15.1, 3.3%, 5_1_global_route.log) and the detailed route's
wire length by layer (15.2, 26.5, 23.9, 16.5, 14.8, 3.2%, 5_2_route.log)
are shared alike.

An example from the largest class, net8160 (place8161/Y, a BUFx5 driving
16 loads, on the worst path of offsets[470]): `sink_rc.py --net net8160`
gives 4,924 ohm in all estimated and 5,242 extracted, but 2,693 against
3,466 ohm to place8156/A, with Elmore delays of 54.5 and 53.5 ps.
dcalc_net.tcl shows the driver's pi model as C2 6.93 fF, R 1.119 kohm,
C1 38.11 fF on the estimate and C2 5.54 fF, R 1.551 kohm, C1 42.22 fF
extracted: the larger resistance shields more of the load, so the cell's
delay falls (67.8 to 59.6 ps on the path report) and the wire's rises
(51.9 to 77.0 ps), 17.0 ps more in all.

4 The Resistance Calibrated
===========================

The estimate's resistances scaled by 1.1, 1.2 and 1.4 (scale_r.py), on
trial es's copies with a share of each pin stub's capacitance kept, and
the 200 endpoints timed on each:

===========  ==========  ==========  ========  ======  =====
R factor     Stub share  Beyond 27   Largest   Mean    SD
===========  ==========  ==========  ========  ======  =====
1 (flow)     1           23          +52.9     +7.2    15.5
1.1          0.5         22          +45.1     +3.6    14.7
1.1          0.25        18          -43.1     -1.1    15.1
1.2          1           57          +56.0     +19.2   13.7
1.2          0.5         18          +46.8     +9.7    14.3
1.2          0.25        17          +42.4     +5.0    14.8
1.2          0           20          -40.1     +0.2    15.2
1.4          0.25        67          +59.4     +17.6   17.0
1.4          0           44          +55.6     +12.8   17.5
===========  ==========  ==========  ========  ======  =====

The best pair (1.2 and a quarter of each stub) leaves 17 misses; the
spread stays at 13.7 to 17.5 ps SD whatever the pair. A factor for the
whole die moves the mean, not the spread, which is each sink's own
path-resistance error (section 3) summed along the path (section 2).
The calibration is therefore not put into the flow: it would take the
misses from 23 to 17 at best, and the check needs none.

5 What Stands
=============

- The clock arrivals move alike at both ends; the data paths carry the
  spread, as many stages of 2.5 to 6.5 ps SD each, not as a few outliers.
- The global route's trees put 12 to 21% less resistance between driver
  and sink than the routed trees, with the same total; each sink
  scatters by 14 to 26% about that. The global route's tree does not
  carry the routed tree's order of sinks, so no value a layer or a die
  can correct a sink's error.
- This second attempt on the estimate (resistance calibration, with the
  stub share of trial es) left 17 misses at best. The slack correlation
  check stays failed.
- Not tried: an estimate whose trees follow the detailed router's order
  of sinks, and a design that keeps the critical paths' nets short
  enough for the per-sink error to matter less.
