# SCAN REORDER BY CLOCK LEAF
# The chains are stitched before the clock trees exist, in bands across the die, so neighbours in a
# chain often hang on different leaves of one tree, and the skew between leaves then needs hold
# buffers on the shift path. Once the trees are built, the flops inside each run of a chain on one
# tree are gathered by the net that clocks them, leaf after leaf in the order in which the leaves
# were first met. The first and last flop of every run keep their places, so lockup latches, the
# scan output gates and the rule against ending on a synchronizer's first stage are untouched.

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The next element of a chain from a net: the scan pin that the net reaches, directly or through
# buffers and pairs of inverters that repair has put on the net, and those cells. No scan pin, more
# than one, or one behind an odd number of inverters stops the reorder of the chain.
proc scan_step {net} {
  set found {}
  set queue [list [list $net {} 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current path inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI")
          || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
          || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        if {$inverted} {
          return {}
        }
        lappend found [list $iterm $path]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && [llength $path] < 8} {
        set flip [string match INV* $master]
        lappend queue [list [[$inst findITerm Y] getNet] [concat $path [list $inst]] [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc root_of_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [reorder_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$cell findITerm A]
    } else {
      break
    }
    if {[$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  $net getName
}

# Removes the buffers of an old link whose output has no load left.
proc drop_link_buffers {buffers} {
  foreach inst [lreverse $buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$output getBTerms]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc reorder_scan_chains {block count} {
  set moved_total 0
  set links_before 0
  set links_after 0
  for {set chain 0} {$chain < $count} {incr chain} {
    # WALK
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      set step [scan_step $net]
      if {$step eq ""} {
        puts "SCAN REORDER chain $chain left as it is: no single scan path after [$net getName]"
        set elements {}
        break
      }
      lassign $step iterm buffers
      set inst [$iterm getInst]
      lappend elements [list $inst $buffers]
      if {[string match scan_out_gate_* [$inst getName]]} break
      set output [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
      set net [[$inst findITerm $output] getNet]
    }
    if {![llength $elements]} continue

    # RUNS
    # A run is a stretch of flops on one tree between lockup latches or the chain's ends.
    set runs {}
    set run {}
    set run_root ""
    foreach element $elements {
      set inst [lindex $element 0]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        if {[llength $run]} {
          lappend runs $run
        }
        set run {}
        set run_root ""
        continue
      }
      set root [root_of_flop $inst]
      if {$root ne $run_root && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set run_root $root
      lappend run $element
    }
    if {[llength $run]} {
      lappend runs $run
    }

    foreach run $runs {
      if {[llength $run] < 4} continue
      set interior [lrange $run 1 end-1]
      set leaves {}
      foreach element $interior {
        dict lappend leaves [leaf_of [lindex $element 0]] $element
      }
      set order [list [lindex $run 0]]
      dict for {leaf members} $leaves {
        lappend order {*}$members
      }
      lappend order [lindex $run end]

      for {set index 1} {$index < [llength $run]} {incr index} {
        if {[leaf_of [lindex $run $index 0]] ne [leaf_of [lindex $run [expr {$index - 1}] 0]]} {
          incr links_before
        }
        if {[leaf_of [lindex $order $index 0]] ne [leaf_of [lindex $order [expr {$index - 1}] 0]]} {
          incr links_after
        }
      }

      # RECONNECT
      # Each interior flop and the run's last flop take their scan input from the flop now ahead
      # of them. The old links' buffers go once nothing loads them.
      for {set index 1} {$index < [llength $order]} {incr index} {
        lassign [lindex $order $index] inst buffers
        lassign [lindex $order [expr {$index - 1}]] previous
        set source [[$previous findITerm QN] getNet]
        set pin [$inst findITerm SI]
        if {[$pin getNet] eq $source} continue
        $pin disconnect
        $pin connect $source
        drop_link_buffers $buffers
        incr moved_total
      }
    }
  }
  puts "SCAN REORDER $moved_total scan inputs moved, links between leaves $links_before before, $links_after after"
}
