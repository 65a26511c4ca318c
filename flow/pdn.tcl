# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply pins of the block. M7 is left to signals. M6 and M8 both run east to
# west, so the M8 straps are reached from the M5 straps through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 2.0 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 2.0 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than the defaults keep the V6, V7 and V8 arrays within the spacing rules.
# M6 runs east to west, so the stack's M6 landing must stay under 0.64 um tall: three rows of cuts
# keep it near 0.3 um, where a full array under the 1.6 um M8 strap broke the M6 width rule.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORY GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
