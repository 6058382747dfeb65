# ============================================================================
# cts.tcl  Clock tree and repair settings
# ============================================================================

# ------------------------------------------------------------------ clock tree
# The platform's clock wire estimate is 51 ohm/um, while M5 has 19. The
# tree is built and timed with M5 values, the layer its trunks take.
set clock_wire_layer      M5

# A leaf buffer drives at most 24 sinks within 40 um, which keeps its
# clock pin slew short of the 60 ps sign-off limit at SS.
set cts_cluster_size      24
set cts_cluster_diameter  40

# One buffer drives each SRAM clock pin from beside it, fed from the net
# two levels above the nearest leaf. Fed one level above, the SRAMs were
# clocked 19 to 51 ps after the registers that exchange data with them,
# and their inputs took 3,228 of the tree stage's 4,726 hold buffers. One
# level of the register tree takes about 38 ps at SS.
set sram_clock_buffer     BUFx4_ASAP7_75t_L
set sram_clock_levels     2

# Branch balance adds buffers ahead of each branch whose mean arrival is
# early, toward the latest branch. On the tree of this placement, the
# branch means spread from 427.2 to 466.7 ps at SS, and one BUFx4 ahead of
# a clock gate added about 20 ps.
set balance_buffer        BUFx4_ASAP7_75t_L
set balance_first_delay   20
set balance_rounds        4

# The balance reads arrivals on a global route of the design
# (global_routing), the estimate that the global-route stage times, or on
# placement estimates (placement).
set balance_estimate      global_routing

# ------------------------------------------------------------------ timing repair after the tree
# Setup repair aims 35 ps past zero. The worst slack fell 32 ps from the
# repaired tree to the global route's estimates in run r06, and legalization
# after the tree took 2.7 ps.
set cts_setup_margin      35

# Hold repair aims 15 ps past zero at SS and FF. Legalization took 3.2 ps
# of it at FF, and the rest covers the move to extracted wires.
set hold_margin           15
