# CLOCK SWITCH PINS
# With delays computed on the built clock trees, the phase test found the low phase of the up
# front-end clock at 1.699 ns at SS, under the 1.7 ns that the specification asks of the switch:
# the word clock's falling edge leaves the test mux, the gate and the OR about 16 ps later than
# its rising edge. In each direction the word clock moves to the input of the test mux (A2) and of
# the OR (B) whose falling delay lies nearer its rising one, and the other signal takes the freed
# pin. Each cell is symmetric in the two pins, so the logic is unchanged.
proc swap_pins {block name first second} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ECO no instance $name"
    exit 1
  }
  set first_iterm [$inst findITerm $first]
  set second_iterm [$inst findITerm $second]
  set first_net [$first_iterm getNet]
  set second_net [$second_iterm getNet]
  $first_iterm disconnect
  $second_iterm disconnect
  $first_iterm connect $second_net
  $second_iterm connect $first_net
  puts "ECO $name: [$first_net getName] moved from $first to $second"
}

foreach direction {dn up} {
  swap_pins $block u_tmux_wclk_$direction.u_mux A1 A2
  swap_pins $block u_switch_$direction.u_or A B
}
