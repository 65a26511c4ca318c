source flow/read_design.tcl

read_db $build/placed.odb
read_sdc constraints/scan_capture.sdc
read_sdc $sdc_scan_ports
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE TREE
# The placement repair buffers scan_en as a plain fanout net, with SE pins on every level of its
# tree, and the pins nearest the port, with the least delay, are the first to miss hold in
# scan_capture. That tree goes and one built from the sinks' places takes its place: the sinks are
# halved by place, along the longer side of each group, nine times, and the groups of levels 0, 3,
# 6 and 9 get a buffer at the centre of their sinks, so that every sink is four buffers below the
# port buffer.
set tree_levels {0 3 6 9}
set tree_masters {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set port_master BUFx4_ASAP7_75t_R

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# OLD TREE
# Repair may put inverter pairs on the net as well as buffers. Every SE pin must lie behind an even
# number of inverters, since the new tree drives them all with scan_en itself.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set old_buffers {}
set sinks {}
set pending [list $port_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]
    } elseif {$inverted} {
      puts "SCANEN [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      exit 1
    } else {
      lappend sinks $iterm
    }
  }
}

# Every sink must be the SE pin of a scan flop or a clock gate.
set kinds {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin ne "SE" || ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "SCANEN scan_en reaches [[$iterm getInst] getName]/$pin, which is no SE pin"
    exit 1
  }
  dict incr kinds [regsub {x.*$} [$master getName] ""]
}
puts "SCANEN old tree: [llength $old_buffers] buffers, [llength $sinks] SE pins ($kinds)"

# GROUPS
# A group is a list of {x y iterm}. Each level halves every group of the last one, so that group i
# of a level holds groups 2i and 2i+1 of the next.
proc centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

proc halve {members} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

set members {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend members [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set groups(0) [list $members]
for {set level 1} {$level <= [lindex $tree_levels end]} {incr level} {
  set groups($level) {}
  foreach group $groups([expr {$level - 1}]) {
    lappend groups($level) {*}[halve $group]
  }
}

# NEW TREE
# The port buffer stands at the pin and drives the root. Each buffer drives the buffers of its
# groups on the next buffered level, and the last level drives the sinks.
set tree_cells {}
set tree_nets {}
foreach level $tree_levels master $tree_masters {
  set index 0
  foreach group $groups($level) {
    set name scan_enable_${level}_$index
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[centre $group]
    $inst setPlacementStatus PLACED
    dict set tree_nets $level $index $net
    dict set tree_cells $level $index $inst
    incr index
  }
}

foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set port_buffer [odb::dbInst_create $block [$db findMaster $port_master] port_buffer_scan_en]
set root_net [odb::dbNet_create $block scan_en_buffered]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set pin_box [$port getBBox]
$port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$port_buffer setPlacementStatus PLACED

[[dict get $tree_cells 0 0] findITerm A] connect $root_net
foreach parent [lrange $tree_levels 0 end-1] child [lrange $tree_levels 1 end] {
  set ratio [expr {1 << ($child - $parent)}]
  dict for {index inst} [dict get $tree_cells $child] {
    [$inst findITerm A] connect [dict get $tree_nets $parent [expr {$index / $ratio}]]
  }
}
set leaf [lindex $tree_levels end]
set index 0
foreach group $groups($leaf) {
  set net [dict get $tree_nets $leaf $index]
  foreach member $group {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}

# LEGALIZE
detailed_placement
check_placement
global_connect

# HELD FROM REPAIR
# The later stages repair in all four modes. The tree's cells and nets are don't-touch, so that the
# repair in scan_capture, the only mode that leaves scan_en free, neither resizes nor rebuffers them.
set held_cells [list $port_buffer]
set held_nets [list $port_net $root_net]
dict for {level cells} $tree_cells {
  dict for {index inst} $cells {
    lappend held_cells $inst
    lappend held_nets [dict get $tree_nets $level $index]
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

write_db $build/scan_enable.odb
write_def $build/scan_enable.def

# REPORTS
# The tree level by level, then the slack at the SE pins in scan_capture, with ideal clocks, so
# only an estimate until the clock trees stand.
set reached 0
set level_nets [list $root_net]
set level 0
while {[llength $level_nets]} {
  set next {}
  set fanouts {}
  set masters {}
  foreach net $level_nets {
    set loads [loads_of $net]
    lappend fanouts [llength $loads]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
        dict incr masters [[$inst getMaster] getName]
      } else {
        incr reached
      }
    }
  }
  if {[llength $next]} {
    puts [format "SCANEN level %d | buffers %d | %s" $level [llength $next] \
      [join [lmap {master count} $masters {format "%s %d" $master $count}] ", "]]
  } else {
    puts [format "SCANEN leaves | SE pins per leaf max %d min %d" [tcl::mathfunc::max {*}$fanouts] \
      [tcl::mathfunc::min {*}$fanouts]]
  }
  set level_nets $next
  incr level
}
puts [format "SCANEN new tree: %d buffers and the port buffer, %d SE pins of %d reached, %d old buffers removed" \
  [expr {[llength $held_cells] - 1}] $reached [llength $sinks] [llength $old_buffers]]

estimate_parasitics -placement
set se_pins [get_pins [lmap iterm $sinks {string cat [[$iterm getInst] getName] /SE}]]
foreach check {max min} name {setup hold} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -to $se_pins -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    puts "SCANEN $name at the SE pins: no path"
    continue
  }
  puts [format "SCANEN %s at the SE pins, scan_capture, ideal clocks: worst %.1f ps at %s" $name \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# CHECKS
source flow/checks.tcl
if {$reached != [llength $sinks]} {
  lappend ::check_failures "the new tree reaches $reached of [llength $sinks] SE pins"
}
check_constraints
check_macros $block
check_supplies $block 1
finish_checks scan_enable
