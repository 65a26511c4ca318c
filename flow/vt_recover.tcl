source flow/corners.tcl
source flow/spares.tcl
source flow/checks.tcl

# TYPICAL CORNER
# Leakage is judged at the typical corner, so its libraries are read beside the slow and fast ones
# and every mode gets a third scene.
set corner_libs(typ) {}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
    lappend corner_libs(typ) $lib
  }
}
foreach macro $macro_masters {
  lappend corner_libs(typ) $platform/lib/NLDM/$macro.lib
}
lappend corner_tags typ TT

read_db $build/eco/final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
read_spef $build/eco/final.spef
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/vt
report_scenes vt_start

proc scenes_at {corner} {
  lmap mode $::modes {format %s_%s $mode $corner}
}

# LEAKAGE AND THRESHOLD MIX
# Leakage in mW at the typical corner, for the logic alone and with the memories.
proc report_leakage {stage} {
  with_output_to_variable text {report_power -scene [lindex [scenes_at typ] 0] -digits 6}
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
      error "vt_recover: no $group line in the power report"
    }
    set leakage($group) [expr {$watts * 1e3}]
  }
  puts [format "LEAKAGE %s typ total %.4f mW logic %.4f mW macros %.4f mW" $stage $leakage(Total) \
    [expr {$leakage(Total) - $leakage(Macro)}] $leakage(Macro)]
}

proc report_vt_mix {stage} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "VT MIX %s cells %d RVT %d LVT %d (%.1f%%) SLVT %d (%.1f%%)" $stage $total \
    [dict get $counts R] [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

report_leakage before
report_vt_mix before

# CLOCK NETWORK
# Every cell that a clock passes before it reaches a register or a memory, traced from the clock
# ports of all modes, whatever the case analysis selects. Clock gates pass the clock on.
set queue {}
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
}
set_mode [lindex $modes 0]
set clock_cells {}
set clock_inputs {}
set traced {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {$net eq "NULL" || [dict exists $traced [$net getName]]} continue
  dict set traced [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    set name [$inst getName]
    dict set clock_cells $name 1
    dict set clock_inputs $name [$iterm getMTerm] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# A cell where two clock branches meet is a clock switch or a test mux, and the whole unit around it
# stays as it is, its enable synchronizers included, since the switch phases have almost no margin.
set clock_units {}
dict for {name inputs} $clock_inputs {
  if {[dict size $inputs] < 2} continue
  set unit [join [lrange [split $name .] 0 end-1] .]
  if {$unit ne ""} {
    dict set clock_units $unit 1
  }
}
puts "CLOCK NETWORK [dict size $traced] nets, [dict size $clock_cells] cells, units left whole: [lsort [dict keys $clock_units]]"

proc in_clock_unit {name} {
  foreach unit [dict keys $::clock_units] {
    if {[string match $unit.* $name]} {
      return 1
    }
  }
  return 0
}

# FOOTPRINTS
# An LVT cell is only swapped for an RVT twin of the same size, pin names and pin shapes, so that
# placement and wiring stay valid. A pair that differs is refused.
proc same_footprint {lvt rvt} {
  if {[$lvt getWidth] != [$rvt getWidth] || [$lvt getHeight] != [$rvt getHeight]} {
    return 0
  }
  if {[llength [$lvt getMTerms]] != [llength [$rvt getMTerms]]} {
    return 0
  }
  foreach mterm [$lvt getMTerms] {
    set twin [$rvt findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [$twin getIoType] ne [$mterm getIoType]} {
      return 0
    }
    set a [$mterm getBBox]
    set b [$twin getBBox]
    if {[$a xMin] != [$b xMin] || [$a yMin] != [$b yMin] || [$a xMax] != [$b xMax] || [$a yMax] != [$b yMax]} {
      return 0
    }
  }
  return 1
}

# CANDIDATES
# The worst setup slack through a cell is the least slack of its pins, which the timer takes over
# every scene.
proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# On the 2.1 layout a swap to RVT added 16 ps to a cell at SS on average and at most 29 ps in 95 of
# 100 swaps, and the flow's slack lies within about 10 ps of sign-off's. A cell therefore needs about
# 40 ps to spare for one swap on its worst path. Paths that took several are undone below.
set swap_margin 40.0
set pairs {}
set refused {}
set swaps {}
set skipped {clock 0 unit 0 dont_touch 0 spare 0 slack 0 footprint 0}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_L" *] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[dict exists $clock_cells $name]} {
    dict incr skipped clock
    continue
  }
  if {[in_clock_unit $name]} {
    dict incr skipped unit
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  if {[string match ${spare_prefix}* $name]} {
    dict incr skipped spare
    continue
  }
  set lvt_name [$master getName]
  if {![dict exists $pairs $lvt_name]} {
    set rvt [$db findMaster [regsub {_L$} $lvt_name _R]]
    dict set pairs $lvt_name [expr {$rvt ne "NULL" && [same_footprint $master $rvt] ? $rvt : ""}]
    if {[dict get $pairs $lvt_name] eq ""} {
      lappend refused $lvt_name
    }
  }
  if {[dict get $pairs $lvt_name] eq ""} {
    dict incr skipped footprint
    continue
  }
  set slack [cell_slack $cell]
  if {$slack eq "" || $slack <= $swap_margin} {
    dict incr skipped slack
    continue
  }
  dict set swaps $name [list $inst $master [dict get $pairs $lvt_name] $cell]
}
puts "VT CANDIDATES [dict size $swaps] cells above $swap_margin ps, left out: $skipped"
if {[llength $refused]} {
  puts "VT REFUSED footprints differ: $refused"
}

# Latest arrival at a cell's outputs less that at its inputs (the clock pin of a register).
proc stage_delay {cell} {
  set inputs {}
  set clocks {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
    set arrival [expr {max($rise, $fall)}]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $arrival
    } elseif {[get_property $pin is_register_clock]} {
      lappend clocks $arrival
    } else {
      lappend inputs $arrival
    }
  }
  set reference [expr {[llength $clocks] ? $clocks : $inputs}]
  if {![llength $outputs] || ![llength $reference]} {
    return ""
  }
  expr {[tcl::mathfunc::max {*}$outputs] - [tcl::mathfunc::max {*}$reference]}
}

