# LAYOUT CHECKS
# A stage stops on an unconstrained endpoint, an illegal macro or an unconnected supply pin.
# Constraints that match nothing are found in the log, where the timer reports them.
set ::check_failures {}

proc check_constraints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  puts $text
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    lappend ::check_failures "$count unconstrained endpoints"
  }
}

proc check_macros {block} {
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend ::check_failures "macro $name leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend ::check_failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend ::check_failures "macro $name is not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend ::check_failures "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Every supply pin must be on a net of its kind. With grid set, the grid must also reach every
# placed pin, which holds only once the cells stand in rows.
proc check_supplies {block grid} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend ::check_failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {!$grid} return
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend ::check_failures "grid of $net: $message"
    }
  }
}

proc finish_checks {stage} {
  foreach failure [lrange $::check_failures 0 19] {
    puts "CHECK FAILED $failure"
  }
  puts "CHECKS $stage [llength $::check_failures] failures"
  if {[llength $::check_failures]} {
    exit 1
  }
}
