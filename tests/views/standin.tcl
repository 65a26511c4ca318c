source tests/views/ports.tcl

# A top level that holds the block alone, each port wired straight to a top port of the same name.
# It reads the hand-off views only: the abstract, the timing model of one mode and corner and that
# mode's boundary constraints. The kit's buffer library serves the driving cell of the constraints.
set reports $::env(VIEWS_REPORTS)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set top unipro_lce
set lef $::env(VIEWS_LEF)
set liberty $::env(VIEWS_LIBERTY)
set sdc $::env(VIEWS_SDC)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set tag [dict get {slow SS typ TT fast FF} $corner]
file mkdir $reports
set_thread_count 1

# LIBRARIES AND ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*]
read_liberty $liberty

# STAND-IN NETLIST
# Ports and directions come from the abstract. Bus bits are gathered into vectors.
set pins {}
set in [open $lef]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction] && [info exists pin]} {
    dict set pins $pin [string tolower $direction]
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    dict unset pins $pin
  }
}
close $in
set vectors {}
dict for {pin direction} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
    dict lappend vectors $base $bit
    dict set directions $base $direction
  } else {
    dict set vectors $pin {}
    dict set directions $pin $direction
  }
}
set netlist $reports/standin_${mode}_$corner.v
set out [open $netlist w]
puts $out "module ${top}_standin ([join [dict keys $vectors] {, }]);"
dict for {base bits} $vectors {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  $top u_block ([join [lmap base [dict keys $vectors] {format ".%s(%s)" $base $base}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design ${top}_standin

# BOUNDARY TIMING
read_sdc $sdc
set_propagated_clock [all_clocks]
report_port_slack [lindex [sta::scenes] 0] $reports/standin_${mode}_$corner.tsv
puts "STANDIN $mode $corner ports [dict size $pins]"
