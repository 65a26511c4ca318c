source flow/corners.tcl

read_db $::env(FLOW_CLASS_ODB)
source $platform/setRC.tcl
set ::clock_tree_built $::env(FLOW_CLASS_PROPAGATED)
read_modes
if {$::env(FLOW_CLASS_SPEF) ne ""} {
  read_spef $::env(FLOW_CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
set near $::env(FLOW_CLASS_NEAR_PS)

# CLASSES
# The first pattern that an endpoint or a startpoint matches names its class. Ports and crossings
# of the two related clocks come first, so that a port path into the decoder counts as a port path.
set classes {
  trig_port      {end {trig_out trig_stage*}}
  trace_port     {start trace_ready end {trace_data* trace_valid}}
  ls_crossing    {clocks {ls_clk core_clk} clocks {core_clk ls_clk}}
  clock_gate     {end {*/ENA *u_icg*}}
  crc_loop       {end {u_dec_*crc_q*}}
  history_port   {start {u_hist_*} end {u_hist_*}}
  decoder        {end {u_dec_*}}
  reassembly     {end {u_rsm_*}}
  trigger        {end {u_trigger*}}
  formatter      {end {u_formatter*}}
  front_end      {end {u_fe_* u_deskew_* u_eb_* u_switch_*}}
  registers      {end {u_regs* u_ring_node* u_line_state*}}
}

proc class_of {path} {
  global classes
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  foreach {name rules} $classes {
    foreach {kind patterns} $rules {
      switch $kind {
        start { set subject $start }
        end { set subject $end }
        clocks {
          if {[list $launch $capture] eq $patterns} {
            return $name
          }
          continue
        }
      }
      foreach pattern $patterns {
        if {[string match $pattern $subject]} {
          return $name
        }
      }
    }
  }
  return other
}

# SETUP BY CLASS
# Per mode at the slow corner: ends that fail and ends within the near margin, with the worst path
# of each class.
foreach mode {func_hs func_ls} {
  set_mode $mode
  set count {}
  set close {}
  set worst {}
  foreach path [find_timing_paths -scenes ${mode}_slow -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $near] {
    set class [class_of $path]
    set slack [get_property $path slack]
    dict incr close $class
    if {$slack < 0} {
      dict incr count $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach {class rules} [concat $classes {other {}}] {
    if {![dict exists $worst $class]} {
      puts [format "CLASS %s | %s | failing 0 | under %s ps 0 | worst none" $mode $class $near]
      continue
    }
    lassign [dict get $worst $class] slack start end
    set failing [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    puts [format "CLASS %s | %s | failing %d | under %s ps %d | worst %.1f | %s -> %s" $mode $class \
      $failing $near [dict get $close $class] $slack $start $end]
  }
}

# PORT PATHS
# The worst path of each port of the trace and trigger interfaces in func_hs at the slow corner,
# with the capture or launch register's clock arrival against the mean of the tree.
set_mode func_hs
foreach {direction ports} {to trig_out to {trig_stage[*]} to trace_valid to {trace_data[*]} from trace_ready} {
  set path [lindex [find_timing_paths -scenes func_hs_slow -path_delay max -$direction [get_ports $ports] \
    -group_path_count 1] 0]
  if {$path eq ""} {
    puts "PORT $ports | no path"
    exit 1
  }
  puts [format "PORT %s | slack %.1f | %s -> %s" $ports [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -scenes func_hs_slow -path_delay max -$direction [get_ports $ports] -format full_clock_expanded \
    -fields {fanout capacitance slew input_pins} -digits 1
}
