Route 08: final layout with M8 and M9 straps at 10.8 um
=======================================================

The layout of route 06 was built again from synthesis with the M8 and M9 supply straps at half
their former pitch (route 07), from the RTL of commit d7487e3 and the flow of commit 552b5a1.
The flow's own extraction read setup +32.9 ps and hold +8.9 ps; the via stacks of the denser
straps cost about 28 ps of setup against route 06.

The full sign-off run, recorded in runs/signoff.csv, passed 27 checks and failed one::

    PASS  slack        69 of 69 items passed      setup +42.9 ps (SS), hold +7.0 ps (FF)
    PASS  clocks       30 of 30 items passed      skew 56.0 ps, latency 276.1 ps, slew 27.2 ps
    PASS  electrical   19 of 19 items passed
    PASS  routing, drc (0), lvs, grid, placement, macros, power (66.4 mW)
    PASS  equiv, rtl, gatesim, bench, coverage, mutants, crossings, structure
    FAIL  ir  drop/VDD 4.2329 % (at most 3), 29.6 mV at u_hist_dn.u_macro (180.592, 141.072)
              drop/VSS 3.2626 % (at most 3), 22.8 mV at u_hist_up.u_macro (180.592, 5.784)

The own checks on this layout: check-clocks 45 passed (worst functional skew 38.7 ps, core_clk
insertion 288.2 ps), check-phases 108 passed (shortest phase 1.701 ns on the routed netlist with
extracted delays), check-vt 1 passed (no SLVT cell), check-scan 16 passed, check-latency 48
passed (8 cycles), and check-xprop 9 passed and 1 failed (scan_out[1:0] unknown in the netlist
run, listed in signoff/pending).

========================  ============  ============
Figure                    Route 06      Route 08
========================  ============  ============
setup (sign-off)          +68.2 ps      +42.9 ps
hold (sign-off)           +7.9 ps       +7.0 ps
IR drop VDD / VSS         4.63 / 5.46%  4.23 / 3.26%
placed instances          71,253        71,110
========================  ============  ============

RTL freeze
----------

The RTL is frozen at commit d7487e3, from which this layout was built. Later changes to the
design go through the ECO stage: a script on the routed database, with any RTL or test change as
a patch in eco/.
