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
# The memories carry VDD and VSS as M4 straps across their full width. Dense M5 straps reach every
# one of them with vias and join the M8 straps above through stacks, so a memory does not hang on
# the one or two core M5 straps that happen to cross it. The first strap stands clear of the signal
# pins on the west edge. A halo would cut the core straps back a pitch short of each memory and
# leave the rails beside it without vias, so the grid has none.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid memories -layer M5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
# Two columns of cuts at 0.128 um make the M7 landing of a stack 0.16 um wide, a width that M7
# allows. Three columns at 0.08 um gave 0.192 um, an even multiple of the M7 minimum width, which
# the deck rejects (M7.W.3).
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.128 0.08} -max_rows 3

pdngen
