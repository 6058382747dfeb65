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

![txdsp placement by unit, run r30](runs/img/r30_units.png)

The picture shows the placement of run r30, release 1.5: the three capture SRAMs
hanging from the west of the north edge, the history and accumulator
SRAMs along its east half, the cells coloured by the unit they belong
to, and the pins on their edges (PCS and DAC on the south edge with
tx_clk between them, the packet link, scan and resets on the north). The
die is 248.9 x 126.6 um and the core 244.6 x 122.3 um. The metal layers
of an earlier layout (run r16) are in runs/img/r16_layout.png.

## Release status

**txdsp is not signed off.** Release 1.5 is run r30
(runs/r30_release.rst): `make gds FLOW_THREADS=8` from a clean clone of
commit b655dac with build/ empty, started again in that clone at commit
c7970bc once the tree stage had begun (every earlier stage up to date),
and at commit 44d10a3 the global-route stage's last step again (its
database came out byte for byte the same and every later stage stayed
up to date), then `make signoff` there. Its placement ends with a sizing
repair on a second trial tree, the global route's figures time the clock
nets on the clock route's extraction, and the first ECO round moves 13
late clock buffers to SLVT. Its RTL (commit a8dfd44) gates only
link_in_ready and link_out_valid with the link_rst_n pin and halts the
transmit side's link queue reads from a synchronizer of it. Sign-off
passes in the clone (28 checks) and under the release bars with the
locked limits compared (29 checks). tx_clk spreads 49.4 ps, within its
55 ps budget, and every row of the margin table is covered (placement
24.0 ps lost against 55), but one of the project's own targets still
misses: the slack correlation (13 endpoints beyond 27 ps, largest -39.3
ps, all in the FFE slices), so the block is not signed off. Every figure
in the targets table below comes from run r30 unless it names another
run. Release 1.4 was run r29 (commit 49da87c,
runs/r29_clock_leaves.rst), release 1.3 run r27 (commit 592b6e3,
runs/r27_release.rst), release 1.2 run r26 (commit 53eeef0), whose RTL
has the link reset fault of design review row DR-16, release 1.1 run
r21 (commit e935b1c) and release 1.0 run r17 (commit 3932d5d).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | r30 bench, c7970bc |
| Symbol register to DAC register | at most 7 cycles | 6 | r30 bench, c7970bc |
| Size | about 50,000 cells; sign-off's bar 75,000 synthesized, buffers and ties aside | 58,692 synthesized, 52,450 without buffers and ties; 64,957 cells in the final netlist | r30, c7970bc |
| tx_clk setup, func, 903.3 ps | slack >= 0 at SS | +17.8 ps SS, +227.4 ps TT, +292.2 ps FF | r30 sign-off, c7970bc |
| Hold, func | slack >= 0, and 6 ps kept at FF for the top | +27.0 ps SS, +18.9 ps TT, +9.6 ps FF | r30 sign-off, c7970bc |
| Hold, shift | slack >= 0, and 6 ps kept at FF for the top | +27.0 ps SS, +18.9 ps TT, +9.2 ps FF | r30 sign-off, c7970bc |
| Setup, shift, 10 ns | slack >= 0 | +540.7 ps SS | r30 sign-off, c7970bc |
| Clock-pin slew at TT | at most 60 ps | 45.7 ps | r30 sign-off, c7970bc |
| Slew | Liberty's 0.32 ns | 0.287 ns at SS, none over | r30 sign-off, c7970bc |
| tx_clk skew | at most 55 ps (specification 8.3) | 49.4 ps on the sign-off extraction (sign-off's own figure 47.6 ps), after the first ECO round moved 13 clock buffers to SLVT; run r29: 46.3 ps on run r27's stages; run r27: 75.0 ps (**miss**) | r30, c7970bc; r29, 49da87c; r27, 592b6e3 |
| link_clk skew | at most 55 ps | 33.1 ps | r30, c7970bc |
| Utilization of the routed design | 52% | 50.8% | r30 sign-off, c7970bc |
| Outline | 2:1, long side south, die at most 31,600 um2 | die 248.9 x 126.6 um (31,523 um2), core 244.6 x 122.3 um | r30, c7970bc |
| SLVT share | at most 32% of instances | 0.0% (13 clock buffers) | r30, c7970bc |
| Scan | eight chains, one clock domain each | 8 chains, shift simulation passes on the final netlist | r30, c7970bc |
| Power on the sustained workload | (recorded) | 72.9 mW, of which 44.4 mW SRAMs | r30 sign-off, c7970bc |
| Static IR drop | within 2% per rail | 1.47% (10.3 mV), fed at the block's M9 pins | r30 sign-off, c7970bc |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers in sign-off's draw; LVS passes | r30 sign-off, c7970bc |
| Pre-route layer capacitance against extraction | within 8% per layer | within 3.8% on M2 to M7 | r30, c7970bc |
| Global-route slack of 200 worst endpoints against extraction | within 27 ps | 13 endpoints beyond, largest -39.3 ps, mean -5.7 ps (**miss**), clock nets on the clock route's extraction; at commit c7970bc, the estimate alone: 51, largest +41.2 ps; release run r21: 35, largest -42.4 ps | r30, 44d10a3; r30, c7970bc; r21, e935b1c |
| Margin of each stage against its shift | every margin covers its shift | placement 24.0 / 55 ps, tree -82.0 / 35, global route 11.5 / 25, ECO -0.7 / 0, hold for the top +9.6 ps func and +9.2 ps shift | r30, 44d10a3 |
| Hold buffers after the ECO | (recorded by class) | 5,416: 3,456 SRAM inputs, 630 scan, 456 port, 293 functional, 581 in mixed classes | r30, c7970bc |
| RTL coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | r30 sign-off, a8dfd44 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | r30 sign-off, a8dfd44 |

## Status

The RTL is frozen at commit a8dfd44. The transmit reset waits for the
link port to close, and the history reaches 256 cycles back at link_in
(design review rows DR-11 to DR-15, commit 955f45b); the link_rst_n pin
closes the link port at once, so neither link_in_ready nor link_out_valid
is 1 while it is low, from power-up on (commit 53eeef0, which a failing
gate-level simulation called for); and the pin gates nothing but those
two outputs, while a two-stage synchronizer of it halts the transmit
side's reads of the link queues (design review row DR-16, commit a8dfd44,
which the link reset sweep on the synthesized gates called for). Coverage
and mutants run in CI.
txdsp is the only level, so its timing is the flat timing.

