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

# HELD NETS
set held 0
set shapes 0
set routed 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $eco_nets $name] || [lsearch -exact $reroute $name] >= 0} {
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
puts "ECO held $held nets as special ($shapes shapes), routing $routed"

# ROUTE
# The ECO nets keep to a fixed range of layers, so that the masks above it stay as they were.
set bottom_layer [lindex [split $::env(FLOW_ECO_LAYERS) -] 0]
set top_layer [lindex [split $::env(FLOW_ECO_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/scratch_drc.rpt -verbose 1
write_def $build/scratch.def
