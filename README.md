# txdsp

txdsp is the transmit DSP of one 106.25 Gb/s PAM4 long-reach lane, built in
the ASAP7 kit as one flat level. In every cycle of the 1.107 GHz transmit
clock it takes 48 Gray-coded symbols from the PCS, precodes them by
1/(1+D) mod 4, equalizes them with a table-based FFE (TAPS = 6), adds a
nonlinear correction per DAC slice and transition, and drives 48 eight-bit
codes to the DAC. Back-channel error reports on a 32-bit packet link adapt
the taps and the offsets, and a capture buffer records the DAC codes on a
trigger. Eight SRAMs hold the capture buffer, the symbol history and the
correction accumulators.

![txdsp placement by unit, release run r13](runs/img/r13_units.png)

The picture shows the placement of the release run, r13: the three
capture SRAMs hanging from the west of the north edge, the history and
accumulator SRAMs along its east half, the cells coloured by the unit they
belong to, and the pins on their edges (PCS and DAC on the south edge
with tx_clk between them, the packet link, scan and resets on the north).
The die is 248.9 x 126.6 um and the core 244.6 x 122.3 um. The metal
layers of the same run are in runs/img/r13_layout.png.

## Release status

**txdsp is not signed off.** The release run, r13, is `make signoff` from
a clean clone of commit 85e67e2 with build/ empty (runs/r13_release.rst).
`signoff run signoff/txdsp.toml` passes on it: **SIGNOFF PASS**, with 28
checks passed and six not applicable (runs/r13_signoff.txt); the lock
check had nothing to compare in the clean clone, and `signoff lock` in the
working tree at the same signoff/ files passed. Three of
the project's own checks fail on the same run and stand in
signoff/pending, each with its best figure and cause:

- tx_clk skew: 120.2 ps on the sign-off extraction against the 55 ps
  budget (77.2 ps in run r16, which passes sign-off but is no release
  run). 426 registers on 18 leaves arrive about 40 to 60 ps after the
  rest, because the tree builder put clock buffers above those leaves in
  the SRAMs' pin bands, and the routes of their nets detour round the SRAM
  pin nets there. Attempts so far: the branch balance (r11), leaves split
  at SRAMs with the clock nets held to M5 to M7 (r12), clock gate copies
  (trial gc), buffers moved out of the pin bands (trials pb and pb2,
  at the global route only), a leaf balance by retapping (stopped),
  run r14's pin bands with an early-leaf balance, and run r15's stricter
  leaf split (100.4 ps on the global route).
- Slack correlation: 83 of 200 endpoints differ by more than 27 ps
  between global-route and extracted slack, largest +51.5 ps. The global
  route reads the clock 32 to 44 ps late on average, for the same
  detoured clock nets; the estimate itself has not yet been changed.
  Run r14: 20 of 200, largest +53.7 ps, mean +7.8 ps; run r16: 23 of
  200, largest +52.9 ps, mean +7.2 ps.
- Margin table: the clock tree's setup margin (35 ps) does not cover the
  174.2 ps that the global route then loses, for the same cause;
  placement (57.3 ps against 55) and global route (25.0 against 15) miss
  by less. The margins have not been reset from the measured shifts,
  since the shifts are to be reduced at their cause first.
  In run r16 only placement misses (66.7 ps against 55), and the hold
  kept for the top is met (+7.7 ps at FF against 6).

Because these three remain, `signoff run signoff/txdsp.toml --release`
was not run: the release bars admit no open item. Run r13 rebuilt run
r12's layout from the committed files: every stage database is
byte-identical, and the GDS differs only in the dates of its headers. So
every figure below is the same in both runs; the
tables name r13 and the commit of its flow, 85e67e2.

The closure run after it, r14 (flow commit 11bbc77, `make signoff` in the
working tree from an empty build/, runs/r14_clock_leaves.rst), moved the
clock cells out of the SRAMs' pin bands, balanced early leaves inside each
branch and repaired the tree on a global route. On the sign-off
extraction tx_clk spread 77.0 ps against 120.2 ps, the slack correlation
missed on 20 of 200 endpoints against 83, and setup at SS read +11.8 ps;
the margin table's tree and global-route rows were covered. Run r14
fails sign-off (**SIGNOFF FAIL**, clocks: 88.5 ps of clock-pin slew at TT
on two registers of one leaf that capture SRAM 2 parts), and its hold at
FF, +2.0 ps at the PCS ports, does not keep the 6 ps for the top.

