name,figure,value
unipro_lce,bench_capture_pct,100
unipro_lce,bench_trig_latency_max_cycles,18
unipro_lce,cell_area_um2,12711.9
unipro_lce,core_area_um2,32241.6
unipro_lce,die_area_um2,32360.6
unipro_lce,excepted_endpoints,736
unipro_lce,exceptions,32
unipro_lce,hold_slack_ns,0.007036
unipro_lce,max_delays_ns,11
unipro_lce,period_ns,1
unipro_lce,power_mw,66.3839
unipro_lce,setup_slack_ns,0.042945
unipro_lce,synth_cells,58329
unipro_lce,timed_endpoints,129135
unipro_lce,wire_length_um,464433
