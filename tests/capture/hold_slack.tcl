source flow/read_design.tcl

read_db $::env(CAPTURE_ODB)
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/scan_capture.sdc
read_sdc constraints/scan_ports.sdc
set_propagated_clock [all_clocks]

# HOLD SLACK OF EVERY SCAN FLOP
# The worst hold path to the D pin and to the SI pin of each scan flop, in ps, with the start of the
# D path. A flop with no constrained path on a pin gets none.
set report [open $::env(CAPTURE_SLACK_REPORT) w]
puts $report "flop\td_slack\td_start\tsi_slack"
set d_slack {}
set d_start {}
set si_slack {}
foreach pin_name {D SI} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == $pin_name"]
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    set flop [get_full_name [get_cells -of_objects $endpoint]]
    if {$pin_name eq "D"} {
      dict set d_slack $flop [get_property $path slack]
      dict set d_start $flop [get_full_name [get_property $path startpoint]]
    } else {
      dict set si_slack $flop [get_property $path slack]
    }
  }
}
foreach flop [lsort [dict keys $d_slack]] {
  set si none
  if {[dict exists $si_slack $flop]} {
    set si [format %.1f [dict get $si_slack $flop]]
  }
  puts $report [format "%s\t%.1f\t%s\t%s" $flop [dict get $d_slack $flop] [dict get $d_start $flop] $si]
}
close $report
puts "HOLD SLACK [dict size $d_slack] D pins, [dict size $si_slack] SI pins"
