source flow/corners.tcl

read_db $build/cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
file mkdir $build/route

# ROUTING LAYERS
# Signals and the clock leaves use M2 to M7. The clock trunks, which reach no register, keep to M6
# and M7, whose resistance is about 60% of that of M4 and M5, so the far corners stay inside the
# insertion budget.
set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

# M2 and M3 carry most of the pin access, so the global router plans with less of their capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE
# No -allow_congestion: a route that ends with overflow stops the stage here.
global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_setup -setup_margin 5
repair_hold 5 20
buffer_bare_inputs
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_repaired

write_db $build/route/global.odb

# Detailed routing starts only when timing is within a few picoseconds at global route, because
# the router gives back little of a larger miss.
set route_slack_floor -20.0
set worst 0.0
foreach scene [sta::scenes] {
  foreach path [find_timing_paths -scenes [$scene name] -path_delay min_max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
}
if {$worst < $route_slack_floor} {
  puts "ROUTE STOPPED worst slack $worst ps at global route, under $route_slack_floor ps"
  exit 1
}
if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)} {
  exit 0
}

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/route/drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF holds no antenna rules, so the check finds nothing. It stays in the flow
# for a LEF that has them, and the kit has no diode cell, so the repair uses metal bridges.
set antenna_violations [check_antennas -report_file $build/route/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/route/drc.rpt -verbose 1
  check_antennas -report_file $build/route/antenna.rpt
}

global_connect
write_db $build/routed.odb
write_def $build/routed.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/routed.spef
read_spef $build/route/routed.spef
report_scenes routed
