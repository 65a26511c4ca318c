source flow/read_design.tcl

set start $::env(FLOW_ECO_START)
read_db $start/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build
set log [open $build/eco_netlist.txt w]
proc note {text} {
  puts $::log $text
  puts "ECO $text"
}

# NETLIST HELPERS
# Combinational names of the routed netlist are not stable between builds, so every net is found
# from the registers and macro pins that it feeds.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Walks back from an input pin through buffers and inverters. Returns the first other driver, and
# each net passed with the number of inversions between it and the pin.
proc trace_back {iterm} {
  set inversions 0
  set chain {}
  set net [$iterm getNet]
  while {1} {
    lappend chain [list $net $inversions]
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [master_of $inst]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $driver $chain]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([master_of $inst]) has no pin $name"
  }
  return $iterm
}

# Nets of a signal in each polarity: a list of {net inverted} pairs.
proc polarities {chain base_inverted} {
  lmap entry $chain {
    lassign $entry net inversions
    list $net [expr {($inversions + $base_inverted) % 2}]
  }
}

# SIGNALS OF EACH DIRECTION
# The read decision: the history macro's write enable is its complement, through a chain of buffers
# and inverters from the gate that decides. The register of the read's issued flag must load the
# same net. The frame-end strobe: the tracked read's active flag takes it through a gate with the
# synchronous reset. The write buffer's first valid flag comes from its register's QN.
set reset_register "u_rst_core.stage\[1\]\$_DFF_PN0_"

proc direction_signals {dir} {
  global reset_register
  set macro [find_inst u_hist_$dir.u_macro]
  lassign [trace_back [pin_of $macro we_in]] issue_driver issue_chain
  set issue_net [$issue_driver getNet]
  set root_inversions [lindex $issue_chain end 1]
  # we_in is the complement of the decision
  set issue_inverted [expr {($root_inversions + 1) % 2}]

  set issued [find_inst "u_dec_$dir.track1\[47\]\$_SDFF_PP0_"]
  set seen 0
  set frontier [list [[pin_of $issued D] getNet]]
  for {set depth 0} {$depth < 6 && !$seen} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $issue_net} {
        set seen 1
        break
      }
      set inst [[driver_of $net] getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  if {!$seen} {
    error "$dir: the issued flag's register does not load the read decision [$issue_net getName]"
  }

  set active [find_inst "u_dec_$dir.track1\[53\]\$_SDFF_PP0_"]
  lassign [trace_back [pin_of $active D]] gate_driver gate_chain
  if {[lindex $gate_chain end 1] != 0} {
    error "$dir: an inverter stands between the active flag's gate and its register"
  }
  set gate [$gate_driver getInst]
  switch -glob [master_of $gate] {
    AND2* {set input_inverted 0}
    NOR2* {set input_inverted 1}
    default {error "$dir: the active flag's gate is [master_of $gate], not AND2 or NOR2"}
  }
  set frame_end {}
  foreach pin {A B} {
    lassign [trace_back [pin_of $gate $pin]] driver chain
    if {[[$driver getInst] getName] eq [string map {[ \\[ ] \\]} $reset_register] ||
        [[$driver getInst] getName] eq $reset_register} continue
    set frame_end [polarities $chain $input_inverted]
  }
  if {[llength $frame_end] == 0} {
    error "$dir: no frame-end input on the active flag's gate"
  }

  set valid [find_inst "u_dec_$dir.wb_valid\[0\]\$_SDFFE_PP0P_"]
  set valid_net [[pin_of $valid QN] getNet]
  set buffer_valid [list [list $valid_net 1]]
  foreach iterm [$valid_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
      lappend buffer_valid [list [[pin_of $inst Y] getNet] 0]
    }
  }

  note "$dir: read decision [$issue_net getName] from [[$issue_driver getInst] getName] ([master_of [$issue_driver getInst]]) at [inst_xy [$issue_driver getInst]], [expr {$issue_inverted ? "inverted" : "true"}], [llength $issue_chain] nets to we_in"
  note "$dir: frame end [join [lmap entry $frame_end {format "%s%s" [expr {[lindex $entry 1] ? "!" : ""}] [[lindex $entry 0] getName]}] {, }]"
  note "$dir: write buffer valid [join [lmap entry $buffer_valid {format "%s%s" [expr {[lindex $entry 1] ? "!" : ""}] [[lindex $entry 0] getName]}] {, }]"
  return [list issue_driver $issue_driver issue_inverted $issue_inverted frame_end $frame_end buffer_valid $buffer_valid]
}

