# ============================================================================
# place.tcl  Placement and scan stitching settings
# ============================================================================

# ------------------------------------------------------------------ placement
# A density just above the cells' share of the free area (0.40 here) spreads
# the array east over the DAC pins. At 0.55 the south-east corner stayed
# empty.
set place_density         0.45
set place_pad             1          ;# sites each side, global placement

# The tree clocks the clock gates from near its root, 80 to 210 ps (mean
# 120) ahead of the registers' mean arrival in run r08, which took 119 ps
# from one gate's enable path. Placement times the gates that much early.
set clock_gate_early      120

# Placement repair aims 55 ps past zero. The worst slack fell 37 ps from
# placement to the built tree in run r08 and 51.3 ps in run r10, where the
# registers' arrivals spread over 82 and 92 ps. Timed with ideal clocks,
# it fell 66.7 ps in run r19, 35.7 ps of it the clock network's derate on
# the clock paths that launch and capture do not share. Placement's last
# repairs therefore time the registers on trial trees (3_5_tree_offsets).
# Timed with one trial tree's offsets, trial tl lost 53.8 ps to the tree
# built on the repaired placement and run r27 lost 76.9 ps. Trial pt
# sized run r27's placement on its built tree and lost 24.0 ps to the
# tree built again, so the stage ends with that sizing repair on a second
# trial tree.
set place_setup_margin    55

# ------------------------------------------------------------------ scan chains
# Chain 7 holds the link_clk flops and chains 0 to 6 the tx_clk flops. An
# even column count ends each chain at the north edge, beside its pins.
set scan_chains           8
set scan_columns          8
set scan_out_inverter     INVx2_ASAP7_75t_L
set synchronizer_regexp   {sync\.stage\\?\[\d+\\?\]}