The layout has come through these runs (runs/run_table.rst and one record
for each):

- r10 (runs/r10_first_full_pass.rst): the first complete sign-off,
  SIGNOFF FAIL on shift hold, clock-pin slew and slew.
- r11 and r12 (runs/r11_closure_pass.rst, runs/r12_clock_routing.rst):
  shift-mode hold repair, SRAM clock buffers, leaves split at SRAMs, ECO
  rounds on the extraction; r12 is the first SIGNOFF PASS, with tx_clk
  spread over 120.2 ps.
- r13 (runs/r13_release.rst): a clean-clone run that rebuilt r12's layout
  byte for byte.
- r14 (runs/r14_clock_leaves.rst): clock cells out of the SRAMs' pin
  bands, early leaves balanced in each branch, the tree repaired on a
  global route: tx_clk 77.0 ps, but SIGNOFF FAIL on two registers' clock
  pin slew and 2.0 ps of FF hold at the PCS ports.
- r15 and r16 (runs/r16_port_hold.rst): a stricter leaf split, withdrawn
  at the global route; the ECO buffers slow register clock pins and reads
  its extraction before its SDC; r16 passes sign-off on r14's restored
  stages.
- r17 (runs/r17_release.rst): the release run, from a clean clone.
- r18 (runs/r18_tree_rounds.rst): the flow of commit 2786afd, whose tree
  stage ends each repair round on a fresh global route and repairs a
  second round on it, run in the working tree from the tree stage on
  (not a clean clone). SIGNOFF PASS; the tree row of the margin table is
  covered (1.3 ps lost), but the global-route row misses (18.6 ps against
  15, its last figure still on an incremental route), shift-mode hold at
  FF reads +3.7 ps on a scan-in port path that the ECO does not repair
  (6 ps are kept for the top), setup at SS is +4.9 ps, tx_clk spreads
  72.7 ps and the correlation has 30 misses.
