source flow/corners.tcl

read_db $build/routed.odb
set block [ord::get_db_block]
file mkdir $build/finish

# FILL
# Plain fillers close every gap in the rows. Decap cells are left out, because after routing their
# metal can break spacing to the signal wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# REPORTS
source $platform/setRC.tcl
set ::clock_tree_built 1
read_modes
read_spef $build/final.spef
report_scenes final
foreach mode $modes {
  report_register_arrivals $mode
}
report_check_types -max_slew -max_capacitance -violators
report_design_area
