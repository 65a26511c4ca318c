set top $::env(FLOW_TOP)
set out $::env(FLOW_SYNTH_DIR)
set libs [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# RVT first, so that it sets the units. The SRAM views come last.
foreach vt $::env(FLOW_VTS) {
  read_liberty [glob $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $libs/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $libs/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $libs/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Enables of four or more register bits become kit clock gates. Their SE pins are joined to scan_en
# after the scan swap, so that every gated register shifts. Each enable's registers are split into
# gates of exactly 7 bits where they can be, the most that keeps the cell area within the fixed
# outline's window; with 8 it fell 155 um2 and the outline was derived again. The gates are ICGx2,
# the size that layout repair gave most of release 2.1's gates.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 -max_bits 7

# DESIGN
read_rtl -top $top {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# The synthesizer does not stop a clock at a clock gate whose enable is held by case analysis, so
# it would time each front end on ls_clk as well as on its word clock. In this mode no path runs
# between ls_clk and a word clock, and the timer of the layout sees none.
set_false_path -from [get_clocks ls_clk] -to [get_clocks {wclk_dn wclk_up}]
set_false_path -from [get_clocks {wclk_dn wclk_up}] -to [get_clocks ls_clk]

# BUILD
synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/$top.v
