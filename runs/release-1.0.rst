Release 1.0
===========

Release 1.0 of ``unipro_lce`` is commit fdc7dbb. Its layout is that of run route 11 (commit
692c5c2): the commits between them change only the testbench and its cases, the reference model
and documents, none of them an input of the flow. The release was made in a clean checkout of
fdc7dbb, with ``build/`` empty at the start:

* ``make signoff THREADS=8`` built synthesis, floorplan, placement, clock trees, routing, fill,
  the GDS and the hand-off views, ran every own check and the view checks, and ended with the
  sign-off command (28.5 minutes in all). Its final DEF has the same SHA-256 as route 11's
  (4a6edc2d...)::

      signoff: checks passed
      signoff: checks-routed passed
      signoff: check-floorplan passed
      signoff: views-checks passed
      SIGNOFF PASS unipro_lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      5 passed, 0 failed

* ``make release`` then applied the release bars to the same layout::

      SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable items are: no frozen ECO table, no rebuilt view, no antenna rules in the kit,
no hardened block below this level, and no listed fault. ``record`` compares the run's figures
with runs/signoff.csv, which the first run wrote.

Four more DRC draws (``signoff run --only drc --seed N`` for N = 1 to 4, on route 11's layout)
passed as well. Each draw covers 66 of the die's 330 windows, and draws may overlap, so not
every window is known to have been checked.

CI (``.ci/run`` with an empty HOME, in a fresh clone beside the locked limits) passed at this
commit: 5 passed, 0 failed, in 10 minutes.

Sign-off figures
----------------

======================================  ==========================================
figure                                  release 1.0 (layout of route 11)
======================================  ==========================================
setup slack, worst mode at SS           +90.1 ps (func_hs, func_ls); +4.33 ns (scan_shift)
hold slack, worst corner (FF)           +9.8 ps
clock skew, insertion, slew             61.9 ps, 279.0 ps, 25.6 ps
static IR drop, VDD and VSS             1.17% (8.19 mV), 1.27% (8.88 mV), estimate
DRC, LVS, router violations             0, pass, 0
die                                     219.13 x 146.07 um, 32,009 um2
cells after synthesis, placed           59,316, 64,947
power at the workload (TT)              66.5 mW, estimate
coverage, lines and branches            96.8%, 95.1%
mutants, all and control                29 of 30, 19 of 20
capture at Rate B                       100%
======================================  ==========================================

Own checks
----------

All passed in the same run: check-latency (96 cases, 8 cycles each, RTL and netlist),
check-xprop (stitched and routed netlist), check-scan (stitched, placed and routed netlist, 8
chains), check-phases (placed estimate; routed at SS, TT and FF: 1.701, 1.706, 1.712 ns),
check-clocks, check-vt, check-floorplan, and the floorplan check's planted faults.

Views
-----

``make views`` wrote the merged GDS, the LEF abstract, the netlist with and without supply
connections, one SPEF (the kit has one RC corner), nine Liberty models (func_hs, func_ls and
scan_shift at SS, TT and FF, one session each) and stand-alone boundary constraints for each
mode and corner. ``make views-checks`` passed: every model within 0.8 ps of flat timing with
SPEF, apart from the resets' bound, which no Liberty arc can carry and which the constraints hand
over; the abstract in agreement with the DEF and the GDS; a stand-in top met every boundary path
from the views alone. Each check's bad-input target failed as it must. runs/views-01.rst has the
tables.

Open items
----------

None stands in signoff/pending. These are listed as weaknesses, none of them a sign-off item:

* Size: 64,947 placed instances against the plan's first estimate of 50,000 (the plan, section
  Size, breaks it down).
* One mutant survivor in each set of the sign-off draw (the u_eb_up read-pointer synchronizer
  and the u_hist_up read-data enable), which no input within the specification reaches; the
  plan's mutant table gives the reasons.
* Back-pressure with AFCs that acknowledge 16 frames: capture is 98.4% with trace_ready low for
  10 cycles, 97.4% for 40 and 62.5% for 250. The interface specification states the limit.
* DRC is sampled, as described above.
* The SRAM timing, power and IR figures rest on typical-only views and black-box layouts.
* Two data frames without payload that end on consecutive cycles on one direction: the decoder
  can skip the history read of the second (when its write buffer is full with a verdict due),
  so its replay gets no mismatch check. No run builds the case.
* The control-symbol type codes are this design's own assignment of the standard's fields.