- r19 (runs/r19_eco_shift.rst): `make signoff` from a clean clone of
  commit 983d5d3, whose global route repairs to a 25 ps margin (the
  largest shift that runs r10 to r18 measured) and whose second ECO round
  repairs shift-mode hold on its extraction. It repeated run r18's
  figures up to the global route; SIGNOFF PASS, both modes keep +7.4 ps
  of hold at FF, and the margin table misses only its placement row.
- r20 and r20b (runs/r20_tree_offsets.rst): `make signoff` from a clean
  clone of commit d601558, whose placement's last repair times the
  registers with a trial tree's clock offsets, then again in the same
  clone at commit d91a1b5, which mended a testbench fault that failed
  gate-level simulation in r20. Every row of the margin table is covered
  and sign-off passes, but tx_clk spreads 132.0 ps (r19 72.4 ps), and the
  tree's repair ended 90 ps short on its fresh route.
- r21 (runs/r21_release.rst): release 1.1, `make signoff` from a clean
  clone of commit e935b1c, which rebuilt run r20's stage databases byte
  for byte and passed sign-off by itself, and under the release bars on
  its build. The targets table is this run's.
- r22 (runs/trial_m8_clock_layer.rst): trial m8, `make signoff` from a
  clean clone of commit 42ee912, whose clock nets above the leaves may
  route on M8 as well, since run r21's late offsets-store leaves came
  from a clock net taken round capture SRAM 2 when M6 over it was full.
  tx_clk spread 58.1 ps on its global route (run r21 129.3 ps) and the
  tree's repair converged, but the detailed route stopped in three
  attempts (DRT-0155, DRT-0510, DRT-0255), and the three commits were
  reverted: the committed flow is the release flow.
- r23 (runs/r23_fold_guides.rst): the flow of commit 21c49c8 in run r22's
  clone from the detailed route on, which folds the global route's M8
  guides to M6 for the detailed router. The global router had put 296
  signal nets on M8 as well as 8 clock nets. The detailed route stalled
  at 539 markers, 233 of them M6 shorts over the SRAMs, and was stopped
  after its ninth pass; commit 21c49c8 was reverted. A trial that kept M8
  for the clock nets alone read -363.6 ps of setup and 133.2 ps of tx_clk
  spread on its global route, so run r22's gain came from the signal nets
  on M8 as much as from the clock nets.
