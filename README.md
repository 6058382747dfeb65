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

![Routed txdsp, run r10](runs/img/r10_layout.png)

The picture shows the metal layers of run r10's GDS: the capture SRAMs on
the west half of the north edge, the history and accumulator SRAMs on its
east half, the PCS and DAC pins on the south edge, and the M8 and M9 grid.
The die is 248.9 x 126.6 um and the core 244.6 x 122.3 um.

## Targets and results

The design is **not signed off**. The first complete `signoff run` (run
r10) ended in SIGNOFF FAIL, with 25 checks passed and three failed: slack
(hold in shift mode), clocks (clock-pin slew at TT) and electrical (slew).
Each stands in signoff/pending with its figure and cause, and a rerun of
those three checks on the same layout with the pending rows read OPEN. The table gives
each target of the specification against the latest measured figure, with
the run that made it (records in runs/) and the commit of its flow.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | r10 bench, 9829845 |
| Symbol register to DAC register | at most 7 cycles | 6 | r10 bench, 9829845 |
| Size | about 50,000 cells | 52,543 logic cells, 68,593 placed with buffers and taps | r10, 9829845 |
| tx_clk setup, func, 903.3 ps | slack >= 0 at SS | +3.3 ps SS, +222.3 ps TT, +276.5 ps FF | r10 sign-off, 9829845 |
| Hold, func | slack >= 0 | +22.8 ps SS, +13.4 ps TT, +5.0 ps FF | r10 sign-off, 9829845 |
| Hold, shift | slack >= 0 | -11.6 ps SS, -18.6 ps TT, -20.7 ps FF (**miss**, scan_in ports) | r10 sign-off, 9829845 |
| Setup, shift, 10 ns | slack >= 0 | +488.7 ps SS | r10 sign-off, 9829845 |
| Clock-pin slew at TT | at most 60 ps | 138.1 ps, 82 of 8,760 pins over (**miss**, SRAM clock pins joined to leaf nets) | r10 sign-off, 9829845 |
| Slew | Liberty's 0.32 ns | 0.385 ns, 44 pins over at SS (**miss**) | r10 sign-off, 9829845 |
| Utilization of the routed design | 52% | 51.6% | r10 sign-off, 9829845 |
| Outline | 2:1, long side south | core 244.6 x 122.3 um, die 248.9 x 126.6 um | r10, 9829845 |
| SLVT share | at most 32% of instances | 0% | r10, 9829845 |
| Scan | eight chains, one clock domain each | 8 chains, shift simulation passes on the final netlist | r10, 9829845 |
| Power on the sustained workload | (recorded) | 73.2 mW, of which 44.4 mW SRAMs | r10 sign-off, 9829845 |
| Static IR drop | within 2% per rail | 1.47% (10.3 mV), fed at the block's M9 pins | r10 sign-off, 9829845 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers; LVS passes | r10 sign-off, 9829845 |
| Pre-route layer capacitance against extraction | within 8% per layer | within 2.0% on M2 to M7 | r10, 9829845 |
| Global-route slack of 200 worst endpoints against extraction | within 27 ps | 33 endpoints beyond, largest +48.0 ps, mean +13.1 ps (**miss**) | r10, 9829845 |
| Margin of each stage against its shift | every margin covers its shift | none covered (**miss**, table in r10) | r10, 9829845 |
| RTL coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | r10 sign-off, 955f45b |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | r10 sign-off, 955f45b |

## Status

The RTL is frozen at commit 955f45b, which made the last changes that the
second reading of the plan called for (design review rows DR-11 to DR-15):
the transmit reset now waits for the link port to close, and the history
reaches 256 cycles back at link_in. Coverage and mutants run in CI.

Run r10 took the frozen RTL from ORFS synthesis through the project's own
stages to a routed, filled GDS with no router violations, and `signoff run
signoff/txdsp.toml` ran every check on it: both modes (func, shift), the
SS, TT and FF corners, power on the sustained workload, IR drop with the
specification's SRAM powers, DRC, LVS, gate simulation and equivalence.
Functional timing is met at every corner. The three failed checks are
listed in signoff/pending. txdsp is the only level, so its timing is the
flat timing.

The project's own checks ran on the same run: the four-state reset check,
the SLVT share and routed utilization, and the scan shift simulation pass;
the layer capacitance check passes; the slack correlation and the margin
table fail (see the targets above and run r10). Each own check was seen to
fail on a broken input (`make checks-bad-inputs`, `make scan-shift-bad`,
`make correlation-bad-inputs`, tests/floorplan_bad_input.sh).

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
  (another --seed draws others), and 38,537 markers in 19 rules that stock
  blocks also break were not judged.
- IR drop is fed at the block's own M9 pins (12 shapes a rail), with no
  bump plan, so 1.47% is a lower bound for the block inside a top.
- The SRAM timing views are typical only, so paths through them carry 10%
  derates instead of corner data.
- The tree builder balances gated branches coarsely. On global-route
  parasitics tx_clk's arrivals spread over 149 ps in run r10, against 92 ps
  on the clock-tree stage's estimate.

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
18 minutes from a clean clone with an empty HOME at commit 35665bc, with
the flow on 6 threads beside a detailed route. Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | ORFS synthesis, prints the cell count |
| `make place` | the own stages through detailed placement |
| `make cts`, `make grt` | clock trees; global route with its repair rounds |
| `make route`, `make eco`, `make gds` | detailed route, ECO on extracted parasitics, final database and GDS |
| `make signoff` | the whole flow, `signoff run`, then the project's own checks |
| `make xcheck`, `make scan-shift` | four-state reset check, scan shift simulation |
| `make layer-rc`, `make slack-correlation`, `make margin-table` | correlation checks on the routed design and the sign-off extraction |
| `make correlation-bad-inputs`, `make checks-bad-inputs` | each own check against an input with a known fault |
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
| doc/ | specification, interface definition, design review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the SRAM simulation models |
| model/ | bit-exact reference model and case generator |
| tests/ | generated cases, floorplan bad-input test |
| checks/ | the project's own checks and their bad-input tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | platform set-up, layer RC fit, ORFS settings, stage settings, own Tcl stages, pin orders |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
