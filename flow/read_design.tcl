source flow/settings.tcl

set platform [file join $::env(FLOW_HOME) platforms asap7]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# The flow works at the slow corner. A check may ask for another (FLOW_LIB_CORNER = TT or FF).
set lib_corner SS
if {[info exists ::env(FLOW_LIB_CORNER)]} {
  set lib_corner $::env(FLOW_LIB_CORNER)
}
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2*.lib*] {
    # The kit ships a second, newer FF view of the RVT simple cells, which would link twice.
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

source flow/vt.tcl
