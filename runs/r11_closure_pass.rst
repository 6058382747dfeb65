=========================
r11 Closure Pass
=========================

1 Run
=====

RTL of commit 955f45b (the frozen RTL), flow of commit 3708ecb, TAPS = 6,
8 flow threads and 12 for detailed routing and the ECO, from the
repository's own tree with build/ under /var/cache. It is the first run of
the closure work that the three r10 misses and the two failed own checks
called for. Synthesis, floorplan and placement ran once. The tree stage
ran several times while its faults were found, and the record gives the
versions that decided something (section 3).

2 Changes Since r10
===================

The changes, each at its cause as read from r10's reports:

=================================  ==================================================  =======================================
r10 miss or finding                Cause read                                          Change
=================================  ==================================================  =======================================
shift hold -20.7 ps at FF          the flow repaired hold with func alone, where       hold repair in shift mode after the tree
(scan_in[2] to delay_pair[53])     case analysis holds scan_in                         and after the global-route repair
clock-pin slew 138.1 ps at TT      two capture SRAM clock pins joined to a leaf        a buffer of its own beside each SRAM
                                   64.8 and 33.0 um from its buffer                    clock pin
slew 0.385 ns at SS, 44 pins       long nets routed again after repair, no design      design repair with a 10% slew margin on
                                   repair on extracted parasitics                      the ECO's extraction, and at global route
skew 138.7 ps (RV-01)              gated branches balanced coarsely, clock gates far   gates at the centroid of their sinks,
                                   from their sinks, leaves over their diameter        leaf splits, branch balance
about 9,450 hold buffers (RV-02)   skew, and scan hops that cross leaves               the above, and scan order by leaf
FF hold +5.0 ps (RV-05)            ECO aimed at 5 ps                                   ECO aims at 8 ps, 6 ps kept for the top
margins not covered                r10's shifts larger than r06 and r08's              placement 55 ps, global route 15 ps
=================================  ==================================================  =======================================

3 Tree Stage
============

Four faults of the first versions of the new tree stage were found on its
own reports before the run went on. Each cost a rerun of the stage only.

