Route 04: hold buffers barred from other repairs
================================================

This run took the placement with the larger clock-gated netlist (67,518 placed cells, 2,835
inferred clock gates) through the tree, routing and fill with the fix of route 03: the HB*xp67 hold
buffers are freed for hold repair alone and barred again after it.

Results
-------

No repair buffer in the routed database is a hold cell now, and the 3,708 HB cells all stand where
hold repair put them. Tracing back from the SRAM inputs through chains of buffers finds 683 buffers
of any kind ahead of the 695 SRAM input pins, about one a pin, where a separate SRAM tree was
expected to need five. Detailed routing ended with no violations, and global routing with 56 gcell
edges above the adjusted capacity, all with free tracks. Register arrivals at SS, each the mean of
early and late:

==========  =========  ============  ============  ===========
Clock       Registers  Earliest, ps  Latest, ps    Spread, ps
==========  =========  ============  ============  ===========
core_clk    17,128     263.3         296.5         33.2
wclk_dn     1,189      236.2         264.7         28.6
wclk_up     1,189      226.3         249.8         23.5
ls_clk      2,374      261.1         289.7         28.6
ring_clk    266        161.7         179.1         17.5
==========  =========  ============  ============  ===========

The extra clock gates push core_clk 15 ps later than in route 03, which leaves about 50 ps to the
350 ps budget. In the routing session, with the constraints as they stood then, the layout met
timing in all six scenes (setup +106.8 ps, hold +7.4 ps).

Failure
-------

The functional constraints lost their exception for the scan lockup latches while this run was in
routing. Every later session on the same database reads functional paths from lockups on one
asynchronous clock to scan inputs on another::

    scan_lockup_7_17 (wclk_dn) -> u_ring_node.req_wdata[13]/SI (ring_clk)   setup -543.9 ps
    scan_lockup_7_18 (ring_clk) -> u_switch_up.u_word_enable_sync.stage[1]/SI   hold -34.9 ps

These paths exist only while scan_en is high, which no functional mode allows. They belong to the
chain order of this placement, not to the routing. The stitching that passes between trees only at
core_clk flops will remove them. Until that placement is routed, this database does not pass the
slack check.

Not run
-------

Sign-off was not run on this database, because of the failure above.
