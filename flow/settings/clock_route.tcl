# ============================================================================
# clock_route.tcl  Settings of the clock route (flow/scripts/clock_route.tcl)
# ============================================================================

# A tx_clk leaf whose registers arrive on average more than this many ps
# before the mean of their branch, on the extraction of the clock wires,
# gets a delay buffer ($balance_buffer, counted at $balance_first_delay ps)
# ahead of its driver. Against the 55 ps budget the branches are to end
# within about 35 ps, and a buffer of about 20 ps moves a leaf from 10 ps
# early to 10 ps late at most.
set clock_route_band      10

# Balance rounds, each on the extraction of the previous round's wires
set clock_route_rounds    2
