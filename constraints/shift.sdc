# ============================================================================
# shift.sdc  Scan shift mode constraints for txdsp
# ============================================================================
# Times in ps and capacitance in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------ mode
# Shift mode holds the test controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------ tx_clk
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
set_clock_uncertainty -setup 25 [get_clocks tx_clk]
set_clock_uncertainty -hold  8  [get_clocks tx_clk]

# ------------------------------------------------------------------ link_clk
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 80 [get_clocks link_clk]
set_clock_uncertainty -hold  8  [get_clocks link_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------ ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set tx_outside   [at_mean_arrival tx_clk]
set link_outside [at_mean_arrival link_clk]

# The functional budgets stay in force against the 10 ns clocks, so that
# every port is constrained in this mode too.

# PCS interface
set pcs_ports [get_ports {pcs_sym[*] pcs_valid}]
set_input_delay {*}$tx_outside -max 450 $pcs_ports
set_input_delay {*}$tx_outside -min 0   $pcs_ports

# DAC interface
set dac_ports [get_ports {dac_code[*]}]
set_output_delay {*}$tx_outside -max 360 $dac_ports
set_output_delay {*}$tx_outside -min 0   $dac_ports

# Scan chains 0 to 6 and the test controls
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$tx_outside -max 3000 $scan_inputs
set_input_delay {*}$tx_outside -min 0    $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$tx_outside -max 3000 $scan_outputs
set_output_delay {*}$tx_outside -min 0    $scan_outputs

# Packet link
set link_inputs [get_ports {link_in_data[*] link_in_valid link_out_ready}]
set_input_delay {*}$link_outside -max 1400 $link_inputs
set_input_delay {*}$link_outside -min 0    $link_inputs
set link_outputs [get_ports {link_in_ready link_out_data[*] link_out_valid}]
set_output_delay {*}$link_outside -max 1400 $link_outputs
set_output_delay {*}$link_outside -min 0    $link_outputs

# Scan chain 7, which holds the link_clk flops
set_input_delay  {*}$link_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay  {*}$link_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------ resets
# Each reset pin is asynchronous and enters a three-stage synchronizer. In
# scan mode it drives the resets directly. The zero input delay only gives
# its path a start, and the bound of one shift period replaces the clock
# relation.
set_input_delay {*}$tx_outside   0 [get_ports tx_rst_n]
set_input_delay {*}$link_outside 0 [get_ports link_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports tx_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports link_rst_n]

# link_rst_n also closes the link port at once, as in functional mode. Its
# path to link_in_ready and link_out_valid has the same bound of one shift
# period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports link_rst_n] \
    -to [get_ports {link_in_ready link_out_valid}]

# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {tx_rst_n link_rst_n}]

# ------------------------------------------------------------------ crossings
# tx_clk and link_clk are asynchronous in shift too, and no chain crosses
# between them. The functional bound of each crossing is kept.
set_max_delay 903.3 -ignore_clock_latency -from [get_clocks tx_clk]   -to [get_clocks link_clk]
set_max_delay 903.3 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks tx_clk]

# The synchronizers remove any hold relation between the two clocks.
set_false_path -hold -from [get_clocks tx_clk]   -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks tx_clk]
