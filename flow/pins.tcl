# PIN SIDES
# The PHY enters on the west edge above the keep-out, dn in the north half and up in the south half.
# Trace and trigger leave on the east edge above the trace buffer, the ring runs along the north
# edge east of the dn memories, and clocks, resets and scan enter on the south edge between the
# keep-out and the up memories.
set trace_top [expr {[[$trace getBBox] yMax] / double($dbu)}]
set middle [expr {$die_height / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set west_low [expr {$keepout_size + $pin_margin}]
set west_high [expr {$die_height - $pin_margin}]
set east_low [expr {$trace_top + $pin_margin}]
set north_low [expr {$row_end(dn) + $pin_margin}]
set south_high [expr {$row_start(up) - $pin_margin}]

set_io_pin_constraint -pin_names [port_names {phy_dn_*}] -region left:$middle-$west_high
set_io_pin_constraint -pin_names [port_names {phy_up_*}] -region left:$west_low-$middle
set_io_pin_constraint -pin_names [port_names {trace_* trig_*}] -region right:$east_low-$west_high
set_io_pin_constraint -pin_names [port_names {ring_in_* ring_out_*}] \
  -region top:$north_low-[expr {$die_width - $pin_margin}]
set_io_pin_constraint -pin_names [port_names {core_clk ls_clk wclk_* ring_clk rst_n ring_rst_n scan_* test_mode}] \
  -region bottom:$west_low-$south_high

# PIN PLACES
# On release 1.2's outline every pin takes its 1.2 place from the table, so that the block drops into
# the same top level. Otherwise the pins are placed within their sides.
if {$outline_kept} {
  set table [open $pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] name layer x y width height
    if {[get_ports $name] eq ""} {
      puts "PINS $name of the table is no port"
      exit 1
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $table
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$placed != $signal_pins} {
    puts "PINS the table places $placed pins of $signal_pins"
    exit 1
  }
  puts "PINS $placed pins placed from $pin_table"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
