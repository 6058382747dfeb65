=====================================================
Run r29: Release Run with the Latest Leaves on SLVT
=====================================================

Run r29 is run r27's clone continued at commit 49da87c from the first
ECO stage on (`make gds FLOW_THREADS=8`, then `make signoff`), as run r28
was at commit 2eb6f06. Every stage up to the detailed route is run r27's,
built from a clean clone of commit 9eaea47 and continued at commit
592b6e3 from the clock-route stage (runs/r27_release.rst). The RTL is
that of commit a8dfd44.

1 Why
=====

After run r28 tx_clk spread 55.5 ps against the 55 ps budget. Its upper
end was five leaves of the free tree, whose latest registers arrived at
515 to 524 ps on the ECO's extraction against a mean of 489.7 ps.

2 Change
========

Commit 9ef3345: after the late branches, the first ECO round gives each
tx_clk leaf whose latest register lies more than 25 ps
(eco_clock_vt_leaf) after the registers' mean the SLVT twin of its driver.

Lines from the first ECO round's log::

    clock vt: tx_clk registers 468.0 to 543.2 ps, mean 492.4, spread 75.3
    clock vt: branch u_capture.u_gate.u_icg mean 520.5 to 492.6 ps
    clock vt: tx_clk registers 468.0 to 524.0 ps, mean 489.7, spread 56.0, 44 buffers swapped
    clock vt: leaf clkbuf_leaf_10_tx_clk_regs latest 524.0 ps
    clock vt: tx_clk registers 468.0 to 514.6 ps, mean 489.5, spread 46.6, 5 leaf drivers swapped

3 Stages
========

==================  ============  ==================================================
Stage               Time          Note
==================  ============  ==================================================
5_3_eco             21.7 min      49 clock buffers to SLVT; extraction +0.2 ps
5_4_eco             2.9 min       nothing to repair: setup +0.1 ps, hold +8.7 ps
6_final, 6_gds      0.4 min
==================  ============  ==================================================

4 Sign-off
==========

`make signoff` in the clone at commit 49da87c: **SIGNOFF PASS**, 28
checks (six not applicable). `signoff run signoff/txdsp.toml --release`
on the same build from the project's checkout at commit b83d562, with
the locked limits compared: **SIGNOFF PASS**, 29 checks. Run r29 is
release 1.4.

The table compares it with run r28 and with release 1.3.

=======================================  ===============  ===============  ===============
Item                                     Run r27          Run r28          Run r29
=======================================  ===============  ===============  ===============
setup func SS / TT / FF                  +0.9 / +225.7    +0.9 / +225.7    +0.9 / +225.7
                                         / +289.3 ps      / +290.4 ps      / +290.5 ps
hold func and shift SS / TT / FF         +32.9 / +17.8    +29.2 / +15.7    +29.2 / +15.7
                                         / +8.4 ps        / +8.7 ps        / +8.7 ps
setup shift SS                           +547.8 ps        +547.8 ps        +547.8 ps
sign-off's own clock skew                71.8 ps          53.3 ps          45.0 ps
port skew tx_clk SS (at most 45.2)       21.3 ps          30.9 ps          23.9 ps
clock-pin slew TT (at most 60)           45.1 ps          45.0 ps          45.0 ps
power, workload, TT                      72.9 mW          73.0 mW          73.0 mW
IR drop                                  1.47%            1.47%            1.47%
utilization                              50.91%           50.91%           50.91%
=======================================  ===============  ===============  ===============

5 Own checks
============

- Pass: four-state reset, SLVT share and routed utilization, scan shift
  (8 of 8 chains), layer capacitance, link_clk skew 30.1 ps, leaf span
  38.1 um, the tree, global-route and ECO rows of the margin table and
  both hold rows (+8.7 ps in func and shift), 15 of 15 views read back.
- **tx_clk skew: PASS, 46.3 ps** against the 55 ps budget (run r28 55.5
  ps, run r27 75.0 ps, run r26 58.5 ps). The registers arrive from
  467.9 ps (the table engine's shadow branch) to 514.3 ps (the capture
  branch); the free tree ends at 513.7 ps.
- **Margin table: FAIL** on the placement row, run r27's (76.9 ps lost
  against 55), since the run kept run r27's placement and tree.
- **Slack correlation: FAIL**, 99 of 200 endpoints beyond 27 ps, mean
  +22.5 ps, largest +68.7 ps, as in runs r27 and r28.

========================  ============  ============  ============
Own check                 Run r27       Run r28       Run r29
========================  ============  ============  ============
tx_clk skew               75.0 ps       55.5 ps       46.3 ps
placement row, lost       76.9 ps       76.9 ps       76.9 ps
correlation misses        99            99            99
========================  ============  ============  ============

6 Not run
=========

- No new placement or tree: the placement row and the slack correlation
  are run r27's. The placement repair on a trial tree that trial pt
  measured (runs/r28_clock_vt.rst, section 7) is not in the flow yet.
- The run is not a clean clone of the current flow: three commits built
  its stages (9eaea47, 592b6e3 and 49da87c).
