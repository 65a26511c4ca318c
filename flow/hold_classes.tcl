source flow/read_design.tcl

read_db $::env(FLOW_HOLD_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# The clock tree of a register: the net where its clock leaves the last gate that is neither a
# buffer, an inverter nor a clock gate.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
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
    if {[$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc tree_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  clock_root [$clock getNet]
}

# START AND END OF EACH HOLD CHAIN
# From a hold buffer, back through other hold buffers and plain buffers to the launching register
# or port, and forward through hold buffers to the capturing pins.
proc chain_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set source [$driver getInst]
    if {[is_hold $source] || [regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      set inst $source
      continue
    }
    return [list inst $source]
  }
}

proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    foreach term [$net getBTerms] {
      lappend ends [list port [$term getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# CLASS
# Scan shift paths end on SI, and sign-off times them in scan_shift alone. The other classes are
# timed in every mode.
proc class_of {start ends} {
  lassign $start start_kind start_object
  if {$start_kind eq "port"} {
    if {[string match phy_* $start_object]} {
      return phy_inputs
    }
    return other_inputs
  }
  set classes {}
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      lappend classes outputs
      continue
    }
    set load [$object getInst]
    set pin [[$object getMTerm] getName]
    if {$pin eq "SI"} {
      set kind scan_in
      if {$start_kind eq "inst"} {
        set from [tree_of $start_object]
        if {$from ne [tree_of $load]} {
          set kind "scan_in across trees"
        } else {
          lassign [$start_object getLocation] x0 y0
          lassign [$load getLocation] x1 y1
          set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
          set kind [expr {$distance < 5 ? "scan_in same tree, under 5 um" : \
            $distance < 20 ? "scan_in same tree, 5 to 20 um" : "scan_in same tree, over 20 um"}]
        }
      }
      lappend classes $kind
    } elseif {[[$load getMaster] isBlock]} {
      lappend classes sram_inputs
    } elseif {$start_kind eq "inst"} {
      set from [tree_of $start_object]
      set to [tree_of $load]
      if {$from ne "" && $to ne "" && $from ne $to} {
        lappend classes "crossing $from > $to"
      } elseif {[[$start_object getMaster] isBlock]} {
        lappend classes sram_outputs
      } else {
        lappend classes same_tree
      }
    } else {
      lappend classes other
    }
  }
  return [lindex [lsort -unique $classes] 0]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set start [chain_start $inst]
  set ends [chain_ends $inst]
  dict incr counts [class_of $start $ends]
}

puts "HOLD buffers $total"
foreach key [lsort [dict keys $counts]] {
  puts "HOLD $key | [dict get $counts $key]"
}
