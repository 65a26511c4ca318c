Route 01: first routed layout
=============================

The first netlist (65,014 cells after synthesis, no inferred clock gates) was taken from detailed
placement through the clock trees, routing, fill and the GDS merge. Its purpose was to show that the
stages after placement close in all three modes at both corners before the netlist changes again.

Clock trees
-----------

The SRAM clock pins were taken off their nets before the tree was built and hung back afterwards on
a buffer of their own, driven from the net ahead of the leaf whose registers arrive closest to the
registers that launch the SRAM inputs. Every SRAM ended within 5 ps of its launching registers.
Register arrivals at SS (mean of early and late) came out as follows.

==========  =========  ============  ============  ===========
Clock       Registers  Earliest, ps  Latest, ps    Spread, ps
==========  =========  ============  ============  ===========
core_clk    12,804     239.7         266.5         26.8
wclk_dn     1,189      220.2         231.8         11.6
wclk_up     1,189      195.8         206.3         10.5
ls_clk      2,374      255.1         267.0         11.9
ring_clk    234        149.3         161.2         11.9
==========  =========  ============  ============  ===========

The ls_clk row is from func_ls, where the front ends run on it. All insertion delays stay under the
budgets (350 ps for core_clk and ring_clk, 420 ps through the clock muxes).

Repair and routing
------------------

Hold repair after the tree added 786 buffers and another 578 at global route, 1,377 in all. Of
these, 389 stand in the chains ahead of SRAM inputs, against the 3,400 that a separate macro tree
was expected to need. Global routing ended with 17 gcell edges above the adjusted capacity, all with
free tracks, and detailed routing ended with no violations::

    [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 428954 um.

Sign-off
--------

``signoff run --only slack,electrical`` on the final DEF (12 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        69 of 69 items passed
    figures: period_ns=1 setup_slack_ns=0.057484 hold_slack_ns=0.00796

============  =================  ===============
Scene         Flow, ps           Sign-off, ps
============  =================  ===============
setup SS      46.2               57.5
hold FF       7.2 (scan_shift)   8.0
============  =================  ===============

The flow's own extraction reads setup 11 ps worse than sign-off, so its figures can be used to judge
a layout before a sign-off run.

What was not checked
--------------------

DRC, LVS, IR drop and the other layout checks were not run on this layout, because a new netlist
with inferred clock gates replaced it before the full run. The SRAM timing rests on their
typical-only views and is an estimate.
