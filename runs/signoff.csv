name,figure,value
gingham_eq,bench_clocks_per_update,2048
gingham_eq,bench_loop_latency,10
gingham_eq,bench_symbols_per_clock,1
gingham_eq,bench_taps,2
gingham_eq,cell_area_um2,7486.86
gingham_eq,clocks_per_update_per_tap,1024
gingham_eq,core_area_um2,28742.4
gingham_eq,die_area_um2,30314.7
gingham_eq,excepted_endpoints,0
gingham_eq,exceptions,1
gingham_eq,hold_slack_ns,0.004104
gingham_eq,period_ns,1
gingham_eq,power_mw,128.723
gingham_eq,setup_slack_ns,0.006584
gingham_eq,synth_cells,51069
gingham_eq,timed_endpoints,29541
gingham_eq,wire_length_um,375254
gingham_eq_freq,bench_clocks_per_update,2048
gingham_eq_freq,bench_loop_latency,10
gingham_eq_freq,bench_symbols_per_clock,1
gingham_eq_freq,bench_taps,2
gingham_eq_freq,cell_area_um2,7550.66
gingham_eq_freq,clocks_per_update_per_tap,1024
gingham_eq_freq,core_area_um2,28742.4
gingham_eq_freq,die_area_um2,30314.7
gingham_eq_freq,excepted_endpoints,0
gingham_eq_freq,exceptions,1
gingham_eq_freq,hold_slack_ns,0.004
gingham_eq_freq,period_ns,1
gingham_eq_freq,power_mw,128.809
gingham_eq_freq,setup_slack_ns,0.004994
gingham_eq_freq,synth_cells,51020
gingham_eq_freq,timed_endpoints,29546
gingham_eq_freq,wire_length_um,376553
gingham_eq_taps3,bench_clocks_per_update,3072
gingham_eq_taps3,bench_loop_latency,10
gingham_eq_taps3,bench_symbols_per_clock,1
gingham_eq_taps3,bench_taps,3
gingham_eq_taps3,cell_area_um2,8956.65
gingham_eq_taps3,clocks_per_update_per_tap,1024
gingham_eq_taps3,core_area_um2,31933.7
gingham_eq_taps3,die_area_um2,33590
gingham_eq_taps3,excepted_endpoints,0
gingham_eq_taps3,exceptions,1
gingham_eq_taps3,hold_slack_ns,0.004039
gingham_eq_taps3,period_ns,1
gingham_eq_taps3,power_mw,132.795
gingham_eq_taps3,setup_slack_ns,0.005214
gingham_eq_taps3,synth_cells,61067
gingham_eq_taps3,timed_endpoints,34808
gingham_eq_taps3,wire_length_um,434621
