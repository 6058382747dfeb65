name,figure,value
txdsp,bench_cycles,2968
txdsp,bench_stream_end_ns,2580
txdsp,bench_stream_start_ns,729.5
txdsp,bench_symbol_to_dac_cycles,6
txdsp,bench_symbols_per_cycle,48
txdsp,cell_area_um2,8955.85
txdsp,core_area_um2,29919.5
txdsp,die_area_um2,31523.3
txdsp,excepted_endpoints,8096
txdsp,exceptions,21
txdsp,hold_slack_ns,0.008262
txdsp,max_delays_ns,14.1033
txdsp,period_ns,0.9033
txdsp,power_mw,72.6125
txdsp,setup_slack_ns,0.010406
txdsp,synth_cells,58202
txdsp,timed_endpoints,37266
txdsp,wire_length_um,670616
