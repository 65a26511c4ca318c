# SCAN STITCHING
# The scan flops are cut into chains of equal length in an order that follows each clock tree
# through the die. Where a chain passes from one tree to another, a lockup latch on the launching
# tree holds the bit for half a cycle. Every such passage has a core_clk flop on one side, so that
# in the functional modes a lockup path is either timed within related clocks or bounded by the
# crossing constraints between core_clk and the other clock. A chain never ends on the first stage
# of a synchronizer.

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock tree of a flop is the net at which its clock leaves the last gate that is neither a
# buffer, an inverter nor a clock gate, or the clock port.
proc clock_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      return [$net getName]
    }
    set next [$input getNet]
    if {$next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# A first synchronizer stage takes its data from a flop on another clock tree, through at most
# three gates (its synchronous reset, buffers that placement has added). Flops that load data
# across a crossing count too, which costs nothing but a place in the order.
proc is_first_stage {inst root_of} {
  set root [dict get $root_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [driver_iterm $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {[$clock_pin getNet] ne "NULL" && [clock_root [$clock_pin getNet]] ne $root} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  return 0
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that drove a net whose loads are gone, back to the first net
# that still has a load. Left in place, the port's old net keeps a driver under the port's name.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input "NULL"
    set input_pin [$inst findITerm A]
    if {$input_pin ne "NULL"} {
      set input [$input_pin getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Every run of flops on a tree other than core_clk is entered from a core_clk flop, the one of the
# chain nearest to the run's first flop that is no first stage and does not end the chain. Between
# two such runs this adds a core_clk flop. The lockup latch of a core_clk flop opens half a cycle
# before a front-end flop captures in func_ls, so the long wire goes ahead of the latch.
proc enter_trees_from_core {members root_of core_root} {
  set anchors {}
  for {set index 1} {$index < [llength $members]} {incr index} {
    set next [lindex $members $index]
    set next_root [dict get $root_of [$next getName]]
    set root [dict get $root_of [[lindex $members [expr {$index - 1}]] getName]]
    if {$next_root eq $core_root || $root eq $next_root} continue
    lassign [$next getLocation] x y
    set candidates {}
    set last_index [expr {[llength $members] - 1}]
    for {set candidate 1} {$candidate < $last_index} {incr candidate} {
      set inst [lindex $members $candidate]
      if {[dict get $root_of [$inst getName]] ne $core_root || [lsearch -exact $anchors $inst] >= 0} continue
      lassign [$inst getLocation] cx cy
      lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
    }
    set best -1
    foreach entry [lsort -integer -index 0 $candidates] {
      if {![is_first_stage [lindex $members [lindex $entry 1]] $root_of]} {
        set best [lindex $entry 1]
        break
      }
    }
    if {$best < 0} {
      puts "SCAN no core_clk flop left to enter the tree of [$next getName]"
      continue
    }
    set anchor [lindex $members $best]
    lappend anchors $anchor
    if {$best == $index - 1} continue
    set members [lreplace $members $best $best]
    if {$best < $index} {
      incr index -1
    }
    set members [linsert $members $index $anchor]
    incr index
  }
  return $members
}

# Orders flops in bands of the given height, west to east and east to west in turn.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Moves a flop that is no first stage to the end of a tree's order, so that the tree's last flop
# may feed a lockup latch.
proc end_off_first_stage {order root_of} {
  if {![llength $order] || ![is_first_stage [lindex $order end] $root_of]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![is_first_stage $inst $root_of]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  return $order
}

proc stitch_scan_chains {block count} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set band [expr {10 * $dbu}]

  # FLOPS BY TREE
  set core_root [[$block findBTerm core_clk] getNet]
  set core_root [$core_root getName]
  set trees {}
  set root_of {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend trees $root $inst
    dict set root_of [$inst getName] $root
  }

  # ORDER
  # The other trees go west to east by their mean x, each walked in bands of 10 um with the
  # direction of travel turning at every band, and so is the core_clk tree. Every chain takes a
  # share of both and wraps its share of the other trees in core_clk flops, so that it starts and
  # ends on the clock that times the scan ports.
  set ranked {}
  dict for {root insts} $trees {
    if {$root eq $core_root} continue
    set sum 0
    foreach inst $insts {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend ranked [list [expr {$sum / [llength $insts]}] $root]
  }
  set others {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend others {*}[end_off_first_stage [serpentine [dict get $trees [lindex $entry 1]] $band] $root_of]
  }
  set core [serpentine [dict get $trees $core_root] $band]

  # CHAINS
  # The shares of the other trees are cut where the flop before the cut is no first stage, and
  # the core_clk shares make up the difference, so that the chains stay within one flop.
  set other_total [llength $others]
  set total [expr {$other_total + [llength $core]}]
  set cuts [list 0]
  for {set chain 1} {$chain < $count} {incr chain} {
    set cut [expr {$chain * $other_total / $count}]
    while {$cut > [lindex $cuts end] + 1 && [is_first_stage [lindex $others [expr {$cut - 1}]] $root_of]} {
      incr cut -1
    }
    lappend cuts $cut
  }
  lappend cuts $other_total
  set core_start 0
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
  set and_master [$db findMaster AND2x2_ASAP7_75t_R]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
  set test_mode_net [[$block findBTerm test_mode] getNet]
  set lockups 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set other_share [lrange $others [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    set length [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
    set core_end [expr {$core_start + $length - [llength $other_share]}]
    set core_share [lrange $core $core_start [expr {$core_end - 1}]]
    set core_start $core_end
    set half [expr {[llength $core_share] / 2}]
    set members [concat [lrange $core_share 0 [expr {$half - 1}]] $other_share [lrange $core_share $half end]]
    set members [enter_trees_from_core $members $root_of $core_root]

    # The flop before a lockup latch or the scan output must not be the first stage of a
    # synchronizer, which may feed its second stage alone. It trades places with an earlier flop
    # of its own run on the same tree.
    set last_index [expr {[llength $members] - 1}]
    for {set index 0} {$index <= $last_index} {incr index} {
      set inst [lindex $members $index]
      set root [dict get $root_of [$inst getName]]
      if {$index < $last_index && [dict get $root_of [[lindex $members [expr {$index + 1}]] getName]] eq $root} continue
      if {![is_first_stage $inst $root_of]} continue
      for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
        set other [lindex $members $earlier]
        if {[dict get $root_of [$other getName]] ne $root} break
        if {![is_first_stage $other $root_of]} {
          lset members $earlier $inst
          lset members $index $other
          break
        }
      }
    }
    lappend lengths [llength $members]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [dict get $root_of [$previous getName]] ne [dict get $root_of [$inst getName]]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
      set previous $inst
    }

    # The scan output is the chain's last bit ANDed with test_mode, so that it stays low in the
    # functional modes, where the last flop may hold an unknown value after reset. A buffer
    # drives the port.
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $net

    # The RTL ties the scan output low, through buffers that synthesis adds. The tie and its
    # buffers go before the chain takes the port, or two drivers would meet on its old net.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    if {$tie_net ne "NULL"} {
      $output disconnect
      remove_dead_drivers $tie_net
    }
    $output connect $net
    $buffer setDoNotTouch 1
  }
  puts "SCAN chains [join $lengths { }] flops, $lockups lockup latches, [dict size $trees] clock trees"
  return $lengths
}
