# SCAN ENABLE TREE
# The router built the scan_en net as a fanout repair while case analysis held it in every mode it
# repairs in, so its tree has sinks on every one of its 22 levels, and the nine SE pins on the port
# buffer's own net miss hold in the capture mode. The old tree goes and a new one takes its place:
# the sinks are split in halves by place, along the longer side of each group, nine times, and each
# group gets a buffer at the centre of its sinks. Every sink is then four buffers below the port
# buffer, whose place and net stay.
set tree_levels {0 3 6 9}
set tree_masters {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

# OLD TREE
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [loads_of $port_net]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  puts "ECO scan_en does not drive a single port buffer"
  exit 1
}
set root_net [[$port_buffer findITerm Y] getNet]

set old_buffers {}
set sinks {}
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}

# Every sink must be a scan flop's or a clock gate's SE pin.
set kinds {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin ne "SE" || ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "ECO scan_en reaches [[$iterm getInst] getName]/$pin, which is no SE pin"
    exit 1
  }
  dict incr kinds [regsub {x.*$} [$master getName] ""]
}
puts "ECO scan_en: [llength $old_buffers] buffers, [llength $sinks] SE pins ($kinds)"

# GROUPS
# A group is a list of {x y item}. Each level halves every group of the last one, so that group i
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
# One buffer for each group of a buffered level, at the centre of the group's sinks. The port
# buffer drives the root; each buffer drives the buffers of the groups below it on the next
# buffered level, and the last level drives the sinks.
set tree_nets {}
foreach level $tree_levels master $tree_masters {
  set index 0
  foreach group $groups($level) {
    set name ${eco_prefix}scan_enable_${level}_$index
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

# OLD BUFFERS OUT
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ECO scan_en: [llength $old_buffers] old buffers removed"

# CONNECTIONS
[[dict get $tree_cells 0 0] findITerm A] connect $root_net
foreach parent [lrange $tree_levels 0 end-1] child [lrange $tree_levels 1 end] {
  set ratio [expr {1 << ($child - $parent)}]
  dict for {index inst} [dict get $tree_cells $child] {
    [$inst findITerm A] connect [dict get $tree_nets $parent [expr {$index / $ratio}]]
  }
}
set leaf [lindex $tree_levels end]
set index 0
set largest 0
foreach group $groups($leaf) {
  set net [dict get $tree_nets $leaf $index]
  foreach member $group {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  set largest [expr {max($largest, [llength $group])}]
  incr index
}
puts "ECO scan_en: [dict size [dict get $tree_cells $leaf]] leaf buffers, at most $largest SE pins each"
