# txdsp: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 50000                      # planned size: about 50,000 standard cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x128 = 4.0     # capture SRAM
macro_mw.fakeram7_128x64 = 1.5     # history and accumulator SRAMs

# Clocks by mode
[[timing.clock]]
name           = "tx_clk"
modes          = ["func"]
period_ns      = 0.9033            # 1.107 GHz, the DAC rate over 48
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "link_clk"
modes          = ["func"]
period_ns      = 3.2               # 312.5 MHz
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name           = "tx_clk"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "link_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.080]

# Port budgets by interface and mode
[[timing.port]]
name      = "pcs_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "dac_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.36]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "link_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 48

[[goal]]
figure = "bench_symbol_to_dac_cycles"
max    = 7

# Outline at RTL freeze: the frozen netlist at 52% utilization, 2:1 with the
# long side south (248.9 x 126.6 um die), with room for row and site rounding
[[goal]]
figure = "die_area_um2"
max    = 31600
