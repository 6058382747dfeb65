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

![txdsp placement by unit, run r11](runs/img/r11_units.png)

The picture shows the placement of run r11: the three capture SRAMs on the
west of the north edge, the history and accumulator SRAMs on its east
half, the cells coloured by the unit they belong to, and the pins on their
edges (PCS and DAC on the south edge with tx_clk between them, the packet
link, scan and resets on the north). The die is 248.9 x 126.6 um and the
core 244.6 x 122.3 um. The metal layers of the same run are in
runs/img/r11_layout.png.

## Targets and results

The design is **not signed off**. The latest complete run, r11 (frozen
RTL 955f45b, flow 3708ecb), ends in SIGNOFF OPEN: it passes every sign-off
check but two, whose misses stand in signoff/pending: clock-pin slew at TT on 6 of 8,760 pins,
and slew at SS on 4 pins of one net. Of the project's own checks, the
slack correlation, the margin table and the clock skew budget fail and are
listed there too. Run r11's record (runs/r11_closure_pass.rst) gives the
cause of each. The table gives each target of the specification against
the latest measured figure, with the run that made it and the commit of
its flow.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | r11 bench, 3708ecb |
| Symbol register to DAC register | at most 7 cycles | 6 | r11 bench, 3708ecb |
| Size | about 50,000 cells | 58,819 synthesized, 63,467 placed without taps and fill | r11, 3708ecb |
| tx_clk setup, func, 903.3 ps | slack >= 0 at SS | +2.8 ps SS, +214.6 ps TT, +299.0 ps FF | r11 sign-off, 3708ecb |
| Hold, func | slack >= 0, and 6 ps kept at FF for the top | +29.8 ps SS, +19.2 ps TT, +8.5 ps FF | r11 sign-off, 3708ecb |
| Hold, shift | slack >= 0 | +29.8 ps SS, +19.2 ps TT, +8.5 ps FF | r11 sign-off, 3708ecb |
| Setup, shift, 10 ns | slack >= 0 | +481.5 ps SS | r11 sign-off, 3708ecb |
| Clock-pin slew at TT | at most 60 ps | 140.3 ps, 6 of 8,760 pins over (**miss**, one detoured offsets leaf) | r11 sign-off, 3708ecb |
| Slew | Liberty's 0.32 ns | 0.328 ns, 4 pins over at SS (**miss**, one ECO net) | r11 sign-off, 3708ecb |
| tx_clk skew | at most 55 ps (specification 8.3) | 160.4 ps on the sign-off extraction, 130.1 ps of it in one branch (**miss**) | r11, 3708ecb |
| link_clk skew | at most 55 ps | 32.5 ps | r11, 3708ecb |
| Utilization of the routed design | 52% | 50.4% | r11 sign-off, 3708ecb |
| Outline | 2:1, long side south, die at most 31,600 um2 | die 248.9 x 126.6 um (31,523 um2), core 244.6 x 122.3 um | r11, 3708ecb |
| SLVT share | at most 32% of instances | 0% | r11, 3708ecb |
| Scan | eight chains, one clock domain each | 8 chains, shift simulation passes on the final netlist | r11, 3708ecb |
| Power on the sustained workload | (recorded) | 72.4 mW, of which 44.4 mW SRAMs | r11 sign-off, 3708ecb |
| Static IR drop | within 2% per rail | 1.47% (10.3 mV), fed at the block's M9 pins | r11 sign-off, 3708ecb |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers on 65 of 325 windows; LVS passes | r11 sign-off, 3708ecb |
| Pre-route layer capacitance against extraction | within 8% per layer | within 7.1% on M2 to M7 (M3 +7.1%) | r11, 3708ecb |
| Global-route slack of 200 worst endpoints against extraction | within 27 ps | 36 endpoints beyond, largest +81.2 ps, mean +11.1 ps (**miss**) | r11, 3708ecb |
| Margin of each stage against its shift | every margin covers its shift | ECO and hold for the top covered; placement, tree and global route not (**miss**) | r11, 3708ecb |
| RTL coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | r11 sign-off, 955f45b |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | r11 sign-off, 955f45b |

## Status

The RTL is frozen at commit 955f45b, which made the last changes that the
second reading of the plan called for (design review rows DR-11 to DR-15):
the transmit reset now waits for the link port to close, and the history
reaches 256 cycles back at link_in. Coverage and mutants run in CI.

Run r11 took the frozen RTL from ORFS synthesis through the project's own
stages to a routed, filled GDS with no router violations, and `make
signoff` ran every check of `signoff run signoff/txdsp.toml` on it (both
modes, the SS, TT and FF corners, power on the sustained workload, IR
drop, DRC, LVS, gate simulation and equivalence), then the project's own
checks and the hand-off views. Against run r10, hold in shift mode is now
met (it was the scan_in ports, repaired now with the shift constraints),
the clock-pin slew misses fell from 82 pins to 6 and the slew misses from
44 pins to 4, the tree stage added 3,820 hold buffers instead of 8,615,
and the SRAMs are clocked within 14 ps of their registers. txdsp is the
only level, so its timing is the flat timing.

