Release 2.3: capture, reassembly, trace and ring repairs
========================================================

Release 2.3 is a new layout from rtl/ and flow/ with the eight repairs of run record Repair 01,
at release 2.2's speed grade, outline and pins. Its layout inputs are those of commit 930ab17
(the repaired RTL and the SLVT fill); the commits after it change the power window, the own
checks, a bench check, the record figures and documents, none of them an input of the layout.

Runs
----

* ``make vt-recover THREADS=8`` of 73cc9bb stopped twice at the end of the flow. The finish
  stage had no SLVT filler (DPL-0050: no fillers found for SLVTN), because setup repair at
  placement now took SLVT cells for the formatter engine's paths, and the GDS merge had no SLVT
  cell layouts. Both were added (930ab17), and equivalence reads the SLVT libraries (c271b20).
  The flow then ran to the end from the finish stage.
* ``make signoff THREADS=8`` on that build in the project's home: 11 of 14 own check steps
  passed. check-phases-routed failed at SS, TT and FF: the up switch's gate enables were unknown
  from the start. A netlist simulation with a monitor showed word_toggle of u_switch_up turning
  unknown at 31 ps, while the word clock tree was still unknown and its random start differed
  from its input; no reset clears it until its clock runs. The phase test now gives each word
  clock one pulse in reset (dc0b5a1), and the SS run then passed with 1.702 ns (dn) and 1.703 ns
  (up). check-abstract-2v1 failed: the abstract gains SLVTN and SLVTP obstructions over the
  whole die and is otherwise 2.1's, byte for byte; the check now sets those two layers aside
  (9062866). The sign-off command failed only on record, whose figures were 2.2's: SIGNOFF FAIL,
  28 passed, failed record.
* ``make record`` on the same build: SIGNOFF PASS, 28 passed (lock and goals judged, 19 figures
  written to runs/signoff.csv).
* ``make signoff THREADS=8`` of 8c68835 in a fresh clone, with build/ a link to an empty folder
  under /var/cache, 14:25 to 15:47. Every stage ran again, and the final DEF equals the home
  build's (SHA-256 03e28725...). The own checks passed, 14 of 14, and the sign-off command gave
  ``SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with record judged. The mutant check caught 27 of 30 and 18 of 20: the timestamp
  check of eb9057e caught mutants 91 and 95, and 0, 7, 11, 97 and 102 survived.
* The bench cases of d83aa36 add D.7.1 in the other column to the errors run and a relock of dn
  lane 1 on a lead-in to the directed run. The mutant check of that commit's sources catches 7
  and 97 as well. Mutant 0 stays, because only a start-of-burst marker with a disparity error in
  its second byte reaches it, and that outcome is not specified (design review V10). With that
  input in a trial case, not committed, the RTL counted one code error where the reference model
  expected none.
* ``make signoff THREADS=8`` of 1a1abd4 in the same build, 15:51 to 16:55: the flow stages were
  kept, the own checks passed 14 of 14 and the sign-off command gave SIGNOFF PASS, 29 passed,
  with every figure of the clean run and mutants 28 of 30 and 19 of 20.
* ``make power-run`` on that build: 70.09 mW over the whole workload run, 54.05 mW of it in the
  SRAM macros (release 2.2: 69.69 mW, 15.64 mW of logic).
* ``make release THREADS=8`` on that build, 17:00 to 17:24: the release bars, with nothing open,
  gave SIGNOFF PASS, 29 passed.

Figures
-------

================================  ====================  ====================
figure                            release 2.2           release 2.3
================================  ====================  ====================
setup, SS (func)                  +18.4 ps              +14.9 ps
hold, FF                          +8.7 ps               +8.5 ps
skew (sign-off)                   53.2 ps               45.4 ps
port-register skew                26.5 ps               21.0 ps
cells after synthesis             58,310                59,321
placed instances                  64,661                66,158
clock gates                       2,678                 2,763
RVT / LVT / SLVT                  87.5 / 12.5 / 0%      88.0 / 11.5 / 0.5%
die from the formula              +0.29%                -0.56%
logic power in the window         16.975 mW             17.434 mW
total power in the window         71.05 mW              71.51 mW
IR drop                           1.40%                 1.40%
mutants, default draw             29/30, 18/20          28/30, 19/20
logic power, whole run            15.642 mW             16.046 mW
================================  ====================  ====================

The setup margin fell by 3.5 ps: the worst paths before repair are now the formatter engine's
(item_end, trace_data), which repair met with LVT and 300 SLVT cells. Logic power rose by
0.46 mW with the engine's 184 registers, the front ends' enables and the SLVT leakage.

Not run
-------

* Mutant draws with seeds other than the default.
