source flow/read_design.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $sdc_main
read_sdc $sdc_scan_ports
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The die is the standard-cell area after the scan swap plus the macros, over the starting
# utilization, plus the PLL keep-out.
source flow/scan_swap.tcl
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_delta [scan_area_delta $block]
set die_area [expr {($cell_area + $scan_delta + $macro_area) / $utilization + $keepout_area}]
set die_height [expr {$row_height * round(sqrt($die_area / $aspect) / $row_height)}]
set die_width [expr {$site_width * round($aspect * $die_height / $site_width)}]
puts [format "FLOORPLAN cells %.1f scan %.1f macros %.1f die %.3f x %.3f = %.1f um2 (formula %.1f um2)" \
  $cell_area $scan_delta $macro_area $die_width $die_height [expr {$die_width * $die_height}] $die_area]

# FIXED OUTLINE
# The earlier outline is taken only where it lies close enough to the utilization's die. The pins
# keep their sides and order either way.
lassign $fixed_outline fixed_width fixed_height
set fixed_offset [expr {$fixed_width * $fixed_height / $die_area - 1}]
set outline_kept [expr {abs($fixed_offset) <= $outline_tolerance}]
if {$outline_kept} {
  set die_width $fixed_width
  set die_height $fixed_height
  puts [format "FLOORPLAN fixed outline %.3f x %.3f kept, %+.2f%% from the formula" $die_width $die_height \
    [expr {100 * $fixed_offset}]]
} else {
  puts [format "FLOORPLAN fixed outline %.3f x %.3f is %+.2f%% from the formula, outline derived again" \
    $fixed_width $fixed_height [expr {100 * $fixed_offset}]]
}

# The rows stop one row short of the north and south edges, so that the rails on their outer
# boundaries stay inside the die. The macros still sit flush with the die edges.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site
source $platform/openRoad/make_tracks.tcl

# PLL KEEP-OUT
# No cell and no metal of the block may lie in the south-west corner, so the rows are cut back
# there and every layer gets a routing blockage.
set keepout [expr {round($keepout_size * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout || [$box xMin] >= $keepout} continue
  set site_master [$row getSite]
  set step [$row getSpacing]
  set origin_y [lindex [$row getOrigin] 1]
  set first [expr {($keepout + $step - 1) / $step}]
  set count [expr {([$box xMax] - $first * $step) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [expr {$first * $step}] $origin_y $orient HORIZONTAL $count $step
}
create_blockage -region [list 0 0 $keepout_size $keepout_size]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
}

# MACROS
source flow/macros.tcl

# ROWS AND TAPS
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2

# POWER GRID
source flow/pdn.tcl

# PINS
source flow/pins.tcl

# SCAN FLOPS
swap_scan_flops $block
global_connect

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build/floorplan.odb
write_def $build/floorplan.def

# CHECKS
source flow/checks.tcl
check_macros $block
check_supplies $block 1
finish_checks floorplan
