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

# Inside each clock named here, before the branch balance, each leaf whose
# mean arrival lies more than 20 ps before the mean of its branch gets
# delay buffers, on a global route of the design. The specification's skew
# budget for tx_clk is 55 ps; 40 ps between leaf means would leave 15 ps
# for the spread inside a leaf (under 7 ps on the global route of trial
# pb) and for the move to the extraction. Late leaves are not moved (see
# balance_leaves).
set leaf_balance_clocks   {tx_clk}
set leaf_balance_band     20

# Clock gates and clock buffers above the leaves stay out of the band of
# 16 um beside each SRAM's pin edge, where the SRAM pins' nets take the
# horizontal tracks: in run r12, twelve such cells lay within 16 um of a
# pin edge, and the nets that they drove took global routes of 1.6 to 4.3
# times their half-perimeter (run r13's record, section 7.1).
set clock_pin_band        16

# The balance reads arrivals on a global route of the design
# (global_routing), the estimate that the global-route stage times, or on
# placement estimates (placement).
set balance_estimate      global_routing

# ------------------------------------------------------------------ timing repair after the tree
# The repair after the tree reads placement estimates (placement) or a
# global route of the whole design (global_routing). On placement
# estimates, the repaired tree lost 174.2 ps of setup slack to the global
# route in run r13 and 103.2 ps in trial pb, most of it in clock nets that
# the global route takes round the SRAMs; repaired on the route itself,
# the tree stage sees those nets as the next stage does.
set cts_repair_estimate   global_routing

# The tree's repair ends each round on a new global route of the whole
# design, and repairs again while that route shows setup slack short of
# the margin or a broken slew limit, for two rounds at most. In run r17 the
# incremental route that ended the single round read +1.8 ps, and the
# global-route stage's new route of the same database read -110.4 ps: 75
# nets broke the slew limit there, such as a net of four pins from the
# channel beside u_capture.u_sram2 that the new route took 219 um round the
# SRAMs where the incremental route had kept 83 um. Two further runs of the
# round from run r17's balanced tree read -10.7 and -10.6 ps on the
# incremental route, so that figure does not repeat either.
set cts_repair_rounds     2

# Setup repair aims 35 ps past zero. The worst slack fell 32 ps from the
# repaired tree to the global route's estimates in run r06, and legalization
# after the tree took 2.7 ps.
set cts_setup_margin      35

# Hold repair aims 15 ps past zero at SS and FF. Legalization took 3.2 ps
# of it at FF, and the rest covers the move to extracted wires.
set hold_margin           15
