source flow/corners.tcl
source flow/eco_common.tcl

read_db $build/netlist.odb
set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [read_start_cells $build/start_cells.txt]

# TARGETS
# Each new cell starts at the mean place of the placed cells on its nets, start cells first, in
# a few rounds so that cells deep in a new cone follow their neighbours. A cell that the patch
# placed keeps its place: an isolation buffer at its driver, a buffer of a tree at its sinks.
proc place_targets {cells start_cells} {
  set placed {}
  set fixed {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] 1
      dict set fixed [$inst getName] 1
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      if {[dict exists $fixed [$inst getName]]} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {![dict exists $start_cells $name] && ![dict exists $placed $name]} continue
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} {
      puts "ECO no placed neighbour for [$inst getName]"
      exit 1
    }
  }
}

set cells [new_cells $block $start_cells]
place_targets $cells $start_cells
set targets {}
foreach inst $cells {
  dict set targets [$inst getName] [$inst getLocation]
}
set removed [clear_windows $block $cells 2.0 2]
lock_start $block $start_cells LOCKED
detailed_placement
check_placement

# A cell that landed more than 3 um from its target goes back there with a wider window.
set dbu [$block getDefUnits]
set far {}
foreach inst $cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  if {abs($lx - $x) + abs($ly - $y) > 3 * $dbu} {
    $inst setLocation $x $y
    lappend far $inst
  }
}
lappend removed {*}[clear_windows $block $far 5.0 4]
detailed_placement
check_placement
puts "ECO [llength $far] cells placed again in wider windows"

# REPAIR
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes eco_placed

hold_start $block $start_cells $build/isolated.txt
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
repair_hold 5 20
release_start

# The repair's buffers get windows of their own.
set added {}
foreach inst [new_cells $block $start_cells] {
  if {[lsearch -exact $cells $inst] < 0} {
    lappend added $inst
  }
}
prefix_new $block $start_cells [read_start_nets $build/start_nets.txt]
lappend removed {*}[clear_windows $block $added 2.0 2]
detailed_placement
check_placement
set removed [restore_fillers $block $start_cells $removed]
lock_start $block $start_cells PLACED
check_start_places $block $start_cells
write_list $build/fillers_removed.txt $removed
puts "ECO [llength $cells] patch cells and [llength $added] repair cells placed, [llength $removed] fillers removed"

estimate_parasitics -placement
report_scenes eco_repaired
write_db $build/placed.odb