1. Both modes in one OpenSTA session. Read with `read_sdc -mode`, the func
   clocks stayed ideal (report_checks showed "clock network delay
   (ideal)"), so the tree before repair read +47.6 ps, near placement's
   figure, and only 1,011 hold buffers went in. Shift hold repair now runs
   in a session of its own on shift constraints.
2. Port delays read before the scenes stood. With the SDC read before
   define_scene, the DAC outputs took no clock latency at their reference
   pin and read -235.0 ps.
3. The branch balance counted the link_clk registers into the free tx_clk
   tree, whose mean then read 39 ps early, and two buffers went ahead of
   the free tree, which then ended the latest branch.
4. The SRAM clock buffers fed one level above the nearest leaf clocked the
   SRAMs 19 to 51 ps after their registers, and their inputs took 3,228 of
   4,726 hold buffers. Fed two levels above, they are 9 ps early to 22 ps
   late.

The tree stage of the run, with its figures on placement estimates at SS:

====================================  ==============  ==============
Figure                                r10             r11
====================================  ==============  ==============
setup after placement repair          +45.4 ps        +52.5 ps
setup, tree built, before repair      -5.9 ps         -4.8 ps
setup after repair                    +36.1 ps        +36.4 ps
tx_clk register arrival spread        91.7 ps         61.0 ps
link_clk register arrival spread      31.0 ps         35.1 ps
largest leaf span                     not reported    39.7 um (0 over 40)
SRAM clock against its registers      not reported    -9.3 to +22.1 ps
hold buffers, func                    8,615           3,820
hold buffers, shift                   none            133
====================================  ==============  ==============

Leaf splits took nine leaves of 40.3 to 87.7 um into thirteen splits. The
branch balance added 13 buffers, and the branch means then lay between
474.3 and 497.9 ps against 427.2 to 466.7 ps before. The reordered scan
chains cross between leaves 535 times against 3,591 (scan wire 19,167 um
against 20,941).

The hold buffers of the tree stage by the class of the endpoint they serve
(4_1_cts_hold_classes.txt):

::

    class                endpoints   buffers   chained
    sram                       569      2418       503
    scan                       430       389        81
    port                       234       390       105
    functional                 366       308       168
    other                        0         0         0
    port+functional              -       134         -
    scan+functional              -        28         -
    scan+port+functional         -        10         -
    sram+scan                    -       143         -
    total                     1599      3820       857

4 Global Route
==============

Global route ended with no overflow (usage 51.0% on M2, 49.4% on M3, 45.3%
on M4), but setup on its parasitics read -190.4 ps before repair, against
+36.4 ps on the tree stage's estimate. The clock report shows why: tx_clk's
register arrivals spread over 166.8 ps, and most of it lies in one
sub-branch of the offsets store, whose leaves arrive 566 to 629 ps against
the branch's mean of 509.5 ps.

::

    tx_clk    all                                    8154    462.5    497.7    629.3     166.8
    tx_clk    ungated                                4294    462.5    495.9    531.7      69.2
    tx_clk    u_capture.u_gate.u_icg                  784    470.1    505.3    529.4      59.2
    tx_clk    u_ffe.u_offsets.u_gate.u_icg            768    490.3    509.5    629.3     139.0

The same database timed on both estimates in one session gives each clock
net's arrival on the placement estimate (M5 values) and on the global
route. Across the 556 clock nets the global route reads 11.4 ps later on
average, and 33 nets read over 20 ps later. The worst are the offsets
sub-branch, whose global routes run 3.5 times their half-perimeter in 168
guide boxes, stepping between M4 and M5, and the capture pipeline's leaves
(32 to 39 ps):

::

    net                                         placement    grt   diff  pins    hpwl  guides  guide length
    clknet_leaf_5_u_ffe.u_offsets.store_clk         492.5  591.3   98.7    25    33.3     115     213.0
    clknet_2_1_0_u_ffe.u_offsets.store_clk          439.9  501.9   62.1     6    78.2     168     274.2
    clknet_leaf_7_u_capture.pipeline_clk            486.7  525.5   38.8    25    20.4      82      86.1

A trial global route of the same tree with the clock nets held to M5 to M7
(trial grA, not taken into the run) spread the arrivals over 99.7 ps and
read -142.3 ps before repair. The offsets branch fell to 65.2 ps, but the
free tree rose from 69.2 to 99.7 ps and the capture branch from 59.2 to
82.9 ps, so the layer range alone is not the fix.

The global-route stage's repair reached +11.2 ps with 195 design-repair
buffers and 284 hold buffers, and one round of the repair stage reached
+15.2 ps. The shift hold session on the global route added 6 buffers.

5 Detailed Route and ECO
========================

Detailed routing took 56 minutes on 12 threads. The router's counts by
pass were 20,454, 2,757, 1,625, 20 and 0, and it laid 675,430 um of wire
and 759,742 vias. The ECO's extraction read setup -7.8 ps at SS and hold
+6.4 ps at FF. Design repair found 17 slew violations and inserted 23
buffers, setup repair resized 3 cells, and hold repair added 2 buffers,
after which the ECO's estimate read +2.6 ps and +8.6 ps. It routed 51 nets
again (28 cells new or resized) with no router violation.

Hold buffers at the end, by the class of the endpoint they serve
(5_3_eco_hold_classes.txt), against about 9,450 in r10:

::

    class                endpoints   buffers   chained
    sram                       572      2440       509
    scan                       556       544       100
    port                       301       390       161
    functional                1023       405       451
    other                        0         0         0
    port+functional              -       273         -
    scan+functional              -        30         -
    scan+port+functional         -        13         -
    sram+scan                    -       150         -
    total                     2452      4245      1221

6 Sign-off
==========

`make signoff` on the final database and GDS ended with these lines:

::

    FAIL  slack        36 of 37 items passed
            fail pending/hold/shift/*: nothing fails under the pending row txdsp:slack:hold/shift/*: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 140.28 ps (at most 60), u_ffe.u_offsets.offsets[758]$_SDFFE_PP0P_/CLK; 6 of 8760 pins over
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _101756_/A 0.3282 ns (at most 0.32), place11283/A 0.3281 ns (at most 0.32)
    FAIL  record       18 of 20 items passed
            fail hold_slack_ns: 0.008513, recorded as -0.020696 (within 0.0181)
    SIGNOFF FAIL txdsp (not signed off): 25 passed; failed: slack, record; open: clocks, electrical

Shift-mode hold passes in every corner, so its pending row was removed,
and the record check failed only because runs/signoff.csv still held r10's
figures. A second `signoff run --record` on the same layout, with the
pending rows of this run, wrote the new figures to runs/signoff.csv and
ended with:

::

    SIGNOFF OPEN txdsp (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two misses remain, each in signoff/pending:

- Clock-pin slew at TT, 140.3 ps on 6 pins of one offsets-store leaf
  (clknet_leaf_5_u_ffe.u_offsets.store_clk, 24 sinks in 26.0 x 7.3 um). Its
  global route ran 213 um against a half-perimeter of 33 um (section 4),
  and the detailed route followed it.
- Slew at SS, 0.3282 ns against 0.32 ns on 4 pins of net16907, which the
  ECO's own design repair made (a BUFx3 driving 8 loads over 101 um) from
  estimates, and then routed without extracting it again.

The figures, by mode and corner, from sign-off's timing of each:

=============================  ============  ============  ============
Figure                         SS            TT            FF
=============================  ============  ============  ============
setup, func                    +2.8 ps       +214.6 ps     +299.0 ps
hold, func                     +29.8 ps      +19.2 ps      +8.5 ps
setup, shift                   +481.5 ps     +624.4 ps     +702.9 ps
hold, shift                    +29.8 ps      +19.2 ps      +8.5 ps
tx_clk mean arrival            433.5 ps      312.3 ps      244.9 ps
link_clk mean arrival          185.9 ps      132.9 ps      104.0 ps
=============================  ============  ============  ============

=====================================  ============================  ============================
Figure                                 r10                           r11
=====================================  ============================  ============================
tx_clk skew (sign-off)                 138.7 ps                      148.8 ps
port skew                              42.6 ps                       24.1 ps
clock-pin slew at TT                   138.1 ps, 82 pins over        140.3 ps, 6 pins over
slew at SS                             0.385 ns, 44 pins over        0.328 ns, 4 pins over
hold, shift, FF                        -20.7 ps                      +8.5 ps
power on the workload                  73.2 mW                       72.4 mW (SRAMs 44.4, clock 4.3)
static IR drop                         1.47%                         1.47% (10.3 mV)
die area                               31,523 um2                    31,523 um2 (goal at most 31,600)
routed utilization                     51.6%                         50.4%
wire                                   682,611 um                    675,080 um
DRC, router violations                 0, 0                          0 judged on 65 of 325 windows, 0
=====================================  ============================  ============================

7 Own Checks
============

On the same database and the sign-off extraction (SS):

==================  ======  ================================================================
Check               Result  Figure
==================  ======  ================================================================
xcheck              pass    every control output known after reset
slvt-utilization    pass    0% SLVT, 50.37% utilization (target 52%, within 2 points)
scan-shift          pass    8 of 8 chains on the final database, with the reordered lists
layer-rc            pass    M2 -2.0%, M3 +7.1%, M4 -1.4%, M5 +1.0%, M6 +0.6%, M7 +1.5%
                            against extraction, 10,316 nets over 20 um (limit 8%)
slack-correlation   fail    36 of 200 endpoints beyond 27 ps, largest +81.2 ps, mean +11.1 ps
margin-table        fail    placement, clock tree and global route rows not covered
clock-budget        fail    tx_clk 160.4 ps against 55 ps; link_clk 32.5 ps and leaves pass
==================  ======  ================================================================

The margin table read:

::

    stage         margin ps  left ps  next ps  lost ps  covered
    -----------------------------------------------------------
    placement          55.0    +52.5     -4.8    +57.3       NO
    clock tree         35.0    +36.4   -190.4   +226.8       NO
    global route       15.0    +15.2     -7.8    +23.0       NO
    ECO                 0.0     +2.6     +2.8     -0.2      yes
    
    hold at FF      kept ps  signoff                       kept
    func                6.0     +8.5                        yes
    shift               6.0     +8.5                        yes
    

The clock report on the sign-off extraction (6_final_clocks.txt) puts
130.1 ps of the 160.4 ps tx_clk spread in the offsets store's branch. The
free tree spreads 62.2 ps, the capture branch 50.2 ps and the even history
branch 43.8 ps, and every SRAM lies within -13.6 to +3.2 ps of the mean of
the registers that exchange data with it.

The slack correlation was taken apart on the 163 endpoints that a
diagnostic session could time on both databases before it stopped with a
segmentation fault: the global-route estimate of the stage 5_1_repair
database against the final database with sign-off's SS extraction. The
data paths agree (mean -0.1 ps, median +3.3 ps). The launch clock reads
42.5 ps later on the global route on average, and the capture clock 33.2
ps later. The global route's clock nets, which run in M4 and M5 steps and
detours, are estimated slower than they extract, and the launch side more
so, which makes the estimate pessimistic. The layer fit, made on signal
nets, does not cover this. The worst endpoint (+81.2 ps) is launched from
the offsets store's detoured branch.

8 Hand-off Views
================

`make signoff` then built the views from the final database and sign-off's
extraction, and read each back: 15 of 15 loaded (GDS, LEF, both netlists,
six Liberty models, three SPEF, two SDC). Excerpt of port_timing.txt,
where the difference is the model's slack less sign-off's at the same
port (the model carries no OCV derate and states only the latest
clock-to-output):

::

    interface    port               mode   check  corner    model  latency   budget  model slack  sign-off  difference
    dac out      dac_code[70]       func   setup  SS        647.6    349.1    360.0        219.8     219.5        +0.3
    dac out      dac_code[70]       func   hold   FF        345.1    213.4      0.0        123.7     108.1       +15.6
    pcs in       pcs_sym[29]        func   setup  SS       -145.5    349.1    450.0        224.7     166.8       +57.9
    link in      link_in_data[25]   func   hold   FF         30.2     83.0      0.0         44.9      28.7       +16.2

9 Not Done and Next
===================

Not run in this run: DRC on further seeds (65 of 325 windows judged), the
release run, and a second ECO round. The input-side rows of the port
table read 30 to 67 ps better in the model than at sign-off, which has
not been broken down. The next steps, each at its cause:

- Clock routing: route the clock nets so that their global routes stay
  near their half-perimeter (clock layers and resources, or routing them
  ahead of the signal nets), and estimate them on the layers they take.
  This is the cause of the clock-pin slew miss, the skew miss, most of the
  clock tree's margin loss and the correlation miss.
- ECO: extract the ECO's own new nets and run design repair again before
  the ECO ends.
- Branch balance: a BUFx4 step (20 to 25 ps) overshoots; a finer cell
  would end the branch means within a few ps of each other.