Run r16 (flow commit 21d6bb7, runs/r16_port_hold.rst) passes sign-off:
**SIGNOFF PASS**, 29 checks passed (runs/r16_signoff.txt). It ran the
ECO rounds, sign-off, the own checks and the views on run r14's stage
databases up to the detailed route, restored in the working tree with
stamps that matched their inputs, so it is not a release run. Its ECO
buffers register clock pins still over the slew limit after the leaf
buffer's sizing (worst clock-pin slew 45.7 ps, was 88.5 ps), and reads
its extraction before its SDC, as sign-off does, so that the port
budgets count from the same register: hold at FF reads +7.7 ps (func)
and +7.5 ps (shift), and keeps the 6 ps for the top. Setup at SS is +11.4
ps. The own checks give tx_clk skew 77.2 ps, 23 of 200 correlation
misses and the placement row of the margin table (66.7 ps lost against
55) as fails; the four-state, SLVT, utilization (50.39%), scan shift and
layer checks pass. The leaf split tried in run r15 made tx_clk spread
100.4 ps on the global route and was withdrawn. The targets below stay
run r13's, the last release run, until a release run from a clean clone
of commit 7921114 or later.

The hand-off views were built from run r13's final database by `make
views` (which `make signoff` runs) and each was read back by the tool that
consumes it; section "Building and testing" says how to build them.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | r13 bench, 85e67e2 |
| Symbol register to DAC register | at most 7 cycles | 6 | r13 bench, 85e67e2 |
| Size | about 50,000 cells | 58,819 synthesized, 64,573 placed without taps and fill | r13, 85e67e2 |
| tx_clk setup, func, 903.3 ps | slack >= 0 at SS | +3.1 ps SS, +220.6 ps TT, +283.1 ps FF | r13 sign-off, 85e67e2 |
| Hold, func | slack >= 0, and 6 ps kept at FF for the top | +26.4 ps SS, +19.6 ps TT, +9.7 ps FF | r13 sign-off, 85e67e2 |
| Hold, shift | slack >= 0 | +26.4 ps SS, +19.6 ps TT, +9.7 ps FF | r13 sign-off, 85e67e2 |
| Setup, shift, 10 ns | slack >= 0 | +518.6 ps SS | r13 sign-off, 85e67e2 |
| Clock-pin slew at TT | at most 60 ps | 54.9 ps, none of 8,760 pins over | r13 sign-off, 85e67e2 |
| Slew | Liberty's 0.32 ns | 0.288 ns at SS, none over | r13 sign-off, 85e67e2 |
| tx_clk skew | at most 55 ps (specification 8.3) | 120.2 ps on the sign-off extraction; capture branch 105.9 ps, offsets store 90.0 ps (**miss**) | r13, 85e67e2 |
| link_clk skew | at most 55 ps | 32.8 ps | r13, 85e67e2 |
| Utilization of the routed design | 52% | 50.7% | r13 sign-off, 85e67e2 |
| Outline | 2:1, long side south, die at most 31,600 um2 | die 248.9 x 126.6 um (31,523 um2), core 244.6 x 122.3 um | r13, 85e67e2 |
| SLVT share | at most 32% of instances | 0% | r13, 85e67e2 |
| Scan | eight chains, one clock domain each | 8 chains, shift simulation passes on the final netlist | r13, 85e67e2 |
| Power on the sustained workload | (recorded) | 72.8 mW, of which 44.4 mW SRAMs | r13 sign-off, 85e67e2 |
| Static IR drop | within 2% per rail | 1.47% (10.3 mV), fed at the block's M9 pins | r13 sign-off, 85e67e2 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers in 11 draws of 65 windows, 233 of the 325 windows judged together; LVS passes | r13 sign-off, 85e67e2 |
| Pre-route layer capacitance against extraction | within 8% per layer | within 6.9% on M2 to M7 (M3 +6.9%) | r13, 85e67e2 |
| Global-route slack of 200 worst endpoints against extraction | within 27 ps | 83 endpoints beyond, largest +51.5 ps, mean +19.6 ps (**miss**) | r13, 85e67e2 |
| Margin of each stage against its shift | every margin covers its shift | ECO and hold for the top covered; placement, tree and global route not (**miss**) | r13, 85e67e2 |
| RTL coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | r13 sign-off, 955f45b |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | r13 sign-off, 955f45b |

## Status

The RTL is frozen at commit 955f45b, which made the last changes that the
second reading of the plan called for (design review rows DR-11 to DR-15):
the transmit reset now waits for the link port to close, and the history
reaches 256 cycles back at link_in. Coverage and mutants run in CI.

Run r12 was the first layout that `signoff run` passed, and the release
run r13 rebuilt it from a clean clone. Against run r11 (SIGNOFF OPEN, two
misses), no register clock pin is over the 60 ps clock-pin slew limit at
TT (54.9 ps, was 140.3 ps on 6 pins) and no pin over the slew limit at SS
(0.288 ns, was 0.328 ns on 4 pins). The causes and the changes:

- A leaf whose registers lie on both sides of an SRAM is split at the
  SRAM, and the clock nets above the leaves route on M5 to M7, which cross
  the SRAMs.
- The ECO sizes up the buffer of a leaf whose register clock pins are
  slow, and buffers a clock net whose pins exceed the slew limit, since
  its design repair leaves clock nets alone.
- A second ECO round reads the extraction of the first round's routing and
  repairs only where a limit is broken or slack is short.
- The ECO's detailed route runs in sessions of its own: when the router
  stops with DRT-1231 (a pin without an access point, which came back on
  the same two untouched flop pins in every attempt), the next session
  routes those pins' nets again too.

txdsp is the only level, so its timing is the flat timing.

The own checks on run r13: the four-state reset check, the SLVT share and
routed utilization, the scan shift simulation (on the chains as reordered
after the tree) and the layer capacitance pass; the tx_clk skew budget,
the slack correlation and the margin table fail, as listed above. Each own
check was seen to fail on a broken input (`make checks-bad-inputs`, `make
scan-shift-bad`, `make correlation-bad-inputs`, `make
clock-budget-bad-input`, `make views-bad-input`,
tests/floorplan_bad_input.sh).

Run r13's record traces the late registers of tx_clk to their clock nets
(section 7): the 18 late leaves hang from nets above the leaves that were
routed 1.6 to 4.3 times their half-perimeter, the worst
(clknet_1_0_0_u_capture.pipeline_clk) 220 um for 51 um, from a buffer in
the pin band east of capture SRAM 2 round the SRAM to the north edge and
back. Trial pb moved the twelve clock buffers and gates in the pin bands
out of them, and on the global route tx_clk then spread 91.0 ps against
163.3 ps, with setup -67.7 ps before the stage's repair against -136.4
ps; trial pb2, which also fed the loads across an SRAM from a copy below
it, made them later still and was rejected (section 8).

The hand-off views (`make views`: GDS, LEF, Liberty per mode and corner,
netlists, SPEF and SDC) are written from the final database of the latest
run and each is read back by the tool that consumes it; on run r13 all 15
were read back, and every port met setup and hold in the Liberty models
and at sign-off (build/views/port_timing.txt). The integration notes
(doc/integration.rst) give run r13's outline, clock, power, IR and hold
figures; the flow bring-up record (doc/flow.rst) names the run of each of
its figures.

One mutant survives (rtl/link_port_control.sv, the FLUSH term of
fifo_clear): the pointers are already cleared in the cycle before FLUSH and
a closed port neither pushes nor pops, so no port shows it.

## Known weaknesses

- The testbench cannot force a same-cycle collision from the ports. Its
  sweeps of a coefficient WRITE against a tap step and of an offset WRITE
  against a drain produced both outcomes, but do not prove that the same
  cycle was hit.
- WRITEs and READs cross into the transmit domain in two queues, and their
  order rests on a READ's pointer crossing before that of a WRITE accepted
  one link cycle later. Under the 903.3 ps crossing bound, with one late
  synchronizer, that leaves about 0.5 ns (DR-14). A single queue would not
  depend on it.
- The history reach rests on a delay of 3 to 6 cycles from link_in to the
  engine, of which simulation shows 4 and 5. A register added on the report
  path would need a longer delay line, and only test=report_ages would see
  it. A report less than 6 cycles old at link_in may be dropped, and one 3
  cycles old or less can be matched to the word 256 earlier (DR-15).
- A transmit reset takes effect only while link_clk runs, because the
  transmit logic waits for the link side to close the port (DR-12).
- Runs that hold two tests restart the second from a reset, not from a
  power-up state, and the SRAM contents carry over between them.
- The four-state reset check runs in Icarus, whose handling of unknowns in
  if and case statements is optimistic, so some lost resets go unseen there.
- The scan shift simulation uses a low-toggle pattern to stay near two
  minutes. A swap of two flops is caught only when they differ during the
  last 129 compared cycles.
- repair_design built the scan_en net as a chain of buffers.
- One capacitance per layer cannot fit every net: with the fitted values,
  nets that run 80% on M3 were estimated 20% above their extraction in the
  fitting run (r08). The layer check judges the per-layer fit, and prints
  those group ratios beside it.
- Sign-off's DRC deck runs on 65 of the die's 325 windows a draw, and
  markers in rules that stock blocks also break are not judged. Eleven
  draws on the release layout (sign-off's own and seeds 2 to 11) had no
  judged marker and together judged 233 of the 325 windows (`make
  drc-windows` names them). On run r16's GDS, sign-off's draw and seeds 2
  to 19 had no judged marker and judged 253 windows together; the draws
  favour windows without SRAMs, and 72 windows, 54 of them over or beside
  an SRAM, have not been judged (RV-04; runs/r16_port_hold.rst, section
  7).
- IR drop is fed at the block's own M9 pins (12 shapes a rail), with no
  bump plan, so 1.47% is a lower bound for the block inside a top.
- The SRAM timing views are typical only, so paths through them carry 10%
  derates instead of corner data.
- The global route detours clock nets above the leaves round the SRAMs'
  pin bands, up to 4.3 times their half-perimeter in the routed design
  (runs r12 and r13), so the arrivals that the tree stage balances move by
  up to 140 ps on the global route and come back earlier on the
  extraction. The three failing own checks (tx_clk skew 120.2 ps, slack
  correlation, margin table) point to it.
- Data nets go the same way: in run r14, 36 of the 67 nets on the worst
  global-route paths whose guides exceed twice their half-perimeter start
  in the channel between capture SRAMs 1 and 2, and run below capture
  SRAM 2 on M2 to M4 instead of over it on M6. In run r15 a clock net
  above an offsets-store leaf in that channel went round the SRAM's north
  end (288.9 um of guides for 90.2 um), and that leaf arrived 70 ps late.
  The placer fills the channel with FFE cells whose nets go east; M6 is
  the only horizontal layer over the SRAMs, and the router's demand and
  capacity there have not been read. A fresh global route of the same
  placement therefore reads 30 to 100 ps from the route that a repair
  read, and run r14's tree stage ended at -83.2 ps on its own route.
  Trial cb blocked the capture channels beyond a pin strip: its tree
  stage ended at +23.0 ps on its own route and its global route lost
  14.2 ps, but the capture branch then spread 117.1 ps (runs/r16_port_hold.rst,
  section 6); it is not in the flow.
- The tree and global-route stages read their SDC before their
  parasitics, so the register that their port budgets count from is
  chosen on arrivals without parasitics; the ECO reads the extraction
  first since run r16, as sign-off does, and its reading of hold at the
  PCS ports matched sign-off's within 0.1 ps on run r14's database.
- The capture branch's clock gate sits at the centroid of 784 registers
  spread along the south edge and north of the capture SRAMs, so its nets
  above the leaves span up to 235 um; one of them needed an ECO buffer for
  slew (run r12). Copies of the gate for each group of registers (trial
  gc) left setup 56.6 ps short on the global route.
- The tree builder and the clock gate placement put clock buffers above
  the leaves and a clock gate in the SRAMs' pin bands (twelve cells in
  runs r12 and r13), where the SRAM pin nets take the horizontal tracks.
  Trial pb moved them out and halved tx_clk's spread on the global route;
  the flow does so since run r14, which spread tx_clk over 77.0 ps on the
  sign-off extraction, still 22 ps over the budget.
- In runs r14 and r16 one leaf of the offsets store holds two registers
  west of capture SRAM 2 and 23 east of and below it, which the rule that
  splits leaves at SRAMs passes. In run r14 the two read 88.5 ps of
  clock-pin slew at TT and failed sign-off; since run r16 the ECO gives
  them a buffer of their own (45.7 ps worst clock-pin slew). A stricter
  split (run r15) made the spread worse and was withdrawn.
- Run r16's stages up to the detailed route were restored from run r14's
  build rather than rebuilt, and the tree stage's scan chain lists were
  at first left from run r15's tree: the scan-shift check failed 4 of 8
  chains on them and passed 8 of 8 with run r14's lists. The lists are
  outputs of the tree stage since commit 7921114.
- The ECO's router stopped with DRT-1231 on two flop pins that the ECO had
  not touched (u_ffe.dac_level[37]/D and an entry_s4 SI pin) in every
  attempt of run r12. A new route session that routes those pins' nets
  again ends it, at the cost of one more detailed route (about 35
  minutes); why the pins lose their access points was not found.
- The ECO's detailed route passes over the whole design, so a round that
  changes a few dozen nets still takes about 35 minutes a route session on
  12 threads, and run r12's first round took 71 minutes with its second
  session.
- The branch balance adds one BUFx4 (20 to 25 ps) at a time, so branch
  means end up to 16 ps past the target (run r12).
- The ECO's own design-repair buffers are timed on wire-load models in its
  session (EST-0027), since only the extraction's nets have parasitics; the
  second ECO round reads them extracted (run r12: no limit broken, setup
  +2.3 ps, hold +9.7 ps at FF).
- The SRAM clock buffers hang two levels above the nearest leaf by rule,
  not by measured arrival.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's tests, `signoff run signoff/txdsp.toml --only
