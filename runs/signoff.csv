name,figure,value
txdsp,bench_cycles,2968
txdsp,bench_stream_end_ns,2580
txdsp,bench_stream_start_ns,729.5
txdsp,bench_symbol_to_dac_cycles,6
txdsp,bench_symbols_per_cycle,48
txdsp,cell_area_um2,9085.29
txdsp,core_area_um2,29919.5
txdsp,die_area_um2,31523.3
txdsp,excepted_endpoints,7017
txdsp,exceptions,22
txdsp,hold_slack_ns,0.008445
txdsp,max_delays_ns,14.1033
txdsp,period_ns,0.9033
txdsp,power_mw,72.9275
txdsp,setup_slack_ns,0.000935
txdsp,synth_cells,58692
txdsp,timed_endpoints,37274
txdsp,wire_length_um,683172
