# MACRO PLACEMENT
# The dn memories sit flush with the north edge and the up memories, mirrored, flush with the south
# edge, west to east in the order of the data flow, each with a channel on its pin edge. The trace
# buffer takes the south-east corner. Every memory has its pins on its west edge.

# Memories may stand on the die edge beyond the rows, where place_macro refuses them, so they are
# placed through the database.
proc place_memory {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

proc macro_width {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}

proc macro_height {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# Moves a placed macro by less than one M4 pitch, away from the edge it is held to, so that the
# centres of its pins lie on M4 tracks.
proc align_macro_pins {inst direction} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set error [expr {($centre - $offset) % $pitch}]
  if {$error == 0} return
  set step [expr {$direction > 0 ? $pitch - $error : -$error}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macros_named {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# TRACE BUFFER
set trace [macros_named $macros *u_trace*]
set trace_x [expr {$site_width * floor(($die_width - [macro_width $trace]) / $site_width)}]
place_memory $trace $trace_x 0 R0
align_macro_pins $trace 1

# ROWS
foreach side {dn up} {
  set row {}
  foreach pattern [list *u_fb_${side}_tc0* *u_fb_${side}_tc1* *u_cmd_${side}* *u_hist_${side}*] {
    lappend row [macros_named $macros $pattern]
  }
  set row_width 0.0
  foreach inst $row {
    set row_width [expr {$row_width + $macro_channel + [macro_width $inst]}]
  }
  set x [expr {$trace_x - 2 * $macro_channel - $row_width}]
  foreach inst $row {
    set x [expr {$site_width * ceil(($x + $macro_channel) / $site_width)}]
    if {$side eq "dn"} {
      set y [expr {$die_height - [macro_height $inst]}]
      place_memory $inst $x $y R0
      align_macro_pins $inst -1
    } else {
      place_memory $inst $x 0 MX
      align_macro_pins $inst 1
    }
    set x [expr {$x + [macro_width $inst]}]
  }
  set row_start($side) [expr {[[[lindex $row 0] getBBox] xMin] / double($dbu) - $macro_channel}]
  set row_end($side) [expr {[[[lindex $row end] getBBox] xMax] / double($dbu)}]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
