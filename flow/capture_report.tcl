source flow/read_design.tcl

set mode $::env(REPORT_MODE)
set out $::env(REPORT_OUT)
set label "$mode $lib_corner"
file mkdir [file dirname $out]

# LAYOUT AND CONSTRAINTS
# The port budgets count from the tree's mean arrival, which the constraints look up as they are
# read, so the parasitics come first. The constraints then set loads on the ports, which are timed
# only once the parasitics are read again.
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc $sdc_scan_ports
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

# Drivers that the extraction left without parasitics, which would time too early.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
    lappend unannotated $name
  }
}
puts [format "ANNOTATION %s | unannotated drivers %d | %s" $label [llength $unannotated] [lrange $unannotated 0 4]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc failing {paths} {
  set count 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr count
    }
  }
  return $count
}

# CLOCK TREES
# A register belongs to the tree whose root is the first cell on its clock path, going back from
# the clock pin, that is neither a buffer, an inverter nor a clock gate: the core_clk port, a test
# multiplexer or the OR of a clock switch.
proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      switch -regexp -matchvar match -- [$cell getName] {
        {^u_tmux_ring\.} { return ring }
        {^u_tmux_ls\.} { return ls }
        {^u_tmux_wclk_(dn|up)\.} { return word_[lindex $match 1] }
        {^u_switch_(dn|up)\.u_or$} { return fe_[lindex $match 1] }
        default { return [$cell getName] }
      }
    }
  }
  return ""
}

# Clock and D pins of every register by tree. The SRAMs and clock gates are left out.
set trees {}
set register_tree {}
set all_d_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set tree [tree_of $inst]
  if {$tree eq ""} continue
  set name [$inst getName]
  dict set register_tree $name $tree
  dict lappend clock_pins $tree [get_pins $name/CLK]
  if {[$inst findITerm D] ne "NULL"} {
    dict lappend data_pins $tree [get_pins $name/D]
    lappend all_d_pins $name/D
  }
  dict incr trees $tree
}
foreach tree [lsort [dict keys $trees]] {
  set data 0
  if {[dict exists $data_pins $tree]} {
    set data [llength [dict get $data_pins $tree]]
  }
  puts [format "TREE %s | %s | registers %d | D pins %d" $label $tree [dict get $trees $tree] $data]
}

# D PATHS BETWEEN TREES
# For each pair of trees, the D pins of the second that a register of the first reaches, with the
# worst setup and hold slack among them. The worst path of each pair across trees is written out in
# full, with the timing arcs from the clock pin to D of its capturing flop.
set paths_file [open $out.paths.rpt w]
foreach from [lsort [dict keys $clock_pins]] {
  foreach to [lsort [dict keys $data_pins]] {
    set line [format "CROSS %s | %s > %s" $label $from $to]
    foreach check {max min} {
      set paths [find_timing_paths -from [dict get $clock_pins $from] -to [dict get $data_pins $to] \
        -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      if {![llength $paths]} {
        append line " | $kind none"
        continue
      }
      set worst [worst_of $paths]
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      append line [format " | %s %d ends, worst %.1f ps" $kind [llength $paths] [get_property $worst slack]]
      if {$from ne $to} {
        append line " ($start > $end)"
        puts $paths_file "# $label $kind $from > $to"
        with_output_to_variable text [list report_checks -path_delay $check -from [get_pins $start] \
          -to [get_pins $end] -format full_clock_expanded -fields {slew cap fanout} -digits 1]
        puts $paths_file $text
        with_output_to_variable text [list report_edges -from [get_pins [file dirname $end]/CLK] -to [get_pins $end]]
        puts $paths_file $text
      }
    }
    puts $line
  }
}
close $paths_file

# WORST SLACK AT EVERY D PIN
# One line per D pin: setup and hold slack in ps, or none where no path ends there. Two modes are
# compared on these files.
set slack_max {}
set slack_min {}
set d_pins [get_pins $all_d_pins]
foreach check {max min} {
  foreach path [find_timing_paths -to $d_pins -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slack_$check [get_full_name [get_property $path endpoint]] \
      [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
set table [open $out.d_slack.tsv w]
puts $table "pin\tsetup_ps\thold_ps\tsetup_start\thold_start"
set untimed {0 0}
foreach name [lsort [lmap pin $d_pins {get_full_name $pin}]] {
  set row [list $name]
  set starts {}
  foreach check {max min} index {0 1} {
    if {[dict exists [set slack_$check] $name]} {
      lassign [dict get [set slack_$check] $name] slack start
      lappend row [format %.3f $slack]
      lappend starts $start
    } else {
      lappend row none
      lappend starts -
      lset untimed $index [expr {[lindex $untimed $index] + 1}]
    }
  }
  puts $table [join [concat $row $starts] \t]
}
close $table
puts [format "DPINS %s | %d D pins | setup untimed %d | hold untimed %d" $label [llength $d_pins] {*}$untimed]

# SCAN ENABLE NET
# The net from the scan_en port, level by level through its buffers. A level holds the buffers whose
# input is driven from the level above, and the port buffer is level 0.
set enable_net [[$block findBTerm scan_en] getNet]
set level_nets [list $enable_net]
set level -1
set se_flops {}
set se_gates {}
set other_loads {}
set buffer_count 0
while {[llength $level_nets]} {
  set next {}
  set masters {}
  set fanouts {}
  foreach net $level_nets {
    if {$level >= 0} {
      dict incr masters [[[[driver_of $net] getInst] getMaster] getName]
      lappend fanouts [llength [loads_of $net]]
    }
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SE" && [string match SDFH* $master]} {
        lappend se_flops [$inst getName]
      } elseif {$pin eq "SE" && [string match ICG* $master]} {
        lappend se_gates [$inst getName]
      } else {
        lappend other_loads "[$inst getName]/$pin"
      }
    }
  }
  if {$level < 0} {
    puts [format "SCANEN %s | port | loads %d" $label [llength [loads_of $enable_net]]]
  } else {
    set mix [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}] ", "]
    puts [format "SCANEN %s | level %d | buffers %d | fanout max %d mean %.1f | %s" $label $level \
      [llength $fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] $mix]
    incr buffer_count [llength $fanouts]
  }
  set level_nets $next
  incr level
}
puts [format "SCANEN %s | buffers %d in %d levels | flop SE pins %d | clock gate SE pins %d | other loads %d %s" \
  $label $buffer_count $level [llength $se_flops] [llength $se_gates] [llength $other_loads] \
  [lrange $other_loads 0 4]]

