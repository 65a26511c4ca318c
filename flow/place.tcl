source flow/read_design.tcl

read_db $build/gp.odb
read_sdc $sdc_main
read_sdc $sdc_scan_ports
source $platform/setRC.tcl
set block [ord::get_db_block]

# SPARE CELLS
# The groups go in once the chains are stitched, so that the stitched netlist, which the equivalence
# proof and the early sign-off read, holds the design alone. One legalization then places them with
# the repair's buffers.
source flow/spares.tcl
set spare_points [insert_spare_groups $block]

# REPAIR
estimate_parasitics -placement
repair_design
repair_setup

# LEGALIZE
detailed_placement
improve_placement
check_placement
global_connect
write_spare_list $block $spare_points $build/spares.txt

write_db $build/placed.odb
write_def $build/placed.def

# CHECKS
source flow/checks.tcl
check_constraints
check_macros $block
check_supplies $block 1
finish_checks placement