- r24 (runs/r24_clock_route.rst): `make signoff` in run r21's clone at
  commit 3aae284 from the new clock-route stage on, which routes the
  clock nets in detail before any signal net and balances them on their
  own extraction (68 delay buffers). tx_clk spread 53.8 ps on the
  sign-off extraction, within the 55 ps budget, and link_clk 29.8 ps;
  SIGNOFF FAIL on the tap distance (13 cells beyond 30 um: the stage
  released the tap cells' lock, mended in commit 94c7d6b) and on
  gate-level simulation from seed 1 (a link_out word before reset); the
  slack correlation (30 misses) and the margin table's global-route row
  (39.2 ps lost against 25) fail too.
- r25 (runs/r24_clock_route.rst, section 6): the same at commit 94c7d6b,
  which mended the tap fault; SIGNOFF PASS, tx_clk 52.9 ps.
- r26, release 1.2 (runs/r26_release.rst): `make gds` from a clean clone
  of commit 53eeef0, whose RTL closes the link port from the link_rst_n
  pin, then `make signoff` at commit 170f623 with every stage up to
  date. SIGNOFF PASS once runs/signoff.csv was recorded again, and under
  the release bars; tx_clk 58.5 ps (**miss**), the placement row of the
  margin table and the slack correlation (38 misses) fail.
- r27, release 1.3 (runs/r27_release.rst): a clean clone of commit
  9eaea47 (the RTL of commit a8dfd44, clock gates timed at their
  trial-tree arrivals in placement, delay buffers counted at 27 ps in the
  clock route), stopped in its detailed route and continued at commit
  592b6e3 from the clock-route stage, which buffers registers off the
  leaves; SIGNOFF PASS once runs/signoff.csv was recorded again, and
  under the release bars; tx_clk 75.0 ps, the placement row (76.9 ps
  lost) and the slack correlation (99 misses) fail.
- r28 (runs/r28_clock_vt.rst): run r27's clone continued at commit
  2eb6f06 from the first ECO stage, whose first round moves a tx_clk
  branch lying late on the routed extraction to SLVT clock buffers (the
  capture branch, 44 buffers). SIGNOFF PASS and under the release bars;
  tx_clk 55.5 ps, the placement row and the slack correlation unchanged.
- r29, release 1.4 (runs/r29_clock_leaves.rst): the same at commit
  49da87c, whose first ECO round also moves the drivers of the latest
  leaves (five) to SLVT. SIGNOFF PASS and under the release bars; tx_clk
  46.3 ps; the placement row (76.9 ps lost) and the slack correlation
  (99 misses), from run r27's stages, fail.
- r30, release 1.5 (runs/r30_release.rst): `make gds` from a clean clone
  of commit b655dac, started again in that clone at commit c7970bc from
  the tree stage, then `make signoff`. Its placement ends with a sizing
  repair on a second trial tree (commit 2e3551e), and the global route's
  figures are timed on its saved database (commit c7970bc), with the
  clock nets on the clock route's extraction from commit 44d10a3, which
  ran the global-route stage's last step again in the same clone.
  SIGNOFF PASS and under the release bars at both commits; tx_clk 49.4
  ps; every row of the margin table is covered (placement 24.0 ps lost
  against 55); the slack correlation fails with 51 misses, largest +41.2
  ps, at commit c7970bc and 13, largest -39.3 ps, at commit 44d10a3.
- Trials at the tree or global route only: gc, pb, pb2, t1, cb, cb2 and es
  (the estimate's pin stubs); trials rt (the estimate's resistance), pd
  (the placement row's loss), sc (the reset synchronizer clocked one level
  up), cu (fresh FastRoute and CUGR routes for the estimate) and tl
  (placement repaired with the tree's clock offsets, then the tree's
  first steps again) read existing databases, as does trial pt (run r27's
  placement resized on its built tree, then the tree's first steps again,
  runs/trials/pt_placement_tree) and trial ce (run r27's global route
  timed three ways against sign-off, runs/trial_ce_clock_extraction.rst).
  The scripts of trial
  power_up read run r26's databases (commit 53eeef0), and trial link_halt
  runs RTL sweeps of link resets on the RTL of a commit that it is given
  (results.txt: commits a8dfd44 and ed8a99d). None of them is part of the
  flow or of CI.

The own checks in run r21: the four-state reset check, the SLVT share
and routed utilization, the scan shift simulation (on the chains as
reordered after the tree), the layer capacitance and the margin table
pass; the tx_clk skew budget and the slack correlation fail, as listed
above. Each own
check was seen to fail on a broken input (`make checks-bad-inputs`, `make
scan-shift-bad`, `make correlation-bad-inputs`, `make
clock-budget-bad-input`, `make views-bad-input`,
tests/floorplan_bad_input.sh).

The hand-off views (`make views`: GDS, LEF, Liberty per mode and corner,
netlists, SPEF and SDC) are written from the final database of the latest
run and each is read back by the tool that consumes it; in run r30 all
15 were read back, and in run r21 every port met setup and hold in the Liberty
models and at sign-off (build/views/port_timing.txt). The integration
notes (doc/integration.rst) give the outline, clock, power, IR and hold
figures of run r26 and the main ones of run r30; the flow bring-up record (doc/flow.rst) names the run of
each of its figures.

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
  markers in rules that stock blocks also break are not judged. Its
  seeded draws never reached every window (on run r19's GDS, 24 draws
  left 66; on the release GDS of run r21, 13 draws left 83, and a run
  under the release bars draws the same 65 windows), so the project's
  stand-in `make drc-unjudged` runs the flow's deck, as sign-off records
  it, on the windows that no draw judged and fails on any rule that the
  draws did not report as stock. The fakeram cells of the GDS are empty:
  sign-off's windows carry them as their LEF pins on M4 (40/0), without
  their obstructions, and its report leaves out the M4 markers that
  those pins raise (unwired pins narrower than M4's 44 nm, pins 24 nm
  from the ends of the SRAMs' M4 rails). The stand-in draws the pins in
  the same way, from the LEF files of the flow's klayout.lyt, and counts
  apart the markers that the pins raise on their own. On the release GDS
  it judged the 83 windows with 0 judged markers, two of them again with
  a 12 um halo after a 4 um halo had cut off their taps for the 30 um
  latch-up rule (runs/r21_release.rst, section 7). On release run r26's
  GDS the same 13 draws left 87 windows, and the stand-in judged them
  with 0 judged markers, the same two with the 12 um halo
  (runs/r26_drc_unjudged.txt). Spacing to the SRAMs'
  obstructions is checked by neither (RV-04, in signoff/pending as a
  'tool:' row). On release run r30's GDS only sign-off's own draw of 65
  windows ran (three times, 0 judged markers); no seed and no stand-in ran on
  it.
- The global route's recorded figures (the margin table's global-route
  row and the slack correlation) time the clock nets, routed in detail
  since the clock route, on the clock route's extraction, but the
  repair sessions of the global-route stage time the global router's
  estimate, which after an incremental route gives those nets their pin
  loads alone (trial ce, runs/trial_ce_clock_extraction.rst). The
  repairs therefore work on other clock arrivals than the figures that
  judge them; in run r30 no repair round was needed.
- The clock route balances tx_clk on the clock wires alone, and the
  signal wires routed later slow some branches (the capture branch by
  about 28 ps in run r27). The first ECO round corrects this by Vt on the
  routed extraction, which can only speed a late branch or leaf, so an
  early one is left as it is, and a branch already on SLVT buffers has
  nothing left to give.
- IR drop is fed at the block's own M9 pins (12 shapes a rail), with no
  bump plan, so 1.48% (run r26) is a lower bound for the block inside a top.
- The SRAM timing views are typical only, so paths through them carry 10%
  derates instead of corner data.
- The global route detours clock nets above the leaves round the SRAMs'
  pin bands, up to 4.3 times their half-perimeter in the routed design
  (runs r12 and r13), so the arrivals that the tree stage balances move by
  up to 140 ps on the global route and come back earlier on the
  extraction. Since run r14 the tree keeps its clock cells out of the pin
  bands; tx_clk spread 72.4 ps in run r19 and 132.0 ps in runs r20 and
  r21, against the 55 ps budget. The tree stage routes afresh in each of
  its sessions, and the leaf balance reads a route that the later ones
  need not repeat: in run r21 a net above five offsets-store leaves
  crossed capture SRAM 2 on M6 in the leaf balance's route and went
  round it in every later one. Clock nets on M8 (trial m8) crossed there
  and spread tx_clk over 58.1 ps on the global route, but the global
  router put 296 signal nets on M8 with them, since it grids every net
  up to the clock range's top; the detailed router stopped on M8
  (DRT-0255), and with the M8 guides folded to M6 it stalled at 539
  markers (run r23). Kept off M8, the signal nets left the clock nets
  detoured again (133.2 ps). The global router cannot route the clock
  nets first either: after a route of the clock nets alone, marking a
  signal net for an incremental route crashed it. So the flow keeps M5
  to M7. The global router does keep clock nets that are already routed
  in detail, and routes the signal nets round their wires. Extracted
  with only the clock nets routed in detail, run r21's balanced tree
  spread 81.4 ps, each branch within 36.6 ps and the capture branch
  about 38 ps early (runs/r23_fold_guides.rst, section 6). The
  clock-route stage built on that (commit e08ebfc) spread tx_clk over
  53.8 ps in run r24, but its balance counts a delay buffer at 20 ps
  where one gave about 27 ps, so its first round overshot the capture
  branch and its second buffered nearly every other branch: 68 delay
  buffers, and the mean tx_clk arrival rose from 461.5 ps (run r21) to
  511.4 ps (runs/r24_clock_route.rst, section 5). In release run r26 the
  first round overshot the offsets store and the even history by about
  21 ps, and tx_clk spread 58.5 ps, beyond the budget
  (runs/r26_release.rst, section 6).
- A link_rst_n pulse shorter than the 8 link_clk cycles that the
  txdsp Interface Definition, section 6, asks for can execute a word that
  was offered while the pin was low, once for each edge at which it was
  offered, and can send a response queued before the fall: the halt of
  the transmit side lifts before the close reaches it, or the link reset
  synchronizer misses the pulse. In the RTL trial runs/trials/link_halt
  (results.txt, 6,912 phase combinations for each length), pulses of 1, 2,
  3, 4 and 5 link_clk cycles executed a word twice in 6,912, 6,891, 6,020,
  2,918 and 36 runs, and 8 cycles in none. The RTL of commit ed8a99d
  executed no word twice at those lengths. The interface definition states
  the outcome.
- In a session that ends an incremental global route, the estimate of
  the clock nets routed in detail differs from a new session's: run
  r24's global-route stage recorded -47.6 ps of setup and -35.9 ps of
  hold after its repair, and the next session read +26.2 and +28.5 ps
  on the same database. The repairs run before the route ends, so only
  the stage's last figures are affected.
- On run r24 the global route's setup estimate was 39.2 ps optimistic
  against the extraction (margin 25 ps; run r21 15.0 ps), so the margin
  table's global-route row fails on it.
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
  section 6); it is not in the flow. The slack correlation's largest
  misses are not of this kind: trial es found their data nets routed at
  the global route's length, and the misses resting more on the
  estimate's resistance and topology than on its capacitance; trial rt
  found each sink's path resistance 14 to 26% off its extraction, about
  a bias of 12 to 21% low, which no value a layer or a die corrects;
  trial cu found fresh routes of the same database, by FastRoute or
  CUGR, further from the extraction than the saved route that the
  detailed router follows (73 and 135 misses against 30).
