=======================================================
Run r26: Release Run of the Link Port Closed by Its Pin
=======================================================

Run r26 is `make gds FLOW_THREADS=8` from a clean clone of commit 53eeef0
with build/ empty, followed in the same clone by `make signoff
FLOW_THREADS=8` at commit 170f623. The commits between them change the
bench, the sign-off configuration, the limits comment and documents,
none of them a flow input, and `make signoff` found every stage from
synthesis to the GDS up to date. It is the first run of the RTL of commit
53eeef0, in which the link_rst_n pin acts on the link port's open (txdsp
Interface Definition, section 6), and the first run from an empty build/
of the clock-route flow of commit 94c7d6b.

1 Why
=====

In run r24's gate-level simulation from seed 1, link_out_valid was 1 at
the first rising edge of link_clk, with a word that answered no request
(runs/r24_clock_route.rst, section 4.4). link_out_valid was out_valid AND
open, link_in_ready was formed from the same open, and the flops behind
both had no reset; the link reset reached open only through the three
stages of reset_sync, so until the low pin had passed them, the flops'
start values decided. Commit 53eeef0 ANDs the pin into open. The locked
limits now plan 50,000 cells, so sign-off's size bar is 75,000 cells
(commit 37f4ec2).

2 The mend, checked before layout
=================================

- Sign-off's bench check on the RTL before the mend (commit 37f4ec2) with
  the bench of commit 8d1dcdb: 4 of the 12 runs failed, each on
  link_in_ready or link_out_valid at 1 at a rising edge of link_clk while
  link_rst_n was low, after a link reset (runs/r26_excerpts.txt).
- A build of the same bench over the same RTL, with the options that
  sign-off's bench build uses, ran the powerup test from random start
  values (+verilator+rand+reset+2) with seeds 1 to 20: seeds 6, 7 and 9
  failed, seed 9 with a word on link_out at 4.923 ns that answered no
  request, and with link_in_ready at 1 while the pin was low.
- On the mended RTL: the same build passed seeds 1 to 40 and all ones;
  sign-off's bench 16 of 16, coverage passed with the 12 runs of the extra
  bench (seeds 1 to 11 and all ones), and mutants passed, 96.7% of all and
  100% of control, with the one known survivor (the FLUSH term of
  fifo_clear).
- OpenSTA on run r26's 2_4_pdn.odb with the functional SDC: the path from
  link_rst_n to link_in_ready arrives at 149.4 ps against 1,800.0 ps
  required (the 3.2 ns bound less the 1.4 ns output delay), and to
  link_out_valid at 136.6 ps; the pin reaches 1,093 timing endpoints, the
  two ports, the first stage of u_link_reset and the registers of
  u_fifo_report, u_fifo_write, u_fifo_read, u_fifo_return, u_link_rx and
  u_link_tx that the crossing entry of scheme other names.

3 Stages
========

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
1_synth             1.8 min       58,202 cells (run r21: 58,819)
2_1 to 2_5          0.6 min
3_1_global_place    2.0 min
3_2 to 3_4          1.0 min
3_5_tree_offsets    5.3 min       +57.7 ps after its repair
4_1_cts             31.4 min      tree -37.0 ps as built, -67.7 ps at its end on a
                                  fresh global route
4_2_clock_route     22.0 min      593 clock nets, 29 + 26 delay buffers
5_1_global_route    4.2 min       no overflow
5_1_repair          2.1 min       +25.1 ps setup, +15.0 ps FF hold
5_2_route           29.8 min      0 violations
5_3_eco             19.0 min      extraction +9.6 ps; 24 cells new or resized
5_4_eco             20.5 min      +9.4 ps setup, 2.7 ps hold; 1 cell resized
6_final, 6_gds      0.4 min
sign-off, own       about 25 min  every check, then the own checks, views,
checks, views                     lists and picture
==================  ============  ==================================================

The first ECO round upsized clkbuf_2_3_0_u_capture.pipeline_clk to
BUFx16f for clock-pin slew and added one clock buffer behind it, whose
pins still read over 66 ps on its extraction; sign-off's clock-pin slew
is 51.3 ps at TT against 60 ps.

4 Sign-off
==========

- `make signoff` in the clone: **SIGNOFF FAIL** on the record check
  alone, 27 checks passed and six not applicable (lock among them, since
  the clone has no locked copy beside it). runs/signoff.csv held figures
  of an earlier layout: exceptions 19 and excepted endpoints 7,002, where
  the two new bounds on link_rst_n and the pin's new reach give 21 and
  8,096.
- `signoff run signoff/txdsp.toml --record` on the same build from the
  project's checkout (locked limits compared): **SIGNOFF PASS**, 28
  checks passed; it wrote runs/signoff.csv, which is committed with this
  record.
- `signoff run signoff/txdsp.toml --release` on the same build:
  see section 7.

======================================  =========================================
Item                                    Run r26
======================================  =========================================
size                                    52,144 cells, buffers and ties aside
                                        (bar 75,000); 58,202 synthesized