The own checks on the same run: the four-state reset check, the SLVT share
and routed utilization, the scan shift simulation (on the chains as
reordered after the tree) and the layer capacitance pass; the slack
correlation, the margin table and the clock budget fail. All three trace
back to the global route of the clock nets, whose detours in one branch
spread tx_clk's arrivals from 61.0 ps on the tree's estimate to 166.8 ps,
and whose estimate reads the clock arrivals 33 to 43 ps later than
extraction. Each own check was seen to fail on a broken input
(`make checks-bad-inputs`, `make scan-shift-bad`, `make
correlation-bad-inputs`, `make clock-budget-bad-input`, `make
views-bad-input`, tests/floorplan_bad_input.sh).

Run r12 (flow of commits 9f8e860 to baba3ab, runs/r12_clock_routing.rst)
took the same placement through the changed tree stage and global route to
a detailed route with no router violation, but its first ECO round
stopped twice with DRT-1231 (a pin without an access point) on two flop
pins that the ECO had not touched, so it has no sign-off yet. It splits every leaf that an SRAM parts
(16 leaves, among them r11's slew-miss leaf), routes the clock nets above
the leaves on M5 to M7, balances the branches on a global route, and adds
a second ECO round on the extraction of the first. On its global route the
offsets branch spread 84.2 ps instead of 139.0 ps, but the capture branch
rose to 159.4 ps, so tx_clk still spread 163.3 ps: signal congestion on M5
to M7 still detours the clock nets, which routed alone take 23% to 98% of
those lengths. On the routed design's own extraction, two register clock
pins read 66.8 ps at TT, over the 60 ps limit. The record lists the next
steps: clock nets routed before the signal nets and kept, the capture
branch's clock gate split between its two groups of registers, and leaf
buffers sized in the ECO.

The hand-off views (`make views`: GDS, LEF, Liberty per mode and corner,
netlists, SPEF and SDC) are written from the final database of the latest
run and each is read back by the tool that consumes it. The integration
notes (doc/integration.rst) and the flow bring-up record (doc/flow.rst)
still give run r10's figures where they name it.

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
- Sign-off's DRC deck ran on 65 of the die's 325 windows, drawn at random
  (another --seed draws others), and 37,913 markers in 19 rules that stock
  blocks also break were not judged (run r11).
- IR drop is fed at the block's own M9 pins (12 shapes a rail), with no
  bump plan, so 1.47% is a lower bound for the block inside a top.
- The SRAM timing views are typical only, so paths through them carry 10%
  derates instead of corner data.
- The global route detours some clock nets: in run r11 a sub-branch of the
  offsets store ran 3.5 to 6 times its half-perimeter, which spread
  tx_clk's arrivals over 160.4 ps on the sign-off extraction against the
  55 ps budget, and left 6 clock pins over the slew limit. In run r12,
  with those nets on M5 to M7, the capture branch's nets ran up to 5 times
  their half-perimeter instead.
- The capture branch's clock gate sits at the centroid of 784 registers
  that lie in two groups, so its nets above the leaves span up to 235 um.
- Until the last commit no stage repaired a register clock-pin slew, since
  the ECO's design repair leaves clock nets alone; two leaves of 41.6 and
  50.9 um half-perimeter read 78.2 and 70.0 ps at SS on run r12's routed
  extraction. The ECO now sizes up such leaves' buffers (clock_slew.tcl),
  which was tried on that extraction alone and has not run in an ECO
  stage.
- The ECO's router can stop with DRT-1231 on pins that the ECO did not
  touch (run r12: u_ffe.dac_level[37]/D and an entry_s4 SI pin), and
  routing the nets of the cells beside each changed cell again did not
  prevent it.
- The branch balance adds one BUFx4 (20 to 25 ps) at a time, so branch
  means end up to 16 ps past the target (run r12).
- The ECO's own design-repair buffers are timed on wire-load models in its
  session (EST-0027), since only the extraction's nets have parasitics; the
  second ECO round (from commit 9f8e860) reads them extracted, but has not
  yet run to the end in a complete run.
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
placed database) and the floorplan check against broken copies. It took
19 minutes from a clean clone with an empty HOME at commit b192dac, and
18 minutes at commit 73c9b21, each with the flow on 3 threads beside
other runs. Other targets:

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

The layer RC that the flow reads after the kit's values,
flow/platform/layer_rc.tcl, is generated by flow/platform/fit_layer_rc.py
from the DEF and the extraction of a routed database
(flow/platform/extract_routed.tcl writes both), and is committed with the
run that it came from.

Every result is rebuilt under build/ from the committed files.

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
