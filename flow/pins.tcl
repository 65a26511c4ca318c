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

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
