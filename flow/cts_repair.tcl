source flow/corners.tcl

read_db $build/cts/tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# SCAN ORDER
source flow/scan_reorder.tcl
reorder_scan_chains [ord::get_db_block] $scan_chains

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the tree, which the constraints find only once
# the tree is marked as built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes tree

# REPAIR
# Setup first, then hold in every mode and at both corners. The hold margin covers the few
# picoseconds that extraction and the router move early paths. Slew and load keep a margin,
# because the routed wires come out longer than the estimate.
repair_design -slew_margin 15 -cap_margin 10
repair_setup -setup_margin 10
repair_hold 8 20
buffer_bare_inputs
report_scenes repaired

# LEGALIZE
detailed_placement
check_placement
global_connect

write_db $build/cts.odb
write_def $build/cts.def

# REPORTS
estimate_parasitics -placement
report_scenes cts
foreach mode $modes {
  set_mode $mode
  report_clock_skew
}
