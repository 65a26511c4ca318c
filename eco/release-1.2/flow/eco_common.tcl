# PREFIX AND MODES
# A later ECO names its cells with its own prefix and repairs in the modes that its stages list.
# Without them the stages name and repair as ECO 01 did.
set eco_prefix eco_
if {[info exists ::env(FLOW_ECO_PREFIX)]} {
  set eco_prefix $::env(FLOW_ECO_PREFIX)
}
if {[info exists ::env(FLOW_ECO_MODES)]} {
  set modes $::env(FLOW_ECO_MODES)
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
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

proc write_list {file_name items} {
  set handle [open $file_name w]
  foreach item $items {
    puts $handle $item
  }
  close $handle
}

# START STATE
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  lsort $members
}

proc write_start_state {block cells_file nets_file} {
  set handle [open $cells_file w]
  foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $handle
  set handle [open $nets_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $handle [list [$net getName] [net_members $net]]
  }
  close $handle
}

proc read_start_cells {file_name} {
  set cells {}
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $cells
}

proc read_start_nets {file_name} {
  set nets {}
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    dict set nets [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $nets
}

# RE-DRIVE
# The head of an endpoint's buffer chain: each buffer whose output feeds the chain alone belongs to
# it.
proc chain_head {iterm} {
  set head $iterm
  while {1} {
    set net [$head getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [loads_of $net]] != 1} {
      return $head
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $head
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $head
    }
    set head [$inst findITerm A]
  }
}

# Returns the name of the net that the chain left, for the sweep.
proc redrive {iterm net} {
  set head [chain_head $iterm]
  set old [$head getNet]
  $head disconnect
  $head connect $net
  if {$old eq "NULL"} {
    return ""
  }
  return [$old getName]
}

# SWEEP
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDFH|DFF|DLL|DHL|ICG|FILLER|TAPCELL|DECAP)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc sweep_dead {block names} {
  set swept {}
  while {[llength $names]} {
    set names [lassign $names name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [loads_of $other]] || [llength [$other getBTerms]]} {
          set used 1
        }
      }
    }
    if {$used} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      } else {
        lappend outputs $pin_net
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend names {*}$inputs
  }
  return $swept
}

# CHECK
proc check_new_pins {block names} {
  set open 0
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
        puts "ECO open input [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    exit 1
  }
}

# TOUCHED NETS
# A net is routed again when its pins are not those of the start, or when one of its cells is new,
# resized or moved.
proc touched_nets {block start_cells start_nets} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_members $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $start_cells $inst_name]} {
        lappend touched $net
        break
      }
      lassign [dict get $start_cells $inst_name] master x y
      if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}


# NEW CELLS
proc new_cells {block start_cells} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# FILLER WINDOWS
# Only the fillers under a window around each new cell go: the cell's width and a reach on each
# side, on its row and some rows above and below. Windows of 1 um and one row sent a third of the
# patch cells over 10 rows away in the crowded decoder area.
proc clear_windows {block cells reach rows} {
  set dbu [$block getDefUnits]
  set margin [expr {int($reach * $dbu)}]
  set row [expr {int($::row_height * $dbu)}]
  set windows {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set first [expr {$y / $row - $rows}]
    for {set index $first} {$index <= $first + 2 * $rows} {incr index} {
      dict lappend windows $index [list [expr {$x - $margin}] [expr {$x + $width + $margin}]]
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set index [expr {[$box yMin] / $row}]
    if {![dict exists $windows $index]} continue
    foreach window [dict get $windows $index] {
      lassign $window x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

# LOCK
# Start cells stay locked through placement and repair, whose resizing otherwise shifts its
# neighbours, and are placed again at the end.
proc lock_start {block start_cells status} {
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq [expr {$status eq "LOCKED" ? "PLACED" : "LOCKED"}]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  return $count
}

proc check_start_places {block start_cells} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y
    if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      puts "ECO start cell $name moved or resized: $master $x $y, now [[$inst getMaster] getName] [$inst getLocation]"
      incr moved
    }
  }
  if {$moved} {
    exit 1
  }
}

# FILLERS BACK
# A removed filler whose place no new cell took goes back under its own name, so that only the
# fillers that made room count as removed. Returns those.
proc restore_fillers {block start_cells removed} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set row [expr {int($::row_height * $dbu)}]
  set taken {}
  foreach inst [new_cells $block $start_cells] {
    set box [$inst getBBox]
    dict lappend taken [expr {[$box yMin] / $row}] [list [$box xMin] [$box xMax]]
  }
  set gone {}
  foreach name $removed {
    lassign [dict get $start_cells $name] master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken [expr {$y / $row}]]} {
      foreach span [dict get $taken [expr {$y / $row}]] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend gone $name
      continue
    }
    set filler [odb::dbInst_create $block [$db findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus LOCKED
  }
  return $gone
}

# HELD FOR REPAIR
# Start cells, the nets that no new cell touches and the start nets behind isolation buffers are
# held, so that slew, setup and hold are repaired on the new logic and the endpoints it drives
# alone.
proc hold_start {block start_cells isolated_file} {
  set cells [new_cells $block $start_cells]
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
  set free_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  set handle [open $isolated_file]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      dict unset free_nets [lindex $line 0]
    }
  }
  close $handle
  unset_dont_touch [get_nets [dict keys $free_nets]]
}

proc release_start {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# The repair's cells and nets take the patch's prefix.
proc prefix_new {block start_cells start_nets} {
  foreach inst [new_cells $block $start_cells] {
    if {![string match $::eco_prefix* [$inst getName]]} {
      $inst rename $::eco_prefix[$inst getName]
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $start_nets $name] && ![string match $::eco_prefix* $name]} {
      $net rename $::eco_prefix$name
    }
  }
}

# REPORT
proc write_eco_report {block start_cells build file_name rerouted} {
  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      if {![string match ${::eco_prefix}FILLER_* $name]} {
        lappend added "$name [[$inst getMaster] getName]"
      }
      continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized "$name $master [[$inst getMaster] getName]"
    }
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved "$name $x $y [$inst getLocation]"
    }
  }
  set removed {}
  dict for {name entry} $start_cells {
    if {![dict exists $present $name]} {
      lappend removed "$name [lindex $entry 0]"
    }
  }
  set fillers [llength [lsearch -all -glob [lmap item $removed {lindex $item 1}] FILLER*]]
  set handle [open $file_name w]
  puts $handle "cells added [llength $added]"
  puts $handle "cells removed [llength $removed] ([expr {[llength $removed] - $fillers}] gates, $fillers fillers)"
  puts $handle "cells resized [llength $resized]"
  puts $handle "cells moved [llength $moved]"
  puts $handle "nets rerouted $rerouted"
  foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
    puts $handle "\n[string toupper $title]"
    foreach item [lsort $items] {
      puts $handle $item
    }
  }
  foreach {title list_file} {"SWEPT GATES" swept.txt "ISOLATION BUFFERS" isolated.txt "REROUTED NETS" rerouted_nets.txt} {
    puts $handle "\n$title"
    set list_handle [open $build/$list_file]
    puts -nonewline $handle [read $list_handle]
    close $list_handle
  }
  close $handle
  puts "ECO [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, $rerouted nets rerouted"
}