- The global-route estimate joins every pin to the centre of its gcell by
  a wire that the routed nets do not have (13.0 pF over the die in run
  r16), so nets under 1 fF read 1.3 to 1.9 times their extraction and
  the repair at the global route works on a pessimistic estimate. The
  flow does not correct it: alone, the correction moves the correlation
  misses from the pessimistic side to the optimistic one
  (runs/trial_es_estimate.rst).
- Up to the release flow, the tree stage's last figure, read on the
  global route that the stage updates incrementally after its repair, was
  not repeatable: from the same balanced tree and the same placement
  after legalization it read -83.2 ps in run r14, +1.8 ps in the release
  run r17 and -10.7 and -10.6 ps in two further runs of the step
  (runs/r17_release.rst, section 7). Since commit 2786afd each round ends
  on a fresh global route, which repeated (runs r18 and r19). The
  global-route stage still reads its last figure on its incremental
  route: in run r18 +22.3 ps, where a fresh route of the same database
  reads -65.2 ps. Its 25 ps margin (since commit 39f959a) covered the
  22.8 ps that run r19 lost to the extraction and the 15.0 ps of run
  r20, but rests on the shifts that the runs measured, not on a cause
  removed.
- In run r20 the tree's two repair rounds did not converge: the second
  round read -2.3 ps on the route that it repaired on and left +35.0 ps
  there, and the fresh global route after its slew and hold buffers and
  legalization read -90.4 ps. The global route's repair then took the
  design from -77.4 to +25.0 ps. The tree row of the margin table is
  covered only because the global route's first figure was the better;
  two rounds had converged in runs r18 and r19.
