source flow/corners.tcl

read_def $build/final.def
set block [ord::get_db_block]

# DON'T-TOUCH
# DEF carries no marks, so the spare gates that are still free and their tie nets get theirs back.
set marked 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_dffhqn_* [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *_tie_* [$inst getName]]} {
      set free 0
    }
    if {[$iterm isInputSignal] && ![string match "*_tie_gates_low" [$net getName]]} {
      set free 0
    }
  }
  if {!$free} continue
  $inst setDoNotTouch 1
  incr marked
  if {[string match *_tie_gates [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}
puts "ECO don't-touch on $marked spare cells and their tie nets"

# FINAL DATABASE
write_db $build/final.odb
write_verilog $build/final.v
check_antennas -report_file $build/antenna.rpt

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# REPORTS
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
read_spef $build/final.spef
report_scenes eco03
foreach mode $modes {
  report_register_arrivals $mode
}
report_check_types -max_slew -max_capacitance -violators

# READ DECISION
# The slack through each ECO net at the slow corner, and the worst path through the new gates.
set file [open $build/eco_nets.txt]
set eco_nets [split [string trim [read $file]] "\n"]
close $file
foreach name $eco_nets {
  foreach check {max min} scene {func_hs_slow func_hs_fast} {
    set paths [find_timing_paths -scenes $scene -through [get_nets $name] -path_delay $check]
    if {[llength $paths]} {
      puts [format "ECO_SLACK %s %s %s %.1f" $name $scene [expr {$check eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
foreach dir {dn up} {
  report_checks -scenes func_hs_slow -through [get_nets eco03_${dir}_read_before] -path_delay max \
    -fields {cap slew fanout} -digits 1
}
