source flow/corners.tcl

read_db $build/final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
read_spef $::env(FLOW_ECO_SPEF)
set block [ord::get_db_block]
file mkdir $build/eco
report_scenes eco_start

# STANDING CELLS
# Every cell is noted with its master and place, so that the round can tell which cells it added,
# resized or moved.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 3
repair_hold 3 10
buffer_bare_inputs

# LEGALIZE
# Cells that the repair left as they were are locked, so that only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name]} continue
  if {[dict get $standing $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend unchanged $inst
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTES OF THE CHANGED NETS
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [expr {[llength [$block getInsts]] - [dict size $standing]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE AND FILL
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/eco/drc.rpt -verbose 1
check_antennas -report_file $build/eco/antenna.rpt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

write_db $build/eco/final.odb
write_def $build/eco/final.def
write_verilog $build/eco/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/final.spef
read_spef $build/eco/final.spef
report_scenes eco