lock,design,bench,coverage` and `--only mutants`, the four-state reset check, the flow through global placement and scan stitching
with its checks (`make flow-ci`, which ends with `signoff --early` on the
placed database), the floorplan check against broken copies, and the
ECO route's reading of the router's DRT-1231 lines against broken ones
(`make drt-pins-test`). It took 19 minutes from a clean clone with an
empty HOME at commit 2599d25, with the flow on 3 threads beside an ECO
run on 12, 25 minutes at commit e11fefa beside the release run's
detailed route, and 20 minutes at commit 9b2b260 beside three sign-off
DRC draws of 4 cores each. Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | ORFS synthesis, prints the cell count |
| `make place` | the own stages through detailed placement |
| `make cts`, `make grt` | clock trees with shift-mode hold repair; global route with its repair rounds |
| `make route`, `make eco`, `make gds` | detailed route, the two ECO rounds on extracted parasitics, final database and GDS |
| `make signoff` | the whole flow, `signoff run`, the project's own checks, then the views |
| `make views` | hand-off views of the signed-off layout under build/views, each read back |
| `make picture`, `make tech-lists` | placement picture by unit; technology lists with their generator named |
| `make xcheck`, `make scan-shift` | four-state reset check, scan shift simulation |
| `make layer-rc`, `make slack-correlation`, `make margin-table` | correlation checks on the routed design and the sign-off extraction |
| `make final-clock-report`, `make clock-budget` | clock report on the sign-off extraction, held to the skew budgets |
| `make correlation-bad-inputs`, `make checks-bad-inputs`, `make views-bad-input`, `make clock-budget-bad-input` | each own check against an input with a known fault |
| `make cell-count TAPS_SWEEP="6 8 10"` | one synthesis for each TAPS |
| `make drc-windows`, `make drc-windows-test` | which of the die's windows the sign-off drc draws under build/signoff judged; the same on drawn windows and broken inputs |

The layer RC that the flow reads after the kit's values,
flow/platform/layer_rc.tcl, is generated by flow/platform/fit_layer_rc.py
from the DEF and the extraction of a routed database
(flow/platform/extract_routed.tcl writes both), and is committed with the
run that it came from.

Every result is rebuilt under build/ from the committed files: the
release run r13 rebuilt run r12's databases byte for byte from a clean clone,
and its GDS but for the dates in the headers.

To build the hand-off views, run `make signoff` (the whole flow, sign-off
and the views) or, on a build/ that already holds a signed-off final
database and its sign-off extraction, `make views`; they appear under
build/views (GDS, LEF, Liberty for each mode and corner, both netlists,
SPEF for each corner, SDC for each mode, the pin table and
port_timing.txt), and `make tech-lists` adds the technology lists under
build/views/lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface definition, design review table, flow bring-up record, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the SRAM simulation models |
| model/ | bit-exact reference model and case generator |
| tests/ | generated cases, floorplan bad-input test |
| checks/ | the project's own checks and their bad-input tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | platform set-up, layer RC fit, ORFS settings, stage settings, own Tcl stages, pin orders |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
