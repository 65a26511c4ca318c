source flow/read_design.tcl

read_db $build/scan_enable.odb
read_sdc $sdc_main
read_sdc $sdc_scan_ports
source $platform/setRC.tcl
set block [ord::get_db_block]
file mkdir $build/cts

# CLOCK WIRES
# The trunks run on M6 and M7, so the platform's clock wire value, which is a mix of the low layers,
# would overstate the tree's delay. M5 stands for the leaves and the lower trunk.
set_wire_rc -clock -layer M5

# CLOCK SWITCHES
# The two gates and the OR of each clock switch go against the east side of the PLL keep-out, next
# to the clock pins and their test muxes, so that each front-end tree starts there. The up switch
# takes the lower place, as the up front ends fill the south half.
set dbu [$block getDefUnits]
set switch_places {up 6.0 dn 18.0}
foreach {side y} $switch_places {
  set x [expr {$keepout_size + 1.0}]
  foreach name [list u_switch_$side.u_gate_word.u_icg u_switch_$side.u_gate_ls.u_icg u_switch_$side.u_or] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts.tcl: no instance $name"
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 0.5}]
  }
}
detailed_placement

# SRAM CLOCK PINS
# The memories are taken off their clock nets while the tree is built, because the builder would
# put them on a tree of their own, clocked apart from the registers that feed them. Their launching
# registers are noted here, while the nets are still whole.
set macro_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  set starts {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $pin is_clock] && [get_full_name [get_cells -of_objects $pin]] ne ""} {
      lappend starts [get_full_name $pin]
    }
  }
  dict set macro_sources $name [list [[$clock_pin getNet] getName] $starts]
  $clock_pin disconnect
}

# TREES
# Skew is aimed at half of the limit, to leave room for repair and routing. LVT buffers keep the
# insertion delay of the far corner under the budget.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_skew 40
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $tree_skew \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# MEMORIES ON THE REGISTER TREE
# Each memory goes back on a leaf of its own clock net's tree, so that it is clocked with the
# registers that launch its inputs and these need few hold buffers. Of the leaves within a few
# picoseconds of their arrival, the one nearest the memory's clock pin is taken, to keep its wire
# and slew short.
set arrival_window 10.0
set sram_buffer BUFx12f_ASAP7_75t_L

proc leaf_nets {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [$driver getAvgXY] found driver_x driver_y
      return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
  }
  return 1e12
}

estimate_parasitics -placement
set hung {}
set macro_count 0
dict for {name entry} $macro_sources {
  lassign $entry net_name starts
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set target [mean_arrival $starts]
  set choices {}
  foreach leaf [leaf_nets $net_name] {
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[[$iterm getInst] getName]/CLK"
      }
    }
    set arrival [mean_arrival $sinks]
    if {$arrival eq ""} continue
    set gap [expr {$target eq "" ? 0.0 : abs($arrival - $target)}]
    lappend choices [list $leaf $gap [distance $clock_pin $leaf]]
  }
  set best ""
  foreach choice [lsort -real -index 2 $choices] {
    if {[lindex $choice 1] <= $arrival_window} {
      set best $choice
      break
    }
  }
  if {$best eq "" && [llength $choices]} {
    set best [lindex [lsort -real -index 1 $choices] 0]
  }
  if {$best eq ""} {
    set best [list [$block findNet $net_name] 0.0 0.0]
  }
  lassign $best net gap length

  # The memory's 25 fF and its wire would slow the leaf and come late, so the memory gets a buffer
  # of its own beside its pin, driven from the net ahead of the leaf buffer.
  set leaf_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
    $clock_pin connect $parent
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell $sram_buffer -net [$parent getName] \
      -load_pins [get_pins $name/clk] -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_sram_$macro_count -net_name clknet_sram_$macro_count
    set net [$clock_pin getNet]
  } else {
    $clock_pin connect $net
  }
  incr macro_count
  lappend hung [format "%s on %s, launch at %s ps, leaf %.1f ps apart, %.1f um away" \
    $name [$net getName] $target $gap [expr {$length / double($dbu)}]]
}
foreach line $hung {
  puts "SRAM CLOCK $line"
}

# LEGALIZE
detailed_placement
check_placement
global_connect

write_db $build/cts/tree.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SINKS
# The spare flops have their clock pins tied, so no tree may reach one.
source flow/spares.tcl
set spare_sinks {}
foreach clock [all_clocks] {
  set pins [lmap pin [all_registers -clock [get_name $clock] -clock_pins] {get_full_name $pin}]
  set spares [lsearch -all -inline -glob $pins ${spare_prefix}*]
  lappend spare_sinks {*}$spares
  puts "CLOCK SINKS [get_name $clock] | register clock pins [llength $pins] | spare [llength $spares]"
}
if {[llength $spare_sinks]} {
  puts "CLOCK spare flops on a clock tree: [lrange $spare_sinks 0 9]"
  exit 1
}
