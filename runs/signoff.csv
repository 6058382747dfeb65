name,figure,value
txdsp,bench_cycles,2968
txdsp,bench_stream_end_ns,2580
txdsp,bench_stream_start_ns,729.5
txdsp,bench_symbol_to_dac_cycles,6
txdsp,bench_symbols_per_cycle,48
txdsp,cell_area_um2,9011.75
txdsp,core_area_um2,29919.5
txdsp,die_area_um2,31523.3
txdsp,excepted_endpoints,7002
txdsp,exceptions,19
txdsp,hold_slack_ns,0.009703
txdsp,max_delays_ns,14.1033
txdsp,period_ns,0.9033
txdsp,power_mw,72.7675
txdsp,setup_slack_ns,0.003095
txdsp,synth_cells,58819
txdsp,timed_endpoints,37267
txdsp,wire_length_um,678119
