# SPARE CELLS
# Groups of spare gates on a regular grid over the core, about one cell in a hundred, for metal-only
# changes. Every input is tied low and every output is left open. The gates and ties are don't-touch.
# The flop is a plain non-scan flop with its clock pin tied, so that the stitching and the tree
# builder leave it out, and it stays free of don't-touch, which would stop the tree builder.
set spare_prefix spare_
set spare_share 0.01
set spare_group {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Cells of a group stand in two rows side by side around the grid point. The lane front ends fill
# a band along the west edge as wide as the PLL keep-out, beside the PHY pins and the clock
# switches. Groups keep a clearance from that band, the keep-out and the macros, and a port
# buffer's reach from the die edges.
set spare_clearance $macro_channel
set spare_edge_band $port_buffer_reach
set spare_phy_band $keepout_size

proc box_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc insert_spare_groups {block} {
  global spare_prefix spare_share spare_group spare_tie spare_clearance spare_edge_band spare_phy_band
  global keepout_size row_height
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # COUNT
  set group_cells 0
  foreach {master count} $spare_group {
    incr group_cells $count
  }
  set instances [llength [$block getInsts]]
  set wanted [expr {max(1, round($spare_share * $instances / double($group_cells)))}]

  # AREAS WITHOUT GROUPS
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set excluded [list [list 0.0 0.0 [expr {$keepout_size + $spare_clearance}] [expr {$keepout_size + $spare_clearance}]]]
  lappend excluded [list $core_x0 $core_y0 [expr {$core_x0 + $spare_phy_band + $spare_clearance}] $core_y1]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend excluded [list [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
      [expr {[$box yMin] / double($dbu) - $spare_clearance}] [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
      [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
  }
  set inner [list [expr {$core_x0 + $spare_edge_band}] [expr {$core_y0 + $spare_edge_band}] \
    [expr {$core_x1 - $spare_edge_band}] [expr {$core_y1 - $spare_edge_band}]]

  # GROUP SIZE
  set width 0
  foreach {master count} $spare_group {
    incr width [expr {$count * [[$db findMaster $master] getWidth]}]
  }
  incr width [expr {2 * [[$db findMaster $spare_tie] getWidth]}]
  set half_width [expr {$width / 4.0 / $dbu}]

  # GRID
  # A square grid over the core. Of the pitches in steps of 0.5% below the one that would fit the
  # wanted count into the whole core, the one whose clear points come nearest that count is taken.
  set pitch [expr {sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $wanted)}]
  set best {}
  for {set step 0} {$step < 200} {incr step} {
    set columns [expr {int(($core_x1 - $core_x0) / $pitch)}]
    set rows [expr {int(($core_y1 - $core_y0) / $pitch)}]
    set start_x [expr {$core_x0 + (($core_x1 - $core_x0) - ($columns - 1) * $pitch) / 2.0}]
    set start_y [expr {$core_y0 + (($core_y1 - $core_y0) - ($rows - 1) * $pitch) / 2.0}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$start_x + $column * $pitch}]
        set y [expr {$start_y + $row * $pitch}]
        set box [list [expr {$x - $half_width}] [expr {$y - $row_height}] [expr {$x + $half_width}] [expr {$y + $row_height}]]
        if {[lindex $box 0] < [lindex $inner 0] || [lindex $box 1] < [lindex $inner 1] ||
            [lindex $box 2] > [lindex $inner 2] || [lindex $box 3] > [lindex $inner 3]} continue
        set clear 1
        foreach area $excluded {
          if {[box_overlaps $box $area]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend points [list $x $y]
        }
      }
    }
    set miss [expr {abs([llength $points] - $wanted)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $pitch $columns $rows $points]
    }
    if {[llength $points] > 2 * $wanted} break
    set pitch [expr {$pitch * 0.995}]
  }
  lassign [lrange $best 1 end] pitch columns rows points

  # GROUPS
  set tie_master [$db findMaster $spare_tie]
  set group 0
  set mix {}
  foreach point $points {
    lassign $point x y
    set name ${spare_prefix}${group}
    set cells {}
    foreach {master_name count} $spare_group {
      set kind [string tolower [regsub {x[0-9].*$} $master_name ""]]
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${name}_${kind}_$index [$db findMaster $master_name]]
        dict incr mix $master_name
      }
    }

    # One tie holds the gates' inputs and another the flop's clock and data, so that either can
    # be taken for a change without the other.
    set ties {}
    foreach role {gates flop} {
      set tie [odb::dbInst_create $block $tie_master ${name}_tie_$role]
      set net [odb::dbNet_create $block ${name}_tie_${role}_low]
      [$tie findITerm L] connect $net
      dict set ties $role [list $tie $net]
    }
    set placed [list [lindex [dict get $ties gates] 0] [lindex [dict get $ties flop] 0]]
    foreach cell $cells {
      lassign $cell cell_name master
      set inst [odb::dbInst_create $block $master $cell_name]
      set role [expr {[string match DFF* [$master getName]] ? "flop" : "gates"}]
      set net [lindex [dict get $ties $role] 1]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend placed $inst
    }

    # Don't-touch goes on once the group is wired, since a marked net takes no new pins.
    foreach inst $placed {
      if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    foreach role {gates flop} {
      [lindex [dict get $ties $role] 1] setDoNotTouch 1
    }

    # Two rows around the grid point, filled west to east.
    set left [expr {round(($x - $half_width) * $dbu)}]
    set row_y [list [expr {round(($y - $row_height) * $dbu)}] [expr {round($y * $dbu)}]]
    set cursor [list $left $left]
    foreach inst $placed {
      set row [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
      $inst setLocation [lindex $cursor $row] [lindex $row_y $row]
      $inst setPlacementStatus PLACED
      lset cursor $row [expr {[lindex $cursor $row] + [[$inst getMaster] getWidth]}]
    }
    incr group
  }

  set total [expr {$group * $group_cells}]
  puts [format "SPARES %d groups of %d cells, %d cells and %d ties, %.1f%% of %d instances, pitch %.2f um, grid %d x %d" \
    $group $group_cells $total [expr {2 * $group}] [expr {100.0 * $total / $instances}] $instances $pitch $columns $rows]
  puts "SPARES mix [join [lmap {master count} $mix {format "%s %d" $master $count}] {, }]"
  return $points
}

# LIST
# One line for each spare cell after legalization: group, grid point, cell, master and place, in um.
proc write_spare_list {block points file_name} {
  global spare_prefix
  set dbu [$block getDefUnits]
  set handle [open $file_name w]
  puts $handle "group\tpoint_x\tpoint_y\tcell\tmaster\tx\ty"
  set farthest 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(\\d+)_" $name -> group]} continue
    lassign [lindex $points $group] point_x point_y
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set farthest [expr {max($farthest, abs($x - $point_x) + abs($y - $point_y))}]
    puts $handle [format "%d\t%.2f\t%.2f\t%s\t%s\t%.3f\t%.3f" $group $point_x $point_y $name \
      [[$inst getMaster] getName] $x $y]
    incr count
  }
  close $handle
  puts [format "SPARES %d cells listed in %s, at most %.1f um from their grid point" $count $file_name $farthest]
}
