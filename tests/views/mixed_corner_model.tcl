source flow/corners.tcl

# A fast timing model written with the slow and the fast corner loaded in one session, as a flow
# that writes every corner's view from one session would write it, for the bad-input run of the
# corner-order check.
set out $::env(VIEWS_BAD_MODELS)
set mode $::env(FLOW_MODE)
set scene ${mode}_fast
file mkdir $out
read_db $build/final.odb
set_mode $mode
foreach {corner tag} $corner_tags {
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
}
if {[llength [sta::scenes]] != 2} {
  error "mixed_corner_model: [llength [sta::scenes]] scenes loaded, expected slow and fast"
}
read_sdc -mode $mode $::env(VIEWS_DIR)/${top}_$scene.sdc
read_sdc -mode $mode $::env(VIEWS_DIR)/${top}_${scene}_netlist.sdc
read_spef $build/final.spef
write_timing_model -scene $scene -library_name ${top}_$scene -cell_name $top $out/${top}_$scene.lib
