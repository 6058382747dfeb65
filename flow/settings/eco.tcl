# ============================================================================
# eco.tcl  ECO settings read by the ECO rounds alone
# ============================================================================

# Register clock pins must stay within 60 ps of slew at TT. The ECO reads
# SS and FF, and on run r12's routed extraction the slowest leaf read
# 78.2 ps at SS and 66.8 ps at TT (0.854 of it), so 60 ps at TT is about
# 70 ps at SS. The ECO sizes up, along this list, the buffer of each leaf
# whose register clock pins exceed 66 ps at SS. Tried on that extraction,
# the two leaves over it went from BUFx8 to BUFx16f and BUFx12, and the
# slowest pin fell from 78.2 to 63.3 ps at SS.
set eco_clock_slew        66
set eco_clock_sizes       {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Register clock pins still over 66 ps at SS with the largest size get a
# buffer of eco_clock_net_buffer at their centroid, which then drives them
# (split_slow_clock_nets with registers): in run r14 two registers of one
# leaf, across capture SRAM 2 from the rest of it, stayed at 88.5 ps at TT
# behind a BUFx16f.

# Clock nets whose input pins exceed Liberty's 320 ps slew limit at SS, less
# the 10% slew margin that the ECO's design repair keeps (eco_slew_margin),
# get a buffer of this size at the centroid of those pins (split_slow_clock_nets,
# flow/scripts/clock_slew.tcl). On run r12's extraction of its first ECO
# round, two pins of one net read 326 ps; the next pin of any clock net
# read 222 ps.
set eco_clock_net_slew    288
set eco_clock_net_buffer  BUFx12_ASAP7_75t_L

# ------------------------------------------------------------------ late clock branches
# A tx_clk branch whose registers arrive more than this many ps after the
# mean of all tx_clk registers, on the extraction of the routed design,
# gets its clock buffers' SLVT twins, one level at a time from its gate
# (flow/scripts/clock_vt.tcl). In run r27 the capture branch lay 28 ps
# after that mean there, against 11 ps on the clock wires' own extraction;
# its 44 buffers, swapped so, moved its mean from 520.5 to 492.6 ps and
# the tx_clk spread from 75.3 to 56.0 ps.
set eco_clock_vt_band     5
# A leaf whose latest register then arrives more than this many ps after
# that mean gets its driver's SLVT twin. In run r28 the free tree's latest
# leaves, at 515 to 524 ps against a mean of 489.7 ps, set the upper end
# of the 55.5 ps spread. Tried on the routed extraction of runs r27 and
# r28, their five drivers so swapped took the spread from 56.0 to 46.6 ps.
set eco_clock_vt_leaf     25
