# ============================================================================
# floorplan.tcl  Floorplan, pin, tap, grid and guide settings
# ============================================================================

# ------------------------------------------------------------------ floorplan
# The core is sized from the scan netlist, so that the routed design lands at
# the target utilization. Each allowance is cell area that the later stages
# add, as a fraction of the scan netlist's standard-cell area.
set target_utilization    0.52
set aspect_ratio          2.0
set allowance_repair      0.12   ;# placement and post-route repair growth
set allowance_clock_tree  0.03   ;# tx_clk tree for about 10,000 sinks

# fakeram pins need about 50 ps of hold at every corner, which takes about
# five hold buffers per SRAM input, counted from the netlist.
set hold_buffers_per_sram_input 5

set core_margin           2.16   ;# die edge to core, eight rows

# ------------------------------------------------------------------ macros
set macro_halo            {1.0 1.08}   ;# x and y keep-out around each SRAM
set capture_channel       15.12        ;# pin channel east of each capture column
set north_row_channel     10.80        ;# pin channel east of each history and accumulator SRAM
set capture_pattern       *u_capture*
set history_pattern       *u_history*
set accum_pattern         *u_accum*
set macro_orientations    {R0 MY}

# ------------------------------------------------------------------ pins
set pin_layer             M5
set pin_size              {0.024 0.5}
set pcs_span              {0.0 0.3333}   ;# fraction of the south edge
set dac_span              {0.3333 1.0}
set tx_clk_position       0.5
set north_span            {0.40 0.98}

# ------------------------------------------------------------------ taps
set tap_distance          25

# ------------------------------------------------------------------ power grid
set rail_width            0.018
set rail_pitch            0.54
set m5_strap              {0.12  0.072 5.4   0.300}   ;# width spacing pitch offset
set m6_strap              {0.288 0.096 5.4   0.513}
set m7_strap              {0.544 0.192 10.8  1.0}
set m8_strap              {1.6   0.4   21.6  3.0}
set m9_strap              {1.6   0.4   21.6  3.0}

# ------------------------------------------------------------------ guides
# Four rows hold a slice's 48 code flops within its 20 um span.
set dac_register_rows     4
