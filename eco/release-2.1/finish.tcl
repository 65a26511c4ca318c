source flow/corners.tcl

read_def $build/final.def
set block [ord::get_db_block]

# SUPPLY PINS LAST
# DEF lists the special pins first, but the flow's database made the supply pins after the signal
# pins. They are made again at the end, so that the abstract lists its pins in the 2.0 order.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply pin $name"
  }
  set net [$bterm getNet]
  set sig_type [$bterm getSigType]
  set io_type [$bterm getIoType]
  set special [$bterm isSpecial]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $sig_type
  $bterm setIoType $io_type
  if {$special} {
    $bterm setSpecial
  }
  if {[llength $shapes]} {
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
  }
  puts "ECO supply pin $name made again after the signal pins, [llength $shapes] shapes"
}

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

# DESIGN RULES AROUND THE ECO
# The spliced wiring was routed against held shapes, and branches join old wiring that the router
# did not see whole, so the rules are checked again over every ECO net's area.
set file [open $build/eco_nets.txt]
set eco_nets [split [string trim [read $file]] "\n"]
close $file
set violations 0
file mkdir $build/drc
foreach name $eco_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO net $name has no wiring"
  }
  set box [$wire getBBox]
  set report $build/drc/[string map {/ _ \\ _ [ _ ] _} $name].rpt
  drt::check_drc -box [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] \
    [expr {[$box yMax] + 1000}]] -output_file $report
  set file [open $report]
  set found [regexp -all -line {^violation type:} [read $file]]
  close $file
  incr violations $found
  if {$found} {
    puts "ECO design rules: $found violations around $name, see $report"
  }
}
if {$violations} {
  error "$violations design-rule violations around the ECO nets"
}
puts "ECO design rules: no violation around the [llength $eco_nets] ECO nets"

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
