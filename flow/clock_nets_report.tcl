source flow/read_design.tcl

set layout $::env(REPORT_LAYOUT)
set tag "$layout\t$lib_corner"

# LAYOUT AND CONSTRAINTS
# As in the capture report: the parasitics come first, because the port budgets of the constraints
# count from the tree's mean arrival, and again after the constraints, which set the port loads.
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_main
read_sdc $sdc_scan_ports
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

# Drivers without parasitics, ports included.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# ARRIVALS AT THE SINKS
# One line per sink pin and clock edge at the source that makes the pin rise, early and late in ps.
# A sink that no clock reaches (a branch held off by case analysis) gets a line with none.
set net_file [open $::env(REPORT_NETS)]
set net_names [lmap line [lrange [split [string trimright [read $net_file] \n] \n] 1 end] {lindex [split $line \t] 0}]
close $net_file

set rise {\((\S+) ([\^v])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)}
set sink_count 0
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "NET\t$tag\t$name\tmissing\t-\t-"
    continue
  }
  set driver -
  set sinks {}
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin_name
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $pin_name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  set driver_name $driver
  if {[string first / $driver] >= 0} {
    set driver_name [get_full_name [get_pins $driver]]
  }
  set annotated [expr {$driver ne "-" && ![dict exists $unannotated $driver_name] ? "yes" : "no"}]
  puts "NET\t$tag\t$name\t[llength $sinks]\t$driver\t$annotated"

  foreach pin_name [lsort $sinks] {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin_name]}
    set found 0
    foreach {-> clock edge early late} [regexp -all -inline $rise $text] {
      puts "SINK\t$tag\t$name\t$pin_name\t$clock\t$edge\t$early\t$late"
      incr found
    }
    if {!$found} {
      puts "SINK\t$tag\t$name\t$pin_name\t-\t-\tnone\tnone"
    }
    incr sink_count
  }
}
puts "CLOCKNETS\t$tag\tnets [llength $net_names]\tsinks $sink_count"
