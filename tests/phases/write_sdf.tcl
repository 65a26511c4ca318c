source flow/read_design.tcl

read_def $::env(PHASES_DEF)
# A test-mode run names its own constraints (PHASES_SDC, a list read in order).
set sdc_files constraints/func_hs.sdc
if {[info exists ::env(PHASES_SDC)] && $::env(PHASES_SDC) ne ""} {
  set sdc_files $::env(PHASES_SDC)
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform/setRC.tcl

if {$::env(PHASES_SPEF) ne ""} {
  # ROUTED LAYOUT
  read_spef $::env(PHASES_SPEF)
} else {
  # PLACED LAYOUT
  # Before clock tree synthesis each switch output drives its whole front-end domain. A buffer is
  # put on each output, as the tree builder will, so that the switch sees the load of a tree
  # root. Wires are estimated from the placement, so every delay is an estimate.
  set block [ord::get_db_block]
  foreach direction {dn up} {
    set switch_or [$block findInst u_switch_$direction.u_or]
    if {$switch_or eq "NULL"} {
      error "no instance u_switch_$direction.u_or in the layout"
    }
    set net [[$switch_or findITerm Y] getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name phase_root_$direction -net_name phase_root_$direction
  }
  estimate_parasitics -placement
}

write_verilog $::env(PHASES_NETLIST)

# Case analysis holds one branch of each switch, whose arcs need values too.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(PHASES_SDF)
