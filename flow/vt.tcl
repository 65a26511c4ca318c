# BARRED CELLS
# The small and fractional drives crowd the pins, and DFFHQx4 has no scan twin. SLVT cells are
# barred outside setup repair.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set slvt_cells {*_ASAP7_75t_SL}
set_dont_use $barred_cells
set_dont_use $slvt_cells

# SETUP REPAIR
# RVT is the base. A first pass may use LVT, and only the paths that still miss get SLVT.
proc repair_setup {args} {
  repair_timing -setup {*}$args
  unset_dont_use $::slvt_cells
  set_dont_use $::barred_cells
  repair_timing -setup {*}$args
  set_dont_use $::slvt_cells
}
