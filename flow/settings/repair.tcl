# ============================================================================
# repair.tcl  Repair rounds on the global route
# ============================================================================

# Each repair round on the global route moves cells and routes their nets
# again, so further rounds follow while setup or hold is short. In run r10
# the first round ended at +6.2 ps setup, and the reroute after its hold
# buffers showed -142.1 ps, with slews up to 477 ps on long nets.
set grt_repair_rounds     3

# ------------------------------------------------------------------ ECO
# The ECO routes again the nets of every cell within 3 um east or west (and
# one row north or south) of a new or resized cell. In run r12 the router
# stopped with DRT-1231 (a pin without an access point) on untouched D and
# SI pins beside resized cells.
set eco_neighbour_reach   3.0