- Shift-mode hold is repaired on the extraction at the end of the second
  ECO round (since commit 983d5d3), and the routes of that repair are not
  extracted again in the flow: their effect on either mode is read only
  by sign-off (in run r19, 2 hold buffers; in run r20 none were
  needed).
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
- Up to run r19 the placement row of the margin table missed (66.7 ps
  lost against 55): placement timed the registers with ideal clocks and
  could see neither the arrival differences that the tree makes nor the
  clock network's 5% derate on the clock paths that launch and capture do
  not share, 35.7 ps of that loss (trials pm, pd, sc and tl, each with
  its record in runs/). Since commit d601558 the flow builds a trial tree
  on a copy of the placement and repairs placement with its offsets,
  which covered the row in run r20 (53.8 ps against 55) but not in runs
  r26 (94.7 ps) and r27 (76.9 ps). Since commit 2e3551e placement ends
  with a sizing repair on a second trial tree built on the repaired
  placement, which covered the row in run r30 (24.0 ps against 55). The
  tree is now built three times (about 17 minutes in run r30), and the
  sizes found on the second trial tree hold only as far as the tree built
  again on the sized placement repeats it.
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
lock,design,bench,coverage` and `--only mutants` (the configuration's
extra bench runs the powerup test from random start values of the flops,
seeds 1 to 11, and from all ones, since the bench's own runs start from
zeros), the four-state reset check, the link reset sweep on the
synthesized gates (`make link-reset-gates`: a link_rst_n fall at each ps
of the 100 ps before a link_clk edge with a WRITE offered, at three sets
of gate and flop delays, every register read back and every executed
WRITE counted), the flow through global placement and scan stitching
with its checks (`make flow-ci`, which ends with `signoff --early` on the
placed database), the floorplan check against broken copies, and the
ECO route's reading of the router's DRT-1231 lines against broken ones
(`make drt-pins-test`). It took 19 minutes from a clean clone with an
empty HOME at commit 2599d25, with the flow on 3 threads beside an ECO
run on 12, 25 minutes at commit e11fefa beside the release run's
detailed route, 20 minutes at commit 9b2b260 beside three sign-off
DRC draws of 4 cores each, 21 minutes at commit 3f287e7 with the flow
on 4 threads beside the release run r17's detailed route, and 17 minutes
at commit 02567eb with the flow on 8 threads beside two DRC draws of 3
cores each; on a faster host, 10 minutes at commit 952797a with the flow
on 6 threads beside two DRC draws of 3 cores each. Other targets:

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
| `make drc-unjudged`, `make drc-unjudged-bad-input` | the flow's deck on each window that no sign-off drc draw judged, against the rules the draws reported as stock (needs the final GDS and the draws' folders, so not in CI); the same on a GDS with a broken wire, with a wire 20 nm from an SRAM pin and on a missing GDS |

The layer RC that the flow reads after the kit's values,
flow/platform/layer_rc.tcl, is generated by flow/platform/fit_layer_rc.py
from the DEF and the extraction of a routed database
(flow/platform/extract_routed.tcl writes both), and is committed with the
run that it came from.

Every result is rebuilt under build/ from the committed files: the
release run r13 rebuilt run r12's databases byte for byte from a clean
clone, and its GDS but for the dates in the headers; the release run r17
rebuilt run r16's layout (every DEF, the netlist, the extractions and the
GDS but for their dates), though its databases from the tree stage on
differ in their bytes and the tree stage's last figure did not repeat
(runs/r17_release.rst, section 7).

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
| tests/ | generated cases, the link reset sweep on the synthesized gates, floorplan bad-input test |
| checks/ | the project's own checks and their bad-input tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | platform set-up, layer RC fit, ORFS settings, stage settings, own Tcl stages, pin orders |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
