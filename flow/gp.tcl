source flow/read_design.tcl

read_db $build/floorplan.odb
read_sdc $sdc_main
read_sdc $sdc_scan_ports
source $platform/setRC.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
source flow/scan_stitch.tcl
stitch_scan_chains $block $scan_chains
global_connect
global_placement -incremental -density $place_density -random_seed $place_seed

write_db $build/gp.odb
write_def $build/gp.def
write_verilog $build/gp.v

# CHECKS
source flow/checks.tcl
check_constraints
check_macros $block
check_supplies $block 0
finish_checks global_placement
