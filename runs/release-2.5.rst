Release 2.5: deskew repair for close marker pairs
==================================================

Release 2.5 is a new layout from rtl/ and flow/ with the deskew repair of run record Repair 03,
at release 2.4's speed grade, outline and pins. Its layout inputs are those of commit 4babdde;
the commits after it change the bench's cases, the reference model, the bench, the list of open
items, the record figures and documents, none of them an input of the layout.

Runs
----

* ``make signoff THREADS=8`` in the project's home from an empty build, 23:14 to 00:24. The
  layout stages ran on 4babdde, and the bench's new cases were in place before the own checks
  started. The own checks passed, 14 of 14, and the sign-off command gave ``SIGNOFF PASS
  unipro_lce: 29 passed`` with the record of release 2.4 judged (wire length 472,272 um against
  478,819 recorded).
* ``make signoff THREADS=8`` of 0c61248 in a fresh clone, with build/ a link to an empty folder
  under /var/cache, 00:24 to 01:51. Every stage ran again, and the final DEF equals the home
  build's (SHA-256 93927737...). The own checks passed, 14 of 14, and the sign-off command gave
  ``SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with the record of release 2.4 judged and every figure but the RTL simulation time
  equal to the home run's. The mutant check caught 28 of 30 and 19 of 20; mutants 0, 11 and 102
  survived.
* ``make record THREADS=8`` on the clean build, 01:52 to 02:15: SIGNOFF PASS, 28 passed, record
  not compared, figures written to runs/signoff.csv (bda7b7c).
* ``make release THREADS=8`` on the clean build, 02:16 to 02:39: the release bars, with nothing
  open, gave SIGNOFF PASS, 29 passed, with the new record judged.
* ``make backpressure`` on the RTL of 4babdde at 0.8695 ns (10, 40, 250 and 400 cycles) and at
  1.0 ns (10, 40 and 250 cycles): every frame whole (192 of 192) in each, with 6 and 18 command
  packets lost at 250 and 400 cycles at 0.8695 ns and 12 at 250 cycles at 1.0 ns, the figures of
  run record Repair 01. The episodes with one AFC a frame were not run for this release.
* ``make power-run`` on the home build: 69.85 mW over the whole workload run, 54.05 mW of it in
  the SRAM macros (release 2.4: 69.76 mW, 15.71 mW of logic).
* ``make ship-image`` drew doc/layout.png from the home build. It was started with THREADS=4,
  so every layout stage of that build ran again at 4 threads. The final DEF came out
  byte-identical to the 8-thread one (SHA-256 93927737...), and the picture is of the signed-off
  layout.

Lines of the clean run's log (sign-off command, then the own checks):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 127 s
   PASS  slack        93 of 93 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 919 s
   PASS  clocks       35 of 35 items passed, 1337 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off command passed
   14 passed, 0 failed

Figures
-------

================================  ====================  ====================
figure                            release 2.4           release 2.5
================================  ====================  ====================
setup, SS (func)                  +20.5 ps              +17.4 ps
setup, SS (scan)                  +4.32 ns              +4.31 ns
hold, FF                          +8.4 ps               +10.5 ps
skew (sign-off)                   55.2 ps               55.6 ps
port-register skew                35.3 ps               32.4 ps
clock-switch phase, SS            1.701 ns              1.701 ns
cells after synthesis             59,484                59,290
placed instances                  66,605                65,932
clock gates                       2,763                 2,763
RVT / LVT / SLVT                  90.2 / 5.5 / 4.2%     90.0 / 9.8 / 0.2%
die from the formula              -0.70%                -0.69%
routed wire length                478,819 um            472,272 um
logic power in the window         17.146 mW             17.193 mW
total power in the window         71.23 mW             71.27 mW
IR drop                           1.40%                 1.40%
coverage, lines / branches        97.3 / 96.2%          97.2 / 96.1%
mutants, default draw             28/30, 19/20          28/30, 19/20
logic power, whole run            15.713 mW             15.806 mW
================================  ====================  ====================

The repair changes the deskew's marker state from a flag and an index per lane to a flag per tap,
and synthesis gives 194 fewer cells. The new netlist was placed and repaired anew. The recovery
left 139 SLVT cells where 2.4 shipped 2,811, and 6,431 LVT cells against 3,696; logic power in
the window rose by 0.05 mW. The trigger latency is 8 cycles in all 96 cases on the RTL and the
routed netlist, and the capture test compared 19,804 to 19,868 bits in each of 4 patterns at SS
and FF with 0 mismatches. The mutant survivors are those of release 2.4 (0, 11 and 102).

Not run
-------

* Mutant draws with seeds other than the default.
* The back-pressure runs with one AFC a frame (one or two 250-cycle episodes).
