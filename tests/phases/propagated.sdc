# Delays for simulation are computed on the built clock trees. With ideal clocks the cells of
# every clock path and the clock-to-output arcs of the registers would be timed from an ideal edge.
set_propagated_clock [all_clocks]
