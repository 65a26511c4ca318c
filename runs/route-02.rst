Route 02: netlist with inferred clock gates
===========================================

Synthesis now infers clock gates (2,107 ICGs), which cut the netlist to 52,253 cells. The same stages
as in route 01 were run on its placement. The tree gained a level behind the gates, and the
insertion delay rose by about 15 ps, still inside the budgets.

==========  =========  ============  ============  ===========
Clock       Registers  Earliest, ps  Latest, ps    Spread, ps
==========  =========  ============  ============  ===========
core_clk    16,140     251.5         281.3         29.7
wclk_dn     1,189      241.5         266.1         24.7
wclk_up     1,189      224.8         242.3         17.5
ls_clk      2,374      257.4         285.6         28.2
ring_clk    234        164.6         184.4         19.9
==========  =========  ============  ============  ===========

Arrivals are at SS, each the mean of early and late, and ls_clk is taken in func_ls. Detailed
routing again ended with no violations, and the flow's own extraction read setup +31.2 ps and hold
+8.3 ps.

Failure
-------

Timing passed at sign-off, but two electrical items failed::

    PASS  slack        69 of 69 items passed
    figures: period_ns=1 setup_slack_ns=0.037616 hold_slack_ns=0.007255
    FAIL  electrical   15 of 19 items passed
      fail slew/func_hs/SS: 39 pins over; worst rebuffer568/A 0.3589 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: trace_ready

Diagnosis
---------

- The slew misses all sit on one net of repair buffers (``rebuffer565`` driving a dozen others),
  which setup repair built on placement estimates. The routed wire is longer than the estimate, and
  the edge reached 359 ps against the 320 ps limit of the library.
- ``trace_ready`` already drove an OR gate directly in the placed database. Synthesis puts a buffer
  at each port, and timing repair had removed this one, because the path from ``trace_ready`` is
  one of the tightest on the core clock.

Fix
---

- Design repair after the tree and at global route keeps a margin of 15% on slew and 10% on load.
- After each repair, every input other than a clock that meets logic without a buffer gets one
  (``buffer_bare_inputs`` in the flow's corner setup).

The figures after the fix are in route 03.
