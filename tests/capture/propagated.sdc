# Delays for simulation are computed with the slews of the built clock trees. With ideal clocks the
# tree cells and the clock-to-output arcs of every register would be computed from an ideal edge.
set_propagated_clock [all_clocks]
