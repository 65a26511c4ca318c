# CLOCKS
# Every register captures from the core_clk pin, since the test muxes select core_clk.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Test mode puts every clock on the core_clk pin through the test muxes, and stays high for the
# whole test. Scan enable is left free, so that its net to the SE pin of every scan flop and to the
# test enable of every clock gate is timed for the change from shift to capture and back.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports trig_*]

# FUNCTIONAL PORTS
# The tester applies the functional inputs and strobes the outputs with the same budget as the scan
# ports, as in the shift.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set capture_inputs [get_ports {phy_* trace_ready ring_in_*}]
set capture_outputs [get_ports {trace_data[*] trace_valid trig_out trig_stage[*] ring_out_*}]
set_input_delay {*}$core_outside -max 2000 $capture_inputs
set_input_delay {*}$core_outside -min 0 $capture_inputs
set_output_delay {*}$core_outside -max 2000 $capture_outputs
set_output_delay {*}$core_outside -min 0 $capture_outputs

# SCAN ENABLE
# The scan ports' budget, a fifth of the period.
set scan_enable_budget [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# RESETS
# The tester holds both resets high through the capture, as in the shift. They assert
# asynchronously and are released through a synchronizer in every domain.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
