# ============================================================================
# eco.tcl  ECO settings read by the ECO rounds alone
# ============================================================================

# The ECO routes again the nets of every cell within 3 um east or west (and
# one row north or south) of a new or resized cell. In run r12 the router
# stopped with DRT-1231 (a pin without an access point) on untouched D and
# SI pins beside resized cells.
set eco_neighbour_reach   3.0
