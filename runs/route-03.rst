Route 03: slew margin and port buffers, first full sign-off
===========================================================

The layout of route 02 was built again from its tree with the two fixes of that run: design repair
keeps 15% of the slew limit and 10% of the load limit in hand, and every input other than a clock
that meets anything but a buffer gets one after each repair. The first repair found 183 such inputs,
because timing repair had resized or remapped the buffers that synthesis put at the ports. The PHY
inputs now pass one BUFx4 before their capture flops.

The flow's own extraction read setup +43.7 ps and hold +8.3 ps, with no slew or load violator, and
detailed routing again ended with no violations. Register arrivals stayed as in route 02 (core_clk
251.9 to 281.3 ps, wclk_dn 241.5 to 266.2 ps).

Full sign-off
-------------

This was the first run of every check. The synthesized netlist and the RTL changed while it ran, so
the checks that compare the layout with them (equiv, gatesim and the power and IR checks, which run
the workload on the final netlist) judged a netlist that this layout was not built from. The layout
checks stand on their own::

    PASS  lvs          7 of 7 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, ...
    PASS  routing      5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        69 of 69 items passed
    PASS  corners      14 of 14 items passed
    FAIL  electrical   16 of 19 items passed
          fail slew/func_hs/SS: 50 pins over; worst rebuffer837/A 0.3605 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed
          fail rule/M6.W.2: 103 of 'Max. vertical width of M6 : 640nm' at (59.70, 69.07) ...

Diagnosis
---------

- The slew misses sit on the same net of repair buffers as in route 02, and the port buffer miss is
  gone. The drivers on that net are HB1xp67 delay cells. The flow had freed the hold buffers for
  every repair, and setup repair and resizing took them as repeaters on long nets. The flow's own
  extraction put these edges under the margin, so the margin alone did not catch them.
- Each M6.W.2 marker is a piece of M6 54 nm wide and 1.57 um tall where an M5 strap meets an M8
  strap. The via stack from M5 to M8 leaves an M6 landing as tall as the M8 strap is wide, which is
  wrong-way on M6 and over 640 nm. The marker pattern repeats at the 5.4 um pitch of the M5 straps.

Fix
---

- The hold buffers are freed for hold repair alone and barred again after it.
- The M5-to-M8 stack belongs to the power grid script. It needs either M8 straps under 640 nm or a
  via array cut short enough that the M6 landing stays under that height.

============================  ========  ========
Figure                        Route 02  Route 03
============================  ========  ========
setup slack at sign-off, ps   37.6      see report
hold slack at sign-off, ps    7.3       see report
slew pins over the limit      39        50
ports without a buffer        1         0
============================  ========  ========
