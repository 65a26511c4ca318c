set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(CLOCKS_THREADS)

# LIBRARIES
# Only the threshold voltages that the layout uses are read, with the SRAMs' typical view at every
# corner, since the kit has no other.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CLOCKS_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(CLOCKS_MACROS) {
  read_lef $platform/lef/$macro.lef
}

set vt_names {R RVT L LVT SL SLVT}
set corner_tags {slow SS fast FF}
foreach corner $::env(CLOCKS_CORNERS) {
  set tag [dict get $corner_tags $corner]
  set corner_libs($corner) {}
  foreach vt $::env(CLOCKS_VTS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_[dict get $vt_names $vt]_${tag}_nldm_2*.lib*]] {
      # A second, newer FF view of the RVT simple cells would define its cells twice.
      if {[string match *_250407.* $lib]} continue
      read_liberty $lib
      lappend corner_libs($corner) $lib
    }
  }
  foreach macro $::env(CLOCKS_MACROS) {
    lappend corner_libs($corner) $platform/lib/NLDM/$macro.lib
  }
}
foreach macro $::env(CLOCKS_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ROUTED LAYOUT
read_def $::env(CLOCKS_DEF)

# MODES
# Each mode gets a scene for each corner before its constraints are read. The trees are built, so
# the port budgets of the constraints count from the propagated arrivals.
set ::clock_tree_built 1
foreach mode $::env(CLOCKS_MODES) {
  set_mode $mode
  foreach corner $::env(CLOCKS_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
  foreach sdc [dict get $::env(CLOCKS_SDC) $mode] {
    read_sdc -mode $mode $sdc
  }
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A clock net left without extracted parasitics would give too early an arrival, so the drivers that
# the extraction missed are listed with the clocks that pass them.
read_spef $::env(CLOCKS_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unannotated_clock 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  foreach mode $::env(CLOCKS_MODES) {
    set_mode $mode
    if {$pin eq "" || [llength [get_property $pin clocks]] > 0} {
      incr unannotated_clock
      puts "UNANNOTATED CLOCK $mode $name"
      break
    }
  }
}
puts "UNANNOTATED drivers $unannotated on clock nets $unannotated_clock"

# REGISTER CLOCK ARRIVALS
# Each register's arrival is the mean of its early and late arrival, which takes the OCV derates of
# the constraints out again. A register counts in a domain when the clock reaches it in that mode.
# SRAM clock pins and the scan lockup latches are left out.
set report [open $::env(CLOCKS_REPORT) w]
puts $report "mode\tcorner\tclock\tregisters\tearliest_ps\tlatest_ps\tearliest_pin\tlatest_pin"
foreach mode $::env(CLOCKS_MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
    foreach corner $::env(CLOCKS_CORNERS) {
      set registers 0
      set earliest {none -}
      set latest {none -}
      foreach pin $pins {
        with_output_to_variable text {report_arrival -scene ${mode}_$corner -digits 3 $pin}
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
        set arrival [format %.1f [expr {($early + $late) / 2.0}]]
        incr registers
        if {$registers == 1 || $arrival < [lindex $earliest 0]} {
          set earliest [list $arrival [get_full_name $pin]]
        }
        if {$registers == 1 || $arrival > [lindex $latest 0]} {
          set latest [list $arrival [get_full_name $pin]]
        }
      }
      puts $report [join [list $mode $corner $name $registers [lindex $earliest 0] [lindex $latest 0] \
        [lindex $earliest 1] [lindex $latest 1]] \t]
    }
  }
}
close $report
