source flow/corners.tcl

# A timing model written with ideal clocks, as a session that misses set_propagated_clock would
# write it, for the bad-input run of the model check.
set out $::env(VIEWS_BAD_MODELS)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set scene ${mode}_$corner
file mkdir $out
read_db $build/final.odb
set_mode $mode
define_scene $scene -mode $mode -liberty $corner_libs($corner)
read_sdc -mode $mode $::env(VIEWS_DIR)/${top}_$scene.sdc
read_sdc -mode $mode $::env(VIEWS_DIR)/${top}_${scene}_netlist.sdc
# The netlist constraints propagate the clocks, so they are made ideal again here.
unset_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -scene $scene -library_name ${top}_$scene -cell_name $top $out/${top}_$scene.lib
