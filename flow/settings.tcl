# DESIGN
set top unipro_lce
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram_32x46 fakeram_256x128}
set sdc_main constraints/func_hs.sdc
set sdc_scan_ports constraints/scan_ports.sdc
set modes {func_hs func_ls scan_shift scan_capture}

# FLOORPLAN
set utilization 0.54
set keepout_area 900.0
set aspect 1.5
# Release 1.2's die, kept so that the block drops into the same place at the top level, as long as
# it lies within 1% of the die that the utilization gives.
set fixed_outline {219.132 146.070}
set outline_tolerance 0.01
set keepout_size 30.0
set macro_channel 10.0
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_distance 25

# PINS
set port_buffer_reach 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_margin 1.0
set pin_table flow/pins_1.2.tsv

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set top_strap_width 1.6
set top_strap_pitch 10.8
set macro_strap_width 0.216
set macro_strap_pitch 1.08
set macro_strap_offset 0.7
set macro_pin_vias 4

# ROUTING
# Signals stay within M1 to M7. M1 holds the cell pins, so the router starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 8
set scan_balance 0.10

# PLACEMENT
set place_density 0.62
set place_seed 1
