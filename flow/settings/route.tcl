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

# Setup repair on global-route estimates aims at zero. Extraction of the
# routed design is expected to read setup no worse than these estimates,
# which the margin table of each complete run checks.
set grt_setup_margin      0

# ------------------------------------------------------------------ ECO on the routed database
# The ECO repairs what its own extraction shows short of zero setup slack
# or 5 ps hold slack. Sign-off extracts again and times each corner in a
# session of its own, so a few ps of hold are kept in hand.
set eco_setup_margin      0
set eco_hold_margin       5
