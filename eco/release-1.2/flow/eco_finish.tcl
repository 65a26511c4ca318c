source flow/corners.tcl
source flow/eco_common.tcl

read_db $build/routed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [read_start_cells $build/start_cells.txt]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
read_spef $build/routed.spef

# START PATHS
# New wires beside a start path add coupling and can take a few picoseconds from it. A start path
# of start cells alone that ends more than 0.5 ps below its start slack gets its slowest cells
# swapped to the LVT twin, which has the same footprint and pins, so that no cell moves and no wire
# changes. Smaller losses are left, since they are within what extraction moves between runs.
set swapped {}
set handle [open $build/start_paths.txt]
set entries [split [string trim [read $handle]] "\n"]
close $handle
foreach entry $entries {
  lassign $entry pin start_slack
  for {set step 0} {$step < 4} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $start_slack - 0.5} break
    set candidates {}
    set own 1
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      set inst [expr {[llength $cell] ? [sta::sta_to_db_inst $cell] : "NULL"}]
      if {$inst eq "NULL"} {
        set previous $arrival
        continue
      }
      if {![dict exists $start_cells [$inst getName]]} {
        set own 0
      }
      set master [[$inst getMaster] getName]
      if {$previous ne "" && [regexp {^(.*)_ASAP7_75t_R$} $master -> base] && ![regexp {^(SDFH|DFF|DLL|ICG|HB)} $master]} {
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        if {$twin ne "NULL"} {
          lappend candidates [list [expr {$arrival - $previous}] $inst $twin]
        }
      }
      set previous $arrival
    }
    if {!$own || ![llength $candidates]} break
    lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] delay inst twin
    set master [[$inst getMaster] getName]
    $inst swapMaster $twin
    lappend swapped "[$inst getName] $master [$twin getName] [format %.1f [get_property $path slack]] [format %.1f $start_slack]"
  }
}
write_list $build/start_swaps.txt $swapped
puts "ECO [llength $swapped] start cells swapped to LVT on start paths"

# FILL
# New fillers close the gaps that the new cells left, under the patch's prefix.
filler_placement -prefix ${eco_prefix}FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# REPORT
set handle [open $build/rerouted_nets.txt]
set rerouted [llength [split [string trim [read $handle]] "\n"]]
close $handle
write_eco_report $block $start_cells $build $build/eco_report.txt $rerouted
read_spef $build/final.spef
report_scenes eco_final
report_check_types -max_slew -max_capacitance -violators