setup func SS / TT / FF                 +10.4 / +233.4 / +291.3 ps
hold func and shift SS / TT / FF        +22.5 / +13.5 / +8.3 ps
setup shift SS                          +514.7 ps
clock-pin slew TT                       51.3 ps (at most 60)
sign-off's own clock skew               54.5 ps
port skew tx_clk SS                     21.1 ps (at most 45.2)
gate-level simulation                   24 of 24, each from seeds 1 to 3 and
                                        all ones, powerup,link_reset included
crossings                               6 of 6; other/link_rst_n listed with
                                        its reason and not verified
taps                                    largest distance 12.4 um (at most 30)
slew SS                                 0.302 ns (at most 0.32)
IR drop                                 1.48% VSS, 1.46% VDD (at most 2%)
power, workload, TT                     72.6 mW, SRAMs 44.4 mW, clock 4.5 mW
utilization                             50.47%
DRC                                     0 judged markers on the 65 windows drawn
======================================  =========================================

5 Own checks
============

- Pass: four-state reset, SLVT share (0%) and routed utilization
  (50.47% against 52%, tolerance 2 points), scan shift (8 of 8 chains),
  layer capacitance (within 5.1% on M2 to M7), link_clk skew 36.3 ps,
  leaf span 38.3 um (at most 40), both hold rows of the margin table
  (+8.3 ps in func and shift), 15 of 15 views read back.
- **tx_clk skew: FAIL, 58.5 ps** on the sign-off extraction against the
  55 ps budget (txdsp Block Specification, section 8.3). The arrivals run
  from 469.5 ps (the free tree and the table engine's snapshot and
  coefficient gates, branch means 472.2 and 474.3 ps) to 527.9 ps (the
  offsets store, mean 505.0 ps); the free tree spreads 37.3 ps, the
  capture branch 39.1 ps, the offsets store 35.8 ps. On the clock nets'
  own extraction after the clock-route stage's two rounds tx_clk spread
  56.5 ps, the capture branch 56.5 ps of it, and on the global route's
  estimate 62.3 ps.
- **Margin table: FAIL** on the placement row: +57.7 ps left after the
  placement repair, -37.0 ps on the tree as built, 94.7 ps lost against
  the 55 ps margin. The two worst endpoints on the built tree are the
  enables of the table engine's clock gates, u_tables.u_gate_coef.u_icg
  (-37.0 ps) and u_tables.u_gate_shadow.u_icg (-29.9 ps); every register
  endpoint stood at +2.6 ps or better. The tree's own repair and the
  later stages closed them. The other rows are covered: tree -19.1
  against 35, global route 15.5 against 25, ECO -1.0 against 0.
- **Slack correlation: FAIL**, 38 of the 200 endpoints beyond 27 ps, mean
  +3.6 ps, largest -51.2 ps.

6 Clock-route stage
===================

Round 1 read branch means from 396.2 ps (offsets store) to 426.4 ps
(FFE copy 3), the free tree at 410.9 ps, and added 29 delay buffers
towards 426.4 ps. Round 2 read 422.4 ps (capture) to 447.2 ps (offsets
store and even history), so the offsets store and the even history had
overshot the target by about 21 ps, and added 26 more towards 447.2 ps.
The balance counts a buffer at 20 ps, and run r24 measured about 27 ps
(runs/r24_clock_route.rst, section 5); the overshoot is that error again.

7 Release
=========

`signoff run signoff/txdsp.toml --release --out build/signoff/release`
in the project's working tree at commit 170f623, with runs/signoff.csv as
the --record run wrote it and build/ linked to run r26's build: **SIGNOFF
PASS**, 29 checks passed and five not applicable (frozen, antenna,
rebuilt, levels, faults); runs/r26_release_signoff.txt. Run r26 is release
1.2.

Sign-off's drc check judged 0 markers on its draw of 65 windows, the
--release run's draw among them, and `signoff run --only drc --seed N` for
seeds 2 to 13 on the same build judged 0 markers on each; together they
judged 238 of the die's 325 windows (`make drc-windows`). The stand-in
`make drc-unjudged` ran the flow's deck on the other 87, in 16 minutes:
0 judged markers in 85, 34,555 stock markers, and 751 markers of the
SRAMs' own pins in the 12 windows that hold SRAM pins. Windows (1, 2) and
(6, 2) read 2 latch-up markers (ACTIVE.LUP.1) each, as on run r21's GDS,
the artefact of the 4 um halo; with a 12 um halo (--halo 12) they read 0
judged markers each (runs/r26_drc_unjudged.txt). Spacing to the SRAMs'
obstructions is judged by neither. The scripts that read the new path and built the bench over the old
RTL are in runs/trials/power_up.

8 What stands
=============

- Run r26 is the release run of commit 53eeef0's RTL and of the
  clock-route flow: the link port is shut while link_rst_n is low from
  power-up, and gate-level simulation passed from every start.
- tx_clk skew misses its budget by 3.5 ps on this layout, where runs r24
  and r25 (run r21's tree, not clean clones) met it; the placement
  margin row misses on two clock-gate enables; the slack correlation
  misses as before. Each is in signoff/pending with these figures.
