source flow/read_design.tcl

read_db $build/gp.odb
read_sdc $sdc_main
read_sdc $sdc_scan_ports
source $platform/setRC.tcl
set block [ord::get_db_block]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
improve_placement
check_placement
global_connect

write_db $build/placed.odb
write_def $build/placed.def

# CHECKS
source flow/checks.tcl
check_constraints
check_macros $block
check_supplies $block 1
finish_checks placement
