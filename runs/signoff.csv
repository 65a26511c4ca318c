name,figure,value
unipro_lce,bench_afc16_capture_pct_10,100
unipro_lce,bench_afc16_capture_pct_250,100
unipro_lce,bench_afc16_capture_pct_40,100
unipro_lce,bench_capture_pct,100
unipro_lce,bench_trig_latency_max_cycles,18
unipro_lce,cell_area_um2,12488
unipro_lce,core_area_um2,31890.3
unipro_lce,die_area_um2,32008.6
unipro_lce,excepted_endpoints,764
unipro_lce,exceptions,35
unipro_lce,hold_slack_ns,0.010545
unipro_lce,logic_power_mw,17.1928
unipro_lce,max_delays_ns,10.8695
unipro_lce,period_ns,0.8695
unipro_lce,power_mw,71.2695
unipro_lce,setup_slack_ns,0.017431
unipro_lce,synth_cells,59290
unipro_lce,timed_endpoints,196019
unipro_lce,wire_length_um,472272
