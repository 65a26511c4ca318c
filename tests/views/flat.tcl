source flow/corners.tcl
source tests/views/ports.tcl

# FLAT BLOCK
# The routed block with its parasitics, timed in every mode at one corner from the hand-off
# constraints, the boundary file and the file of internal lines together.
set views $::env(VIEWS_DIR)
set reports $::env(VIEWS_REPORTS)
set corner $::env(FLOW_CORNER)
if {[info exists ::env(VIEWS_MODES)]} {
  set modes $::env(VIEWS_MODES)
}
file mkdir $reports
read_db $build/final.odb
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  read_sdc -mode $mode $views/${top}_${mode}_$corner.sdc
  read_sdc -mode $mode $views/${top}_${mode}_${corner}_netlist.sdc
}
read_spef $build/final.spef

foreach mode $modes {
  set_mode $mode
  report_port_slack ${mode}_$corner $reports/flat_${mode}_$corner.tsv
}
