# CLOCKS
# core_clk runs at 1.15 GHz, and ls_clk at a quarter of it with rising edges aligned. The crossing
# and reset bounds below follow the core period.
set core_period 869.5
set ls_period [expr {4 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ls_clk -period $ls_period -waveform [list 0 [expr {$ls_period / 2}]] [get_ports ls_clk]
create_clock -name wclk_dn -period 3430.3 [get_ports wclk_dn]
create_clock -name wclk_up -period 3430.3 [get_ports wclk_up]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ls_clk]
set_clock_uncertainty -setup 102.9 [get_clocks {wclk_dn wclk_up}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Test mode and scan enable are low in every functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Functional capture with the word clocks. The ls branch of each clock switch is held off, so the
# switch passes only the word clock. The word branch enable is left free, because a clock gate whose
# enable is held at 1 passes no rising edge in the timer and its registers would go untimed.
set_case_analysis 0 [get_pins {u_switch_dn.u_gate_ls.u_icg/ENA}]
set_case_analysis 0 [get_pins {u_switch_up.u_gate_ls.u_icg/ENA}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports trig_*]

# PHY WINDOWS
# Data is stable from 1600 ps before to 450 ps after the word clock edge at the pins.
set_input_delay -clock wclk_dn -max 1830.3 [get_ports {phy_dn_*}]
set_input_delay -clock wclk_dn -min 450 [get_ports {phy_dn_*}]
set_input_delay -clock wclk_up -max 1830.3 [get_ports {phy_up_*}]
set_input_delay -clock wclk_up -min 450 [get_ports {phy_up_*}]

# TRACE AND TRIGGER
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports trace_ready]
set_input_delay {*}$core_outside -min 0 [get_ports trace_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {trace_data[*] trace_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {trace_data[*] trace_valid}]
set_output_delay {*}$core_outside -max 550 [get_ports {trig_out trig_stage[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {trig_out trig_stage[*]}]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_strobe}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_strobe}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_strobe}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_strobe}]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer in every domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The word clocks are asynchronous to the core. Every path between them is a Gray pointer bit or a
# switch enable into a synchronizer, an activity toggle, a reset release, or held data behind a
# synchronized pointer, so one core period bounds the skew between the bits and hold is not checked.
foreach word {wclk_dn wclk_up} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $word] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $word]
  set_false_path -hold -from [get_clocks $word] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $word]
}

# The ring clock is asynchronous too. The request and answer toggles pass through synchronizers.
# The request words are held until the core has seen its toggle, and the ring node copies the held
# answer as the request header leaves, using the copy only if the answer toggle had arrived by then.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
