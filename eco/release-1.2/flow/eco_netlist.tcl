source flow/corners.tcl
source flow/eco_common.tcl

set start $::env(FLOW_ECO_START)
read_db $start/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
# Cells with their masters and places, and the pins of every net, for the report and for the
# choice of nets to route again.
write_start_state $block $build/start_cells.txt $build/start_nets.txt

# START SLACK OF THE REUSED NETS
# Setup slack at the driver of each start net that the patches will load, timed as the start was,
# with its own parasitics. The patches' lists of those nets are read ahead of their edits.
set eco_reused {}
foreach patch $::env(FLOW_ECO_PATCH) {
  set handle [open $patch]
  foreach line [split [read $handle] "\n"] {
    if {[string match "lappend eco_reused *" $line]} {
      eval $line
    }
  }
  close $handle
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
read_spef $start/final.spef
set start_slack {}
foreach name $eco_reused {
  set driver [driver_of [$block findNet $name]]
  if {$driver eq ""} continue
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[llength $pin]} {
    dict set start_slack $name [get_property $pin slack_max]
  }
}

# START PATHS
# The endpoints within 20 ps of the start's worst setup slack, with their slack. The ECO must not
# leave any of them worse.
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
set start_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$worst + 20.0}]] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $start_paths $pin] || $slack < [dict get $start_paths $pin]} {
    dict set start_paths $pin $slack
  }
}
write_list $build/start_paths.txt [lmap {pin slack} $start_paths {list $pin $slack}]

# PATCH
set eco_redrives {}
set eco_gates {}
foreach patch $::env(FLOW_ECO_PATCH) {
  source $patch
}
set patch_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] $eco_prefix*]]
puts "ECO patch: $patch_cells cells, [llength $eco_redrives] endpoints, [llength $eco_gates] clock gates"

# ENDPOINTS
# Each changed endpoint takes its new driver at the head of the buffers that the start layout put
# in front of it (hold buffers on the SRAM inputs among them), so those buffers stay.
set dead_nets {}
foreach entry $eco_redrives {
  lassign $entry inst_name pin net_name
  set net [$block findNet $net_name]
  if {$inst_name eq ""} {
    puts "ECO an output port changed ($pin), which the script does not re-drive"
    exit 1
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "ECO no $inst_name or $net_name in the database"
    exit 1
  }
  lappend dead_nets [redrive [$inst findITerm $pin] $net]
}

# CLOCK GATES
# Every start gate keeps its place in the tree and its test enable on scan_en, and takes the new
# logic on its enable.
foreach entry $eco_gates {
  lassign $entry gate_name enable_name
  set gate [$block findInst $gate_name]
  lappend dead_nets [redrive [$gate findITerm ENA] [$block findNet $enable_name]]
}

# SWEEP
# Gates left without a load go, and then the gates that fed only them. Flops, macros, clock
# cells, fillers and taps stay whatever they drive.
set swept [sweep_dead $block $dead_nets]
write_list $build/swept.txt $swept
puts "ECO [llength $swept] cells swept"

# ISOLATION BUFFERS
# A start net with less than 150 ps of setup slack in the start gives its new loads to a buffer
# of their own, so that the start's paths through it keep their timing. Unbuffered, the new loads
# took the start's worst path (seq_h to seq_window) from +84 to -14 ps in the router's timing, in
# a first run with an earlier patch. The buffer stands at the
# driver, so that the start net gains a short stub and the buffer drives the long wire.
set isolation_slack 150.0
set isolated {}
dict for {name slack} $start_slack {
  set net [$block findNet $name]
  if {$net eq "NULL" || $slack eq "" || $slack >= $isolation_slack} continue
  set driver [driver_of $net]
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set new_loads {}
  foreach iterm [loads_of $net] {
    if {[string match $eco_prefix* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} continue
  set index [llength $isolated]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${eco_prefix}isolation_$index]
  set output [odb::dbNet_create $block ${eco_prefix}isolation_${index}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend isolated "$name [format %.1f $slack] [llength $new_loads]"
}
write_list $build/isolated.txt $isolated
puts "ECO [llength $isolated] start nets isolated by a buffer"

check_new_pins $block [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $eco_prefix*]
write_db $build/netlist.odb
