# ============================================================================
# eco.tcl  ECO settings read by the ECO rounds alone
# ============================================================================

# The ECO routes again the nets of every cell within 3 um east or west (and
# one row north or south) of a new or resized cell. In run r12 the router
# stopped with DRT-1231 (a pin without an access point) on untouched D and
# SI pins, and with this reach it stopped again on the same two pins, so
# the reach does not cure that stop; it stays, as the remedy that
# 'signoff help closing' gives for DRT-1231 in an ECO, until the pins'
# cause is found.
set eco_neighbour_reach   3.0

# Register clock pins must stay within 60 ps of slew at TT. The ECO reads
# SS and FF, and on run r12's routed extraction the slowest leaf read
# 78.2 ps at SS and 66.8 ps at TT (0.854 of it), so 60 ps at TT is about
# 70 ps at SS. The ECO sizes up, along this list, the buffer of each leaf
# whose register clock pins exceed 66 ps at SS. Tried on that extraction,
# the two leaves over it went from BUFx8 to BUFx16f and BUFx12, and the
# slowest pin fell from 78.2 to 63.3 ps at SS.
set eco_clock_slew        66
set eco_clock_sizes       {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
