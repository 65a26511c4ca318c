source flow/corners.tcl

set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING VIEW
# One mode and one corner in each session. The model is written from copies of the constraints
# without set_driving_cell, so that no arc can carry the delay of a driver that the top replaces
# with its own.
if {$::env(FLOW_VIEW) ni {timing abstract}} {
  error "views: FLOW_VIEW must be timing or abstract, not $::env(FLOW_VIEW)"
}
if {$::env(FLOW_VIEW) eq "timing"} {
  set mode $::env(FLOW_MODE)
  set corner $::env(FLOW_CORNER)
  set scene ${mode}_$corner
  set work $views/work/$scene
  file mkdir $work
  set sources [list constraints/$mode.sdc $sdc_scan_ports]
  foreach file $sources {
    set in [open $file]
    set out [open $work/[file tail $file] w]
    while {[gets $in line] >= 0} {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }

  set ::clock_tree_built 1
  set_mode $mode
  define_scene $scene -mode $mode -liberty $corner_libs($corner)
  foreach file $sources {
    read_sdc -mode $mode $work/[file tail $file]
  }
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  set model $views/${top}_$scene.lib
  write_timing_model -scene $scene -library_name ${top}_$scene -cell_name $top $model

  # The writer gives every model typical conditions (0.70 V, 25 C). They are set to the corner's
  # own, read from its register library, so that the model links beside that corner's cells.
  set in [open [lsearch -inline -glob $corner_libs($corner) *_SEQ_RVT_*.lib]]
  set kit [read $in]
  close $in
  if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $kit -> temperature] ||
      ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $kit -> voltage]} {
    error "views: no nominal conditions in the $corner register library"
  }
  set in [open $model]
  set liberty [read $in]
  close $in
  foreach {pattern value} [list {nom_temperature : [-0-9.]+;} "nom_temperature : $temperature;" \
      {nom_voltage : [-0-9.]+;} "nom_voltage : $voltage;" \
      {voltage_map\("VDD", [-0-9.]+\);} "voltage_map(\"VDD\", $voltage);"] {
    if {![regsub $pattern $liberty $value liberty]} {
      error "views: no $pattern in $model"
    }
  }
  set out [open $model w]
  puts -nonewline $out $liberty
  close $out

  # STAND-ALONE CONSTRAINTS
  # The budgets of the source constraints count from the mean arrival of a clock at its port
  # registers, which the sign-off helper finds on the layout. Here that arrival is measured once
  # for this mode and corner and written as a number, so that the files need no helper and no
  # register of the netlist. Lines that name cells or pins inside the block go to a second file,
  # read only with the netlist, since the timing model already holds their effect. The derates stay
  # in the first: the model's checks hold them, but its clock-to-output arcs are nominal and take
  # the derate at the top like any cell.
  set arrival_names {}
  set header "# $top, mode $mode, corner $corner, layout [file tail $build]/final.odb\n"
  dict set text boundary $header
  dict set text netlist $header
  foreach file $sources {
    set comments "\n"
    set in [open $file]
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*source\s} $line]} continue
      if {[regexp {^\s*#} $line]} {
        append comments "$line\n"
        continue
      }
      if {[string trim $line] eq ""} {
        append comments "\n"
        continue
      }
      if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]} $line -> indent name clock]} {
        dict set arrival_names $name $clock
        set arrival [format %.1f [mean_clock_arrival $clock]]
        set line "${indent}# Mean arrival of $clock at its port registers\n${indent}set ${clock}_arrival $arrival"
      }
      if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line \
          -> indent command name side value rest] && [dict exists $arrival_names $name]} {
        set clock [dict get $arrival_names $name]
        if {$command eq "set_input_delay"} {
          set value "\[expr {\$${clock}_arrival + $value}\]"
        } else {
          set value "\[expr {$value - \$${clock}_arrival}\]"
        }
        set line "${indent}$command -clock $clock -$side $value $rest"
      }
      if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
        error "views: no stand-alone form for: $line"
      }
      set part [expr {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line] ? "netlist" : "boundary"}]
      dict append text $part "$comments$line\n"
      set comments ""
    }
    close $in
  }
  dict append text netlist "\n# CLOCK TREES\nset_propagated_clock \[all_clocks\]\n"
  foreach {part suffix} {boundary "" netlist _netlist} {
    set out [open $views/${top}_$scene$suffix.sdc w]
    puts -nonewline $out [regsub -all {\n{3,}} [dict get $text $part] "\n\n"]
    close $out
  }
  exit 0
}

# ABSTRACT
# Signals use M1 to M7, which are closed over the whole block. The layers above hold only the
# supply straps, so they keep no more than the block's own blockages (the PLL keep-out), and the
# top can route between the straps. The supply pins are the M8 and M9 straps alone: the stubs that
# the grid leaves on the die edge on M1, M2 and M6 are not for the top to connect to.
write_abstract_lef -bloat_occupied_layers $views/work_$top.lef
set open_layers {}
set past_signals 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {$past_signals} {
    lappend open_layers [$layer getName]
  }
  if {[$layer getName] eq [lindex [split $signal_layers -] end]} {
    set past_signals 1
  }
}
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend blockages [[$box getTechLayer] getName] \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set supply_layers {M8 M9}

set in [open $views/work_$top.lef]
set out [open $views/$top.lef w]
set section ""
set layer ""
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section [expr {[lindex $words 1] in {VDD VSS} ? "supply" : "pin"}]
    }
    OBS {
      set section obs
      puts $out $line
      set blocked {}
      continue
    }
    LAYER {
      set layer [string trimright [lindex $words 1] ";"]
      if {$section eq "supply" && $layer ni $supply_layers} continue
      if {$section eq "obs"} {
        lappend blocked $layer
        if {$layer in $open_layers} continue
      }
    }
    RECT {
      if {$section eq "supply" && $layer ni $supply_layers} continue
      if {$section eq "obs" && $layer in $open_layers} continue
    }
    END {
      if {$section eq "obs" && [llength $words] == 1} {
        dict for {name rects} $blockages {
          if {$name in $blocked && $name ni $open_layers} continue
          puts $out "    LAYER $name ;"
          foreach rect $rects {
            puts $out [format "     RECT  %g %g %g %g ;" {*}$rect]
          }
        }
        set section ""
      }
    }
  }
  puts $out $line
}
close $in
close $out
file delete $views/work_$top.lef

# NETLISTS AND PARASITICS
# One netlist for the top's timing and one with the supply connections for LVS. The kit has one
# set of extraction rules, so the one SPEF serves every corner.
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v
file copy -force $build/final.spef $views/$top.spef
