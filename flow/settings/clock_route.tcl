# ============================================================================
# clock_route.tcl  Settings of the clock route (flow/scripts/clock_route.tcl)
# ============================================================================

# One delay buffer ($balance_buffer) adds about 27 ps on the clock wires'
# extraction (run r24), not the 20 ps that the tree stage's balance counts
# on its global route. Counted at 20 ps, run r26's first round put the
# offsets store and the even history about 21 ps past the latest branch.
set clock_route_buffer_delay 27

# A tx_clk leaf whose registers arrive on average more than this many ps
# before the mean of their branch, on the extraction of the clock wires,
# gets a delay buffer ahead of its driver. Half the buffer's delay moves a
# leaf from 13.5 ps early to 13.5 ps late at most; with 10 ps, run r27's
# second round put leaves 10 to 13 ps early about 15 ps late. Against the
# 55 ps budget the branches are to end within about 35 ps.
set clock_route_band      13.5

# Balance rounds, each on the extraction of the previous round's wires
set clock_route_rounds    2
