source flow/corners.tcl
source flow/eco_common.tcl

read_db $build/placed.odb
set block [ord::get_db_block]
set start_cells [read_start_cells $build/start_cells.txt]
set start_nets [read_start_nets $build/start_nets.txt]

# ROUTING LAYERS
# As in the flow's routing stage.
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE OF THE CHANGED NETS
# A net is routed again when its pins differ from the start or one of its cells is new. Every
# other net keeps its wires.
proc reroute_touched {block start_cells start_nets} {
  set touched [touched_nets $block $start_cells $start_nets]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

global_route -start_incremental
reroute_touched $block $start_cells $start_nets
global_route -end_incremental -congestion_report_file $build/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# As in the flow's routing stage, with the margins of that stage. The repair's buffers take
# windows in the fillers as in placement, and start cells stay locked.
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
estimate_parasitics -global_routing
report_scenes eco_global_route

lock_start $block $start_cells LOCKED
set before [new_cells $block $start_cells]
global_route -start_incremental
hold_start $block $start_cells $build/isolated.txt
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
repair_hold 5 20
release_start
set added {}
foreach inst [new_cells $block $start_cells] {
  if {[lsearch -exact $before $inst] < 0} {
    lappend added $inst
  }
}
prefix_new $block $start_cells $start_nets
set removed [clear_windows $block $added 2.0 2]
detailed_placement
check_placement
set removed [restore_fillers $block $start_cells $removed]
lock_start $block $start_cells PLACED
check_start_places $block $start_cells
set touched [reroute_touched $block $start_cells $start_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_global_repaired
puts "ECO [llength $added] repair cells on global routes, [llength $removed] more fillers removed"

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/drc.rpt -verbose 1
  check_antennas -report_file $build/antenna.rpt
}

global_connect
write_db $build/routed.odb
write_list $build/rerouted_nets.txt [lsort [lmap net $touched {$net getName}]]

# PARASITICS FOR THE START PATHS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
report_scenes eco_routed