set delay_before {}
dict for {name swap} $swaps {
  dict set delay_before $name [stage_delay [lindex $swap 3]]
}

# SWAP
dict for {name swap} $swaps {
  lassign $swap inst lvt rvt
  $inst swapMaster $rvt
}

set changes {}
dict for {name before} $delay_before {
  set after [stage_delay [lindex [dict get $swaps $name] 3]]
  if {$before ne "" && $after ne ""} {
    lappend changes [expr {$after - $before}]
  }
}
if {[llength $changes]} {
  set changes [lsort -real $changes]
  puts [format "VT SWAP DELAY %d cells, mean %.1f ps, median %.1f ps, 95%% %.1f ps, worst %.1f ps" \
    [llength $changes] [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}] \
    [lindex $changes [expr {[llength $changes] / 2}]] [lindex $changes [expr {int(0.95 * [llength $changes])}]] \
    [lindex $changes end]]
}
report_scenes vt_swapped

# UNDO ON FAILING PATHS
# Setup is held to the flow-to-sign-off difference at the slow corner and hold to zero at the fast
# one. Swapped cells on a path below either go back to LVT, and the paths are timed again.
set setup_floor 10.0
set hold_floor 0.0
set path_count 20
set max_rounds 4
proc failing_swaps {} {
  global setup_floor hold_floor path_count swaps
  set found {}
  set paths [concat \
    [find_timing_paths -scenes [scenes_at slow] -path_delay max -slack_max $setup_floor \
      -group_path_count 100000 -endpoint_path_count $path_count] \
    [find_timing_paths -scenes [scenes_at fast] -path_delay min -slack_max $hold_floor \
      -group_path_count 100000 -endpoint_path_count $path_count]]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swaps $name]} {
        dict set found $name 1
      }
    }
  }
  dict keys $found
}

set undone 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set failing [failing_swaps]
  if {![llength $failing]} break
  foreach name $failing {
    lassign [dict get $swaps $name] inst lvt rvt
    $inst swapMaster $lvt
    dict unset swaps $name
  }
  incr undone [llength $failing]
  puts "VT UNDO round $round: [llength $failing] cells back to LVT"
}
if {[llength [failing_swaps]]} {
  puts "VT STOPPED swapped cells still on failing paths after $max_rounds rounds"
  exit 1
}

# SWAPS BY MASTER
set by_master {}
dict for {name swap} $swaps {
  dict incr by_master [[lindex $swap 1] getName]
}
foreach {master count} [lsort -stride 2 -integer -index 1 -decreasing $by_master] {
  puts "VT SWAPPED $master $count"
}
puts "VT SWAPPED total [dict size $swaps] cells, $undone undone"
report_leakage after_swap
report_vt_mix after

# FINAL DATABASE
global_connect
check_placement
write_db $build/vt/final.odb
write_def $build/vt/final.def
write_verilog $build/vt/final.v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/vt/final.spef
read_spef $build/vt/final.spef
report_scenes vt
report_leakage after
report_check_types -max_slew -max_capacitance -violators

check_constraints
check_macros $block
check_supplies $block 0
finish_checks vt_recover
