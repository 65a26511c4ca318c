source flow/settings.tcl

set platform [file join $::env(FLOW_HOME) platforms asap7]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Every library is read once, with no corner, and each scene then names its own files. The SRAMs
# have a typical view only, which serves both corners. A session that writes a timing view loads
# one corner alone (FLOW_CORNER), since with several loaded a view takes some of its values from
# the slow corner. The typical corner (typ) is loaded only on request, for the views.
set corner_tags {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corner_tags [list $::env(FLOW_CORNER) [dict get [concat $corner_tags {typ TT}] $::env(FLOW_CORNER)]]
}
foreach {corner tag} $corner_tags {
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      # The kit ships a second, newer FF view of the RVT simple cells, which would link twice.
      if {[string match *_250407.* $lib]} continue
      read_liberty $lib
      lappend corner_libs($corner) $lib
    }
  }
}
foreach macro $macro_masters {
  set lib $platform/lib/NLDM/$macro.lib
  read_liberty $lib
  foreach {corner tag} $corner_tags {
    lappend corner_libs($corner) $lib
  }
}

source flow/vt.tcl

# HOLD REPAIR
# The hold buffers (HB*xp67) are freed for hold repair alone. Left free for the other repairs, they
# were taken as weak repeaters on long nets, whose edges then broke the slew limit after routing.
set hold_cells {HB*xp67_ASAP7_75t_R}
proc repair_hold {margin buffer_percent} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $::hold_cells
}

# MODES AND SCENES
# Each mode gets a slow and a fast scene, defined before its constraints are read, so that the port
# budgets of the constraints find the tree's arrivals in every scene.
proc read_modes {{sdc_dir constraints}} {
  global modes sdc_scan_ports corner_libs corner_tags
  foreach mode $modes {
    set_mode $mode
    foreach {corner tag} $corner_tags {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    read_sdc -mode $mode $sdc_dir/[file tail $sdc_scan_ports]
  }
  foreach mode $modes {
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# SLACK BY SCENE
# One line for each scene: worst and total negative slack of setup and hold, and the failing
# endpoints, in ps. Unconstrained paths are left out.
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set line [list $stage [$scene name]]
    foreach check {max min} {
      set worst ""
      foreach path [find_timing_paths -scenes [$scene name] -path_delay $check -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes [$scene name] -path_delay $check -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      lappend line [format "%s %.1f %.1f %d" [expr {$check eq "max" ? "setup" : "hold"}] \
        [expr {$worst eq "" ? 0.0 : $worst}] $total $failing]
    }
    puts "TIMING [join $line { | }]"
  }
}

# REGISTER CLOCK ARRIVALS
# For each clock of a mode: the earliest and latest arrival at the clock pins of its registers at
# the slow corner, each the mean of early and late, with the spread between them. The SRAMs and the
# clock gates are left out.
proc report_register_arrivals {mode} {
  set_mode $mode
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      with_output_to_variable text [list report_arrival -scene ${mode}_slow -digits 2 $pin]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $arrivals] < 2} continue
    set arrivals [lsort -real $arrivals]
    puts [format "ARRIVAL %s %s registers %d earliest %.1f latest %.1f spread %.1f" $mode $name \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# PORT BUFFERS
# Every input that is not a clock must meet a buffer near its pin before any logic. Timing repair
# removes buffers that synthesis put at the ports, so this runs after each repair and puts one back
# where needed.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # A buffer far from the pin leaves the wire to it on the pin, which the top's timing model
    # then sees as a lumped load.
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set bare 1
        continue
      }
      lassign [$inst getLocation] load_x load_y
      if {abs($load_x / double($dbu) - $x) + abs($load_y / double($dbu) - $y) > $::port_buffer_reach} {
        set bare 1
      }
    }
    if {!$bare} continue
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer_$safe -net_name ${safe}_buffered
    incr added
  }
  puts "PORT BUFFERS $added added"
}
