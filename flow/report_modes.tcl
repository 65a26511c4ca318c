source flow/read_design.tcl

read_db $build/placed.odb
foreach sdc $::env(FLOW_MODE_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
estimate_parasitics -placement

# SLACK BY PATH GROUP
# One group for each capturing clock, and the groups of delay bounds, recovery and clock gating.
# Clocks are ideal, as the tree is not built at this stage.
set mode $::env(FLOW_MODE)
set report [open $::env(FLOW_MODE_REPORT) w]
puts $report "mode\tgroup\tcheck\tworst_ps\ttns_ps\tfailing"
foreach check {max min} {
  set worst {}
  set total {}
  set failing {}
  foreach name [sta::path_group_names] {
    dict set worst $name none
    dict set total $name 0.0
    dict set failing $name 0
  }
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    dict set worst [$path path_group_name] [get_property $path slack]
  }
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set name [$path path_group_name]
    dict set total $name [expr {[dict get $total $name] + [get_property $path slack]}]
    dict incr failing $name
  }
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  foreach name [dict keys $worst] {
    if {$name eq "unconstrained"} continue
    set wns [dict get $worst $name]
    if {$wns ne "none"} {
      set wns [format %.1f $wns]
    }
    puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%d" $mode $name $label $wns [dict get $total $name] [dict get $failing $name]]
  }
}
close $report