# SLEW, DELAY AND SLACK AT THE ENABLE PINS
# Delays count from the port's own arrival, late to late and early to early. While case analysis
# holds scan_en, no edge reaches the pins and nothing is timed.
proc pin_values {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  return $values
}

proc spread {values} {
  format "min %.1f max %.1f mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set port_pin [get_ports scan_en]
set port_late [pin_values $port_pin arrival_max]
if {![llength $port_late]} {
  puts [format "SCANEN %s | held by case analysis, no edge reaches the enable pins" $label]
  exit 0
}
set port_late [tcl::mathfunc::max {*}$port_late]
set port_early [tcl::mathfunc::min {*}[pin_values $port_pin arrival_min]]
set paths_file [open $out.scan_en.rpt w]
foreach {kind insts} [list flop $se_flops gate $se_gates] {
  set slews {}
  set late {}
  set early {}
  set pins [get_pins [lmap name $insts {string cat $name /SE}]]
  foreach pin $pins {
    set slew [pin_values $pin slew_max]
    if {![llength $slew]} continue
    lappend slews [tcl::mathfunc::max {*}$slew]
    lappend late [expr {[tcl::mathfunc::max {*}[pin_values $pin arrival_max]] - $port_late}]
    lappend early [expr {[tcl::mathfunc::min {*}[pin_values $pin arrival_min]] - $port_early}]
  }
  if {![llength $slews]} {
    puts [format "SCANEN %s | %s SE | no edge reaches the pins" $label $kind]
    continue
  }
  puts [format "SCANEN %s | %s SE | pins %d | slew %s ps" $label $kind [llength $slews] [spread $slews]]
  puts [format "SCANEN %s | %s SE | late delay from port %s ps" $label $kind [spread $late]]
  puts [format "SCANEN %s | %s SE | early delay from port %s ps" $label $kind [spread $early]]
  foreach check {max min} {
    set paths [find_timing_paths -from $port_pin -to $pins -path_delay $check \
      -group_path_count 1000000 -endpoint_path_count 1]
    set check_name [expr {$check eq "max" ? "setup" : "hold"}]
    if {![llength $paths]} {
      puts [format "SCANEN %s | %s SE | %s none" $label $kind $check_name]
      continue
    }
    set worst [worst_of $paths]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "SCANEN %s | %s SE | %s %d ends, %d failing, worst %.1f ps at %s" $label $kind $check_name \
      [llength $paths] [failing $paths] [get_property $worst slack] $end]
    puts $paths_file "# $label $check_name $kind SE"
    with_output_to_variable text [list report_checks -path_delay $check -from $port_pin -to [get_pins $end] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    puts $paths_file $text
  }
}
close $paths_file

# Enable slack of the flops by clock tree.
foreach tree [lsort [dict keys $trees]] {
  set names {}
  foreach name $se_flops {
    if {[dict exists $register_tree $name] && [dict get $register_tree $name] eq $tree} {
      lappend names $name/SE
    }
  }
  if {![llength $names]} continue
  set line [format "SCANEN %s | flop SE on %s | pins %d" $label $tree [llength $names]]
  foreach check {max min} {
    set paths [find_timing_paths -from $port_pin -to [get_pins $names] -path_delay $check \
      -group_path_count 1000000 -endpoint_path_count 1]
    set check_name [expr {$check eq "max" ? "setup" : "hold"}]
    if {![llength $paths]} {
      append line " | $check_name none"
      continue
    }
    append line [format " | %s worst %.1f ps, %d failing" $check_name [get_property [worst_of $paths] slack] \
      [failing $paths]]
  }
  puts $line
}
