# PORT SLACK
# One line for each port that is not a clock: the worst setup (max) and hold (min) slack of the
# paths that start at an input or end at an output, in ps, or "-" where no path is timed.
proc report_port_slack {scene path} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set out [open $path w]
  puts $out "port\tdirection\tsetup\thold"
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set line [list $port $direction]
    foreach check {max min} {
      set worst "-"
      foreach timing_path [find_timing_paths $side [get_ports $port] -scenes $scene -path_delay $check \
          -group_path_count 1] {
        set slack [get_property $timing_path slack]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "-"} {
        set worst [format %.2f $worst]
      }
      lappend line $worst
    }
    puts $out [join $line "\t"]
  }
  close $out
}