# SPARE GROUPS
# A spare gate is free while its output is open and every input is on its group's tie net.
set spare_prefix spare_

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match "*_tie_gates_low" [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_groups {} {
  global spare_prefix
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${spare_prefix}(\[0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$" [$inst getName] -> group kind index]} continue
    dict lappend groups $group [list $kind $inst]
  }
  return $groups
}

# The nearest group to the point with a free gate of every kind asked for, counted with repeats.
proc pick_group {point kinds used} {
  set best {}
  dict for {group cells} [spare_groups] {
    set chosen {}
    set ok 1
    foreach kind $kinds {
      set found ""
      foreach cell $cells {
        lassign $cell cell_kind inst
        if {$cell_kind ne $kind || [lsearch -exact $chosen $inst] >= 0 || [lsearch -exact $used $inst] >= 0} continue
        if {![spare_free $inst]} continue
        set found $inst
        break
      }
      if {$found eq ""} {
        set ok 0
        break
      }
      lappend chosen $found
    }
    if {!$ok} continue
    set where [inst_xy [lindex $chosen 0]]
    set gap [distance $point $where]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $group $chosen]
    }
  }
  if {![llength $best]} {
    error "no spare group has free [join $kinds {, }]"
  }
  return [lrange $best 1 2]
}

# The net of a signal in the polarity asked for that comes nearest the point.
proc nearest_net {candidates inverted point} {
  set best {}
  foreach entry $candidates {
    lassign $entry net net_inverted
    if {$net_inverted != $inverted} continue
    foreach iterm [$net getITerms] {
      set gap [distance $point [inst_xy [$iterm getInst]]]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
  }
  return [lindex $best 1]
}

# CONNECTIONS
set eco_nets {}
proc eco_net {net} {
  if {[lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
}

# A net that loses a pin or changes its driver is routed again whole. A routed net that only gains
# loads keeps its wiring, and each new load gets a branch of its own (eco_branches.txt).
set rebuilt {}
set added_loads {}
proc rebuild {net} {
  dict set ::rebuilt [$net getName] 1
}

proc join_pin {inst pin net} {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_net $old
    rebuild $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_net $net
  if {[$iterm isOutputSignal]} {
    rebuild $net
  } else {
    dict lappend ::added_loads [$net getName] [list [$inst getName] $pin]
  }
  note "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# LOADS OF THE DECISION
# A load of the old decision that reaches none of the history port's outputs (macro pins, the
# issued flag, the read-done flag) serves only the write buffer's retire, which the new rule leaves
# as it was: with the buffer empty there is no retire either way. Such loads keep the old net.
proc needs_new_decision {iterm dir} {
  set targets [list u_hist_$dir.u_macro "u_dec_$dir.track1\[47\]\$_SDFF_PP0_" "u_hist_$dir.read_done\$_SDFF_PP0_"]
  set frontier [list $iterm]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach load $frontier {
      set inst [$load getInst]
      set name [string map {\\ ""} [$inst getName]]
      foreach target $targets {
        if {$name eq [string map {\\ ""} $target]} {
          return 1
        }
      }
      if {[[$inst getMaster] isBlock] || [string match *DFF* [master_of $inst]] || [string match SDF* [master_of $inst]] ||
          [string match ICG* [master_of $inst]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach next_load [[$out getNet] getITerms] {
          if {[$next_load isInputSignal]} {
            lappend next $next_load
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# PLACED CELLS
# The fallback puts new cells into the filler nearest the decision gate. Only the fillers under a
# new cell are removed, and single-site fillers close what they leave, so every other cell keeps
# its name, master and place.
set placed_cells {}
proc place_cell {master_name name point} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set site [[lindex [$::block getRows] 0] getSite]
  set site_width [$site getWidth]
  set fillers {}
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [master_of $inst]]} continue
    set box [$inst getBBox]
    set gap [distance $point [inst_xy $inst]]
    if {$gap > 10.0} continue
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  dict for {y row} $fillers {
    set row [lsort -integer -index 0 $row]
    set run {}
    foreach filler $row {
      lassign $filler x0 x1 inst
      if {[llength $run] && [lindex $run end 1] != $x0} {
        set run {}
      }
      lappend run $filler
      while {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set x [lindex $run 0 0]
        set gap [distance $point [list [expr {($x + $width / 2.0) / $::dbu}] [expr {$y / double($::dbu)}]]]
        if {![llength $best] || $gap < [lindex $best 0]} {
          set best [list $gap $x $y $run]
        }
        set run [lrange $run 1 end]
      }
    }
  }
  if {![llength $best]} {
    error "no filler run for $master_name within 10 um of $point"
  }
  lassign $best gap x y run
  set orient [[lindex $run 0 2] getOrient]
  set flavor [regsub {^FILLER[a-z0-9]*_} [master_of [lindex $run 0 2]] ""]
  set covered 0
  set removed {}
  foreach filler $run {
    lassign $filler x0 x1 inst
    if {$x0 >= $x + $width} break
    lappend removed [$inst getName]
    set covered $x1
    odb::dbInst_destroy $inst
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set added 0
  for {set fill [expr {$x + $width}]} {$fill < $covered} {incr fill $site_width} {
    set filler [odb::dbInst_create $::block [$db findMaster FILLERxp5_$flavor] ${name}_fill_$added]
    $filler setOrient $orient
    $filler setLocation $fill $y
    $filler setPlacementStatus PLACED
    incr added
  }
  lappend ::placed_cells $name
  note "  placed $name ($master_name) at [inst_xy $inst], [format %.1f $gap] um from the decision gate, over fillers [join $removed {, }]; $added single-site fillers after it"
  return $inst
}

# FIX
# The new read decision is the old one or a frame end that meets an empty write buffer:
#   issue' = issue | (frame_end & !valid0)
# It replaces the decision at its gate, ahead of every buffer and hold chain. The recipe names the
# spare gates that build it (FLOW_ECO_RECIPE):
#   complex   an OAI22 (decision inverted) or AOI22 (decision true) and an inverter
#   fast      the early term first, then a NAND2 or NOR2 on the decision and an inverter
#   buffered  as fast, with the group's BUFx2 driving the wire back to the loads
# A signal missing in the polarity needed comes from a spare inverter in the same group.
set recipe complex
if {[info exists ::env(FLOW_ECO_RECIPE)]} {
  set recipe $::env(FLOW_ECO_RECIPE)
}
note "recipe $recipe"
set used {}
foreach dir {dn up} {
  set signals [direction_signals $dir]
  set issue_driver [dict get $signals issue_driver]
  set root [$issue_driver getInst]
  set point [inst_xy $root]
  set issue_inverted [dict get $signals issue_inverted]
  set frame_end [dict get $signals frame_end]
  set buffer_valid [dict get $signals buffer_valid]
  switch $recipe {
    complex {
      set kinds [expr {$issue_inverted ? {oai22 inv} : {aoi22 inv}}]
      set end_inverted $issue_inverted
      set valid_inverted [expr {1 - $issue_inverted}]
    }
    fast - buffered {
      set kinds [expr {$issue_inverted ? {nand2 nand2 inv} : {nor2 nor2 inv}}]
      set end_inverted [expr {1 - $issue_inverted}]
      set valid_inverted $issue_inverted
      if {$recipe eq "buffered"} {
        lappend kinds buf
      }
    }
    placed {
      set kinds {}
      set end_inverted $issue_inverted
      set valid_inverted [expr {1 - $issue_inverted}]
    }
    default {
      error "unknown recipe $recipe"
    }
  }
  set end_net [nearest_net $frame_end $end_inverted $point]
  set valid_net [nearest_net $buffer_valid $valid_inverted $point]
  if {$recipe eq "placed"} {
    set cells {}
    if {$end_net eq ""} {
      set end_net [odb::dbNet_create $block eco03_${dir}_frame_end]
      note "$dir: a placed inverter gives the frame end"
      set inverter [place_cell INVx1_ASAP7_75t_L eco03_${dir}_frame_end_inverter $point]
      join_pin $inverter A [nearest_net $frame_end [expr {1 - $end_inverted}] $point]
      join_pin $inverter Y $end_net
    }
    if {$valid_net eq ""} {
      set valid_net [odb::dbNet_create $block eco03_${dir}_buffer_valid]
      note "$dir: a placed inverter gives the write buffer's valid flag"
      set inverter [place_cell INVx1_ASAP7_75t_L eco03_${dir}_buffer_valid_inverter $point]
      join_pin $inverter A [nearest_net $buffer_valid [expr {1 - $valid_inverted}] $point]
      join_pin $inverter Y $valid_net
    }
  } else {
    if {$end_net eq ""} {
      lappend kinds inv
    }
    if {$valid_net eq ""} {
      lappend kinds inv
    }
    lassign [pick_group $point $kinds $used] group cells
    lappend used {*}$cells
    note "$dir: spare group $group, [llength $cells] cells, [format %.1f [distance $point [inst_xy [lindex $cells 0]]]] um from the decision gate"
    set spare_inverters [lrange $cells [expr {$recipe eq "complex" ? 2 : ($recipe eq "fast" ? 3 : 4)}] end]

    # DON'T-TOUCH OFF
    set tie [[pin_of [lindex $cells 0] A[expr {$recipe eq "complex" ? 1 : ""}]] getNet]
    $tie setDoNotTouch 0
    foreach inst $cells {
      $inst setDoNotTouch 0
    }

    # MISSING POLARITIES
    if {$end_net eq ""} {
      set inverter [lindex $spare_inverters 0]
      set spare_inverters [lrange $spare_inverters 1 end]
      set end_net [odb::dbNet_create $block eco03_${dir}_frame_end]
      note "$dir: [$inverter getName] at [inst_xy $inverter] inverts the frame end"
      join_pin $inverter A [nearest_net $frame_end [expr {1 - $end_inverted}] $point]
      join_pin $inverter Y $end_net
    }
    if {$valid_net eq ""} {
      set inverter [lindex $spare_inverters 0]
      set valid_net [odb::dbNet_create $block eco03_${dir}_buffer_valid]
      note "$dir: [$inverter getName] at [inst_xy $inverter] inverts the write buffer's valid flag"
      join_pin $inverter A [nearest_net $buffer_valid [expr {1 - $valid_inverted}] $point]
      join_pin $inverter Y $valid_net
    }
  }

  # CUT
  set issue_net [$issue_driver getNet]
  set before [odb::dbNet_create $block eco03_${dir}_read_before]
  if {$recipe ne "placed"} {
    set middle [odb::dbNet_create $block eco03_${dir}_read_after_n]
  }
  eco_net $issue_net
  set kept {}
  foreach iterm [$issue_net getITerms] {
    if {[$iterm isInputSignal] && ![needs_new_decision $iterm $dir]} {
      lappend kept $iterm
    }
  }
  $issue_driver disconnect
  $issue_driver connect $before
  eco_net $before
  rebuild $issue_net
  rebuild $before
  note "  [$root getName]/[[$issue_driver getMTerm] getName]: [$issue_net getName] -> [$before getName]"
  foreach iterm $kept {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $before
  }

  # JOIN
  switch $recipe {
    complex {
      lassign $cells gate output_inverter
      if {$issue_inverted} {
        join_pin $gate A1 $before
        join_pin $gate B1 $end_net
        join_pin $gate B2 $valid_net
      } else {
        join_pin $gate A1 $end_net
        join_pin $gate A2 $valid_net
        join_pin $gate B1 $before
        join_pin $gate B2 $before
      }
      join_pin $gate Y $middle
      join_pin $output_inverter A $middle
      join_pin $output_inverter Y $issue_net
    }
    placed {
      # OA21 gives !issue' = !issue & (!frame_end | valid0); AO21 gives issue' = issue | frame_end & !valid0
      set cell [expr {$issue_inverted ? "OA21x2_ASAP7_75t_L" : "AO21x2_ASAP7_75t_L"}]
      set gate [place_cell $cell eco03_${dir}_read_gate $point]
      join_pin $gate A1 $end_net
      join_pin $gate A2 $valid_net
      join_pin $gate B $before
      join_pin $gate Y $issue_net
      set cells [list $gate]
    }
    fast - buffered {
      lassign $cells early gate output_inverter buffer
      set term [odb::dbNet_create $block eco03_${dir}_empty_end]
      join_pin $early A $end_net
      join_pin $early B $valid_net
      join_pin $early Y $term
      join_pin $gate A $before
      join_pin $gate B $term
      join_pin $gate Y $middle
      join_pin $output_inverter A $middle
      if {$recipe eq "buffered"} {
        set inverted [odb::dbNet_create $block eco03_${dir}_read_after]
        join_pin $output_inverter Y $inverted
        join_pin $buffer A $inverted
        join_pin $buffer Y $issue_net
      } else {
        join_pin $output_inverter Y $issue_net
      }
    }
  }
  note "$dir: [join [lmap inst $cells {format "%s (%s) at %s" [$inst getName] [master_of $inst] [inst_xy $inst]}] {, }] drive [$issue_net getName] in place of [$root getName]; [llength $kept] loads of the retire alone keep the old decision"

  # DON'T-TOUCH BACK ON
  # The gates taken stay free of the mark. The tie net and the gates left on it are marked again.
  if {$recipe ne "placed"} {
    $tie setDoNotTouch 1
    set marked {}
    foreach iterm [$tie getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0 || [lsearch -exact $marked $inst] >= 0} continue
      $inst setDoNotTouch 1
      lappend marked $inst
    }
    note "$dir: don't-touch cleared on [join [lmap inst $cells {$inst getName}] {, }] and net [$tie getName]; set again on [$tie getName] and its [llength $marked] cells"
  }
}

# CHECKS
# Every spare gate is either taken here or still free and marked, and no cell was added or moved.
set free 0
set taken 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || [string match *_tie_* [$inst getName]] ||
      [string match *_dffhqn_* [$inst getName]]} continue
  if {[lsearch -exact $used $inst] >= 0} {
    incr taken
    continue
  }
  if {![spare_free $inst] || ![$inst isDoNotTouch]} {
    error "spare [$inst getName] is neither taken nor free and marked"
  }
  incr free
}
note "spare gates: $taken taken, $free free and marked"

# Placed cells join the supply nets by the database's own connection rules.
if {[llength $placed_cells]} {
  global_connect
}

set out [open $build/eco_nets.txt w]
puts $out [join [lsort $eco_nets] "\n"]
close $out
set out [open $build/eco_branches.txt w]
set branches 0
foreach name [lsort $eco_nets] {
  set net [$block findNet $name]
  if {[dict exists $rebuilt $name] || [$net getWire] eq "NULL" || ![dict exists $added_loads $name]} continue
  foreach load [dict get $added_loads $name] {
    puts $out [concat $name $load]
    incr branches
  }
}
close $out
note "nets that keep their wiring and gain a branch: $branches loads"
note "nets to route: [llength $eco_nets]"
close $log

write_db $build/netlist.odb
write_def $build/netlist.def
