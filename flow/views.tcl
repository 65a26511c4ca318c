source flow/corners.tcl

set views $build/views
file mkdir $views/constraints
read_db $build/final.odb
source $platform/setRC.tcl

# CONSTRAINTS FOR THE VIEWS
# The top level drives the ports itself. The views are timed from copies of the constraints without
# set_driving_cell, because the timing model would count the driving cell into every arc.
foreach file [concat [lmap mode $modes {file join constraints $mode.sdc}] [list $sdc_scan_ports]] {
  set in [open $file]
  set out [open $views/constraints/[file tail $file] w]
  while {[gets $in line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_modes $views/constraints
read_spef $build/final.spef

# TIMING VIEW
# One corner in each session, and the main mode alone.
if {$::env(FLOW_VIEW) eq "liberty"} {
  set corner $::env(FLOW_CORNER)
  set_mode [lindex $modes 0]
  write_timing_model -scene [lindex $modes 0]_$corner -library_name ${top}_$corner \
    -cell_name $top $views/${top}_$corner.lib
  exit 0
}

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog $views/$top.v
file copy -force $build/final.spef $views/$top.spef
foreach mode $modes {
  write_sdc -mode $mode $views/${top}_$mode.sdc
}
