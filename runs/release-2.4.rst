Release 2.4: deskew repair
==========================

Release 2.4 is a new layout from rtl/ and flow/ with the deskew repair of run record Repair 02,
at release 2.3's speed grade, outline and pins. Its layout inputs are those of commit 0ba8ca2;
the commits after it change the bench's cases, the reference model, the record figures and
documents, none of them an input of the layout.

Runs
----

* ``make vt-recover views THREADS=8`` of 0ba8ca2 in the project's home, from an empty build,
  ran every stage to the end, the views included (about 20 minutes). After the leakage recovery
  the flow's own timing gave +10.5 ps of setup at SS and +8.5 ps of hold at FF.
* ``make signoff THREADS=8`` on that build, 20:47 to 21:51: the own checks passed, 14 of 14, and
  the sign-off command failed only on record, whose figures were 2.3's. The routed wire length
  was 478,819 um against 469,107 recorded, outside the tolerance of about 9,380 um: SIGNOFF
  FAIL, 28 passed, failed record.
* ``make record THREADS=8`` on the same build: SIGNOFF PASS, 28 passed, figures written to
  runs/signoff.csv (a055e65).
* ``make signoff THREADS=8`` of a055e65 in a fresh clone, with build/ a link to an empty folder
  under /var/cache, 22:19 to 23:48. Every stage ran again, and the final DEF equals the home
  build's (SHA-256 91cc2331...). The own checks passed, 14 of 14, and the sign-off command gave
  ``SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with record judged and every figure equal to the record run's. The mutant check
  caught 28 of 30 and 19 of 20; mutants 0, 11 and 102 survived, as in release 2.3.
* ``make release THREADS=8`` on that build, 00:09 to 00:34: the release bars, with nothing open,
  gave SIGNOFF PASS, 29 passed.
* ``make backpressure`` on the RTL of 0ba8ca2 at 0.8695 ns (10, 40, 250 and 400 cycles) and at
  1.0 ns (10, 40 and 250 cycles), and the 250-cycle episode with one AFC a frame at both periods,
  gave the figures of release 2.3. The run with two 250-cycle episodes was not repeated.
* ``make power-run`` on the home build: 69.76 mW over the whole workload run, 54.05 mW of it in
  the SRAM macros (release 2.3: 70.09 mW, 16.05 mW of logic).

Lines of the clean run's log (sign-off command, then the own checks):

.. code-block:: text

   PASS  slack        93 of 93 items passed, 856 s
   PASS  clocks       35 of 35 items passed, 1507 s
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off command passed
   14 passed, 0 failed

Figures
-------

================================  ====================  ====================
figure                            release 2.3           release 2.4
================================  ====================  ====================
setup, SS (func)                  +14.9 ps              +20.5 ps
hold, FF                          +8.5 ps               +8.4 ps
skew (sign-off)                   45.4 ps               55.2 ps
port-register skew                21.0 ps               35.3 ps
clock-switch phase, SS            1.702 ns              1.701 ns
cells after synthesis             59,321                59,484
placed instances                  66,158                66,605
clock gates                       2,763                 2,763
RVT / LVT / SLVT                  88.0 / 11.5 / 0.5%    90.2 / 5.5 / 4.2%
die from the formula              -0.56%                -0.70%
logic power in the window         17.434 mW             17.146 mW
total power in the window         71.51 mW              71.23 mW
IR drop                           1.40%                 1.40%
coverage, lines / branches        97.3 / 96.1%          97.3 / 96.2%
mutants, default draw             28/30, 19/20          28/30, 19/20
logic power, whole run            16.046 mW             15.713 mW
================================  ====================  ====================

The repair itself adds little logic (25 um2 at synthesis), but the new netlist was placed and
repaired anew. The layout ships 2,811 SLVT cells where 2.3 shipped 300, and 3,696 LVT cells
against 7,637, and logic power in the window is 0.29 mW lower. The core_clk tree came out about
20 ps earlier at SS, and the port registers' arrivals spread wider: the
port-register skew rose from 21.0 to 35.3 ps and the sign-off skew from 45.4 to 55.2 ps, both
within their limits. The mutant survivors are those of release 2.3 (0, 11 and 102).

Not run
-------

* Mutant draws with seeds other than the default.
* The back-pressure run with two 250-cycle episodes and one AFC a frame.
