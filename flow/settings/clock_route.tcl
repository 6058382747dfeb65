# ============================================================================
# clock_route.tcl  Settings of the clock route (flow/scripts/clock_route.tcl)
# ============================================================================

# A tx_clk leaf whose registers arrive on average more than this many ps
# before the mean of their branch, on the extraction of the clock wires,
# gets a delay buffer ($balance_buffer) ahead of its driver. Against the
# 55 ps budget the branches are to end within about 35 ps, and a buffer of
# about 20 ps moves a leaf from 10 ps early to 10 ps late at most.
set clock_route_band      10

# One such buffer adds about 27 ps on the clock wires' extraction (run
# r24), not the 20 ps that the tree stage's balance counts on its global
# route. Counted at 20 ps, run r26's first round put the offsets store and
# the even history about 21 ps past the latest branch.
set clock_route_buffer_delay 27

# Balance rounds, each on the extraction of the previous round's wires
set clock_route_rounds    2
