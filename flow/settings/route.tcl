# ============================================================================
# route.tcl  Routing settings
# ============================================================================

# ------------------------------------------------------------------ global route
# M1 holds only pin shapes, so signals route on M2 to M7. With the
# platform's 0.25 on every layer, M2 and M3 carried 44% and 42% of their
# capacity against 5% on M7, and the router's first pass left 27,386
# markers, 10,722 of them M2 end-of-line keep-outs (r06, r07). These values
# move wire up, and the first pass left 20,187 (r08).
set route_adjustments     {M2 0.55 M3 0.45 M4 0.30 M5 0.15 M6 0.15 M7 0.15}

# Clock nets above the leaves route on M5 to M7, where the tree's wires
# are estimated. The SRAMs block M1 to M4, and with M4 allowed in run r11
# the global route took the offsets store's branch round the capture SRAMs
# in M4 and M5 steps, 3.5 times its half-perimeter, and its registers were
# clocked up to 130 ps after the rest of the branch. Held to M5 to M7 on
# the same tree, that branch spread 65 ps (trial grA). Leaf nets keep the
# signal range, since their pins are on M1.
set clock_route_layers    M5-M7

# Setup repair on global-route estimates aims 25 ps past zero. The worst
# slack fell from the repaired global route to the extraction of the routed
# design by 12.6 ps in run r10, 25.0 ps in run r12 (whose layout run r13
# rebuilt), 13.5 ps in runs r14, r16 and r17 (one layout) and 18.6 ps in run
# r18, so the margin covers the largest of them. At 15 ps, set from run r10
# alone, runs r12 and r18 lost more than it.
set grt_setup_margin      25

# Design repair on the global route aims 10% inside the slew limit, because
# the nets that the repair rounds route again come back longer.
set grt_slew_margin       10

# ------------------------------------------------------------------ ECO on the routed database
# The ECO repairs what its own extraction shows short of zero setup slack
# or 8 ps hold slack. The block keeps 6 ps of hold for flat timing at the
# top, and sign-off extracts again and times each corner in a session of
# its own, which read FF hold 5.0 ps where the ECO had aimed at 5 in run
# r10.
set eco_setup_margin      0
set eco_hold_margin       8

# The second ECO round repairs again only where hold is short of the 6 ps
# that the block keeps for flat timing at the top (specification 8.3).
set eco_hold_keep         6

# Design repair on the extracted parasitics aims 10% inside the slew and
# capacitance limits, which covers sign-off's own extraction and the nets
# that the ECO routes again. In run r10, 44 pins ended over the 0.32 ns
# slew limit with no such repair, the worst at 0.385 ns.
set eco_slew_margin       10
set eco_cap_margin        10
