# ============================================================================
# repair.tcl  Repair rounds on the global route
# ============================================================================

# Each repair round on the global route moves cells and routes their nets
# again, so further rounds follow while setup or hold is short. In run r10
# the first round ended at +6.2 ps setup, and the reroute after its hold
# buffers showed -142.1 ps, with slews up to 477 ps on long nets.
set grt_repair_rounds     3
