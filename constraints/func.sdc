# ============================================================================
# func.sdc  Functional mode constraints for txdsp
# ============================================================================
# Times in ps and capacitance in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------ mode
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Chains are idle in functional mode, so their inputs are held low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------ tx_clk
create_clock -name tx_clk -period 903.3 [get_ports tx_clk]
set_clock_uncertainty -setup 25 [get_clocks tx_clk]
set_clock_uncertainty -hold  8  [get_clocks tx_clk]

# ------------------------------------------------------------------ link_clk
create_clock -name link_clk -period 3200 [get_ports link_clk]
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

# PCS interface
set pcs_ports [get_ports {pcs_sym[*] pcs_valid}]
set_input_delay {*}$tx_outside -max 450 $pcs_ports
set_input_delay {*}$tx_outside -min 0   $pcs_ports

# DAC interface
set dac_ports [get_ports {dac_code[*]}]
set_output_delay {*}$tx_outside -max 360 $dac_ports
set_output_delay {*}$tx_outside -min 0   $dac_ports

# Packet link
set link_inputs [get_ports {link_in_data[*] link_in_valid link_out_ready}]
set_input_delay {*}$link_outside -max 1400 $link_inputs
set_input_delay {*}$link_outside -min 0    $link_inputs
set link_outputs [get_ports {link_in_ready link_out_data[*] link_out_valid}]
set_output_delay {*}$link_outside -max 1400 $link_outputs
set_output_delay {*}$link_outside -min 0    $link_outputs

# ------------------------------------------------------------------ resets
# Each reset pin is asynchronous and enters a three-stage synchronizer. The
# zero input delay only gives its path a start, and the bound of one period
# of the receiving clock replaces the clock relation.
set_input_delay {*}$tx_outside   0 [get_ports tx_rst_n]
set_input_delay {*}$link_outside 0 [get_ports link_rst_n]
set_max_delay 903.3 -ignore_clock_latency -from [get_ports tx_rst_n]
set_max_delay 3200  -ignore_clock_latency -from [get_ports link_rst_n]

# link_rst_n also closes the link port at once: it is ANDed into
# link_in_ready and link_out_valid, so both are 0 while it is low, from
# power-up on (the txdsp Interface Definition, section 6). Its path to those
# two ports has the same bound of one link_clk period, less the host's
# output budget of 1.4 ns, so both read 0 at every rising edge of link_clk
# that comes a full period or more after the fall.
set_max_delay 3200  -ignore_clock_latency -from [get_ports link_rst_n] \
    -to [get_ports {link_in_ready link_out_valid}]

# The pin's two-stage synchronizer in the transmit domain halts the link
# queues' reads. The halt comes before the pointer of any word taken after
# the fall only while the pin reaches that synchronizer within one tx_clk
# period (the txdsp Block Specification, section 5.2).
set_max_delay 903.3 -ignore_clock_latency -from [get_ports link_rst_n] \
    -to [get_clocks tx_clk]

# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {tx_rst_n link_rst_n}]

# ------------------------------------------------------------------ crossings
# tx_clk and link_clk are asynchronous. Every crossing goes through a
# synchronizer or a Gray-coded FIFO pointer, so each direction is bounded to
# the shorter period to keep pointer bits within one source cycle.
set_max_delay 903.3 -ignore_clock_latency -from [get_clocks tx_clk]   -to [get_clocks link_clk]
set_max_delay 903.3 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks tx_clk]

# The synchronizers remove any hold relation between the two clocks.
set_false_path -hold -from [get_clocks tx_clk]   -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks tx_clk]
