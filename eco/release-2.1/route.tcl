source flow/settings.tcl

set platform [file join $::env(FLOW_HOME) platforms asap7]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# SCRATCH SESSION
# The router moves neighbours and clock trunks in an incremental route, so this session routes the
# ECO nets alone. Every other net is made special with its own shapes, which the router then
# treats as fixed metal, and only the ECO nets' wiring leaves the session.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $build/netlist.def
set block [ord::get_db_block]

set eco_nets {}
set file [open $build/eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set eco_nets $name 1
}
close $file

# The net on the pin named in FLOW_ECO_REROUTE_PIN (INSTANCE/PIN) loses its wiring and is routed
# here too, without being an ECO net, so that the splice can be seen to stop on it.
set reroute {}
if {[info exists ::env(FLOW_ECO_REROUTE_PIN)]} {
  set pin_name $::env(FLOW_ECO_REROUTE_PIN)
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set reroute [[[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet] getName]
  puts "ECO rerouting $reroute as well, which is not an ECO net"
}

# BRANCHES
# A net that only gains loads keeps its wiring. Each new load is routed as a branch net of its own
# to the nearest old load, whose pin leaves the held net for the branch. The held net's shapes on
# M1, V1 and M2 over that load's cell are left out here, so that the router can reach its pin;
# the splice puts the old wiring back whole and adds the branch to it.
set branches {}
set clear {}
set taken {}
set file [open $build/eco_branches.txt]
set index 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name inst_name pin
  set net [$block findNet $name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "branch $line: no such net or instance"
  }
  set new_load [$inst findITerm $pin]
  set origin [$inst getLocation]
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $new_load || [lsearch -exact $taken $iterm] >= 0} continue
    if {[string match eco03_* [[$iterm getInst] getName]]} continue
    set where [[$iterm getInst] getLocation]
    set gap [expr {abs([lindex $where 0] - [lindex $origin 0]) + abs([lindex $where 1] - [lindex $origin 1])}]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $iterm]
    }
  }
  if {![llength $best]} {
    error "branch $line: the net has no old load to join"
  }
  set old_load [lindex $best 1]
  lappend taken $old_load
  set branch [odb::dbNet_create $block eco03_branch_$index]
  $new_load disconnect
  $new_load connect $branch
  $old_load disconnect
  $old_load connect $branch
  set box [[$old_load getInst] getBBox]
  dict lappend clear $name [list [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] \
    [expr {[$box yMax] + 300}]]
  lappend branches [list eco03_branch_$index $name [[$old_load getInst] getName] [[$old_load getMTerm] getName]]
  puts "ECO branch eco03_branch_$index of $name: $inst_name/$pin to [[$old_load getInst] getName]/[[$old_load getMTerm] getName], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um"
  incr index
}
close $file
set out [open $build/branches.txt w]
puts $out [join $branches "\n"]
close $out

proc cleared {boxes shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layer [[$via getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni {M1 M2}} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
      return 1
    }
  }
  return 0
}

# HELD NETS
set held 0
set left_out 0
set shapes 0
set routed 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  set boxes {}
  if {[dict exists $clear $name]} {
    set boxes [dict get $clear $name]
  } elseif {[dict exists $eco_nets $name] || [lsearch -exact $reroute $name] >= 0} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr routed
    continue
  }
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[llength $boxes] && [cleared $boxes $shape]} {
      incr left_out
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO held $held nets as special ($shapes shapes, $left_out left out over branch loads), routing $routed and [llength $branches] branches"

# ROUTE
# The ECO nets keep to a fixed range of layers, so that the masks above it stay as they were.
set bottom_layer [lindex [split $::env(FLOW_ECO_LAYERS) -] 0]
set top_layer [lindex [split $::env(FLOW_ECO_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/scratch_drc.rpt -verbose 1
write_def $build/scratch.def
