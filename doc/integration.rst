unipro_lce integration notes
============================

``unipro_lce`` is one flat ASAP7 block of the analyzer, 219.13 x 146.07 um with nine
SRAM macros, closed at 1.0 GHz at SS in four modes (func_hs, func_ls, scan_shift,
scan_capture) on one layout. It takes both directions of the link from the analyzer
PHY on its west edge, sends trace records and the trigger outputs east, and sits on
the register ring along its north edge. The chip PLL stands in a 30 x 30 um
keep-out at the block's south-west corner, and every clock enters on the south edge
next to it. The behaviour at the ports is given in the interface specification, and
the reasons behind the numbers in the design plan.

Release 1.1 is the layout of release 1.0 with a functional ECO in the decoders'
history port (run record ECO 01). Release 1.2 adds the capture mode of the scan
test (scan_capture) to sign-off and a second ECO (ECO 02), which rebuilds the
buffer tree of scan_en. Pins, outline, supply grid and clock trees are those of
1.0, so a top built for 1.0 takes 1.2 unchanged, apart from the scan_en budget in
`Test mode and scan`_. The figures of the scan_en tree, of the scan_capture mode
and of the views' checks come from the layout of ECO 02 (release 1.2 record run,
commit c7662fc), and every other figure below from the layout of ECO 01. ECO 02
moves the clock insertion by 2.0 ps at most (wclk_dn, check-clocks), and the
sign-off figures by the amounts in run record ECO 02.

.. image:: floorplan.png
   :width: 640
   :alt: floorplan of unipro_lce with the macros, the units, the keep-out and the pin sides


Pins and outline
----------------

The block has 28 ports with 361 signal pins. Pins on the west and east edges are on
M4 and those on the north and south edges on M5. The spans below are measured on the
final layout, from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - ports
     - side
     - pins
     - span (um)
   * - phy_dn_data0, phy_dn_data1, phy_dn_valid, phy_dn_lock
     - west
     - 84
     - y 100.6 to 125.7
   * - phy_up_data0, phy_up_data1, phy_up_valid, phy_up_lock
     - west
     - 84
     - y 35.2 to 57.9, above the keep-out
   * - trace_data, trace_valid, trace_ready, trig_out, trig_stage
     - east
     - 134
     - y 85.1 to 97.8, above the trace buffer
   * - ring_in_data, ring_in_strobe, ring_out_data, ring_out_strobe
     - north
     - 34
     - x 184.7 to 187.9, east of the dn memories
   * - clocks, resets, scan_en, test_mode, scan_in, scan_out
     - south
     - 25
     - x 31.0 to 86.3, between the keep-out and the up memories

The block's signals use M1 to M7, so the top can cross the block only on M8 and M9,
between the supply straps. The PLL keep-out (0,0)-(30,30) holds no rows and no
metal of the block, and the abstract carries an obstruction over it on every routing
and cut layer.


Clocks
------

No clock is generated inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 14 22

   * - port
     - source
     - period
     - pin x (um)
     - note
   * - core_clk
     - chip PLL
     - 1.0 ns
     - 86.3
     - also the scan clock, at 10 ns
   * - ls_clk
     - chip PLL, core_clk divided by 4
     - 4.0 ns
     - 49.1
     - rising edges aligned with core_clk at the pins
   * - wclk_dn, wclk_up
     - PHY word clocks, asynchronous
     - 3.4303 ns (Rate B), 4.006 ns (Rate A)
     - 47.5, 47.9
     - stopped low between bursts
   * - ring_clk
     - register ring, asynchronous
     - 10.0 ns
     - 50.2
     -

The word clocks, ls_clk, ring_clk and the resets enter on the south edge 17 to
28 um east of the keep-out, and core_clk 56 um east of it, so the PLL outputs reach
them without crossing the block. The test muxes stand at these pins, and the gates
and ORs of the two clock switches against the keep-out's east side, where the
front-end trees start.

The block is timed with core_clk and ls_clk rising together at its pins. In func_ls
the elastic buffers cross from ls_clk to core_clk as ordinary 4:1 paths, so any
offset between the two clocks at the pins comes off those paths and must be checked
at the top.

The PHY windows hold at the block's pins, while the word clocks enter on the south
edge and the PHY data on the west edge. The top must route each word clock and its
data so that the window is kept at the pins.


PHY obligations
---------------

The PHY must meet these conditions, which the interface specification (section PHY
interface) states in full:

* Data, valid and lock stable at the pins from 1.6 ns before to 0.45 ns after the
  rising word-clock edge in func_hs, and from 2.0 ns before to 0.4 ns after ls_clk
  in func_ls.
* At least 4 word-clock edges after the last valid word of a burst before the word
  clock stops, so that the burst's last frame leaves the front end.
* At least 64 ns with the word clock stopped low between bursts. The block lets go
  of a stopped word clock within 20 ns, and the gap keeps a restart from meeting
  that exit.
* At least 16 word-clock edges with lock high before the first start-of-burst
  marker, which covers the switch-over to the word clock.
* At most two words of skew between the start-of-burst markers of the two lanes.


Port budgets
------------

The functional budgets are those of the specification's limits, and the scan budgets
are set by the constraints. The specification's limits name no budget for
scan_capture, so the sign-off configuration gives it those of scan_shift. The PHY
windows are given against the clock at the pin. The other budgets count from the
mean clock arrival of the port's registers, so the block's own clock insertion is
not part of them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - ports
     - modes
     - budget
   * - phy_dn_*, phy_up_*
     - func_hs
     - input delay 0.45 ns min, 1.8303 ns max, against wclk_dn or wclk_up
   * - phy_dn_*, phy_up_*
     - func_ls
     - input delay 0.4 ns min, 2.0 ns max, against ls_clk
   * - trace_ready
     - func_hs, func_ls
     - input delay 0.45 ns
   * - trace_data, trace_valid
     - func_hs, func_ls
     - output delay 0.40 ns, 10 fF
   * - trig_out, trig_stage
     - func_hs, func_ls
     - output delay 0.55 ns, 20 fF (chip pins)
   * - ring_in_data, ring_in_strobe
     - func_hs, func_ls
     - input delay 4.5 ns
   * - ring_out_data, ring_out_strobe
     - func_hs, func_ls
     - output delay 4.5 ns, 10 fF
   * - scan_in, scan_out
     - all four
     - a fifth of the core_clk period (2.0 ns in scan_shift and scan_capture)
   * - scan_en
     - scan_capture
     - input delay 0 ns min, 2.0 ns max (held by case analysis in the other modes)
   * - other ports
     - scan_shift, scan_capture
     - 2.0 ns, held steady by the tester in the shift, applied and strobed by it in
       the capture

The sign-off constraints and the boundary constraints of the hand-off views drive
every input with a BUFx4_ASAP7_75t_R. The timing models are written without it (see
`Hand-off views`_).


Resets
------

Both resets are active low and asserted asynchronously, and either may be asserted
alone at any time. The top needs no order between them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the top must know
   * - rst_n
     - Resets the core, ls_clk and both front-end domains, each through its own
       two-stage synchronizer. The front-end synchronizers take the core's
       synchronized reset, so the front ends leave reset after the core without any
       sequencing by the top. The registers reset synchronously, so core_clk and
       ls_clk must run while rst_n is low. The word clocks need not run, because the
       switches select ls_clk in reset. trace_valid is low from the third core_clk
       edge after rst_n falls. The reset can cut a trace item after any of its
       records, and the cut cannot be marked in the record stream, so the trace
       memory controller must close its stream whenever rst_n is asserted. Ring
       requests to this node get the error flag during the reset and are served
       from the fourth ring cycle after rst_n rises.
   * - ring_rst_n
     - Resets the ring node alone and clears both ends of the ring-to-core
       handshake. ring_clk must run while it is low. Ring words are dropped, and
       requests are served from the third ring cycle after it rises. Capture,
       trace and trigger go on.
   * - soft resets
     - CTRL[2] and CTRL[3] hold the dn or up front end in reset while they are 1.
       Lane and deskew state clear and elastic buffer writes stop, the other
       direction is undisturbed, and the top sees nothing but the missing records.

The testbench holds rst_n low for 40 ns at start and for 50 to 100 ns in
mid-traffic, and ring_rst_n for 100 ns. Shorter pulses are not tested.


Test mode and scan
------------------

The block has 8 scan chains, from scan_in[n] to scan_out[n], with 19,751 flops in
all and 26 lockup latches where a chain passes from one of the 7 clock trees to
another. Their lengths, read from the stitched netlist's log, are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - flops each
     - ports
   * - 0
     - 2,468
     - scan_in[0], scan_out[0]
   * - 1 to 7
     - 2,469
     - scan_in[n], scan_out[n]

The scan flops (SDFH) have an inverting output, so a chain may invert its data. The
polarity of each chain comes from the stitched netlist. The 18 flops of the reset
synchronizers have an asynchronous reset and are on no chain.

The test runs from the core_clk pin at 10 ns:

* test_mode is static. It is held at 1 for the whole test, through every shift and
  capture. The test muxes then put ls_clk, wclk_dn, wclk_up and ring_clk on
  core_clk. In each clock switch test_mode closes the word branch and opens the ls
  branch, so the front ends run from core_clk through their ls branch.
* scan_en at 1 shifts the chains. It selects the scan input of every flop and opens
  every clock gate that synthesis inferred, so gated registers shift.
* scan_en at 0 for one core_clk cycle captures. The rising edge in that cycle loads
  the response of the functional logic, with each inferred clock gate following its
  functional enable, and the next shift unloads it.
* rst_n and ring_rst_n are held high through the shift and the capture, because
  their paths have no hold check in any mode. In the test modes they are only
  bounded to 10 ns with the clock insertion ignored.

Only stuck-at capture is supported. Every domain captures on the same core_clk edge
at 10 ns, so no path is tested at its functional period. At-speed capture would
need a controller that gives each domain its own test clock, and is not supported.

What is timed
~~~~~~~~~~~~~

Two sign-off modes cover the test. Both clock every register from core_clk at
10 ns, with 300 ps setup and 8 ps hold uncertainty, and give the functional ports
the tester's 2.0 ns budget.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - mode
     - scan_en
     - paths timed
   * - scan_shift
     - held at 1
     - every shift path, and every D path of the capture, including those
       between the functional clock domains
   * - scan_capture
     - free, 2.0 ns budget
     - the same D paths, and scan_en to the SE pin of every scan flop and clock
       gate, for the change from shift to capture and back

scan_shift times the capture's D paths although scan_en is held at 1, because the
scan flops (SDFHx1 to x4) have unconditional setup and hold arcs on D beside the
two arcs conditioned on SE low. On the layout of ECO 01 the two modes give the same
slack at every D pin within 0.01 ps, apart from three setup checks at lockup
latches, 0.7 to 2.5 ps smaller in scan_capture through the clock gate's falling
arc, and one hold check 0.009 ps smaller (run record Capture 01). What scan_capture
adds is the scan_en net.

The scan_en net
~~~~~~~~~~~~~~~

scan_en drives 22,586 SE pins, those of the 19,751 scan flops and the test enables
of the 2,835 clock gates. The top must change it between the rising core_clk edge
and 2.0 ns after it, counted from the mean clock arrival of the block's registers,
which is the budget of the scan ports.

In release 1.2 the net is a tree that ECO 02 built from the places of its sinks.
The SE pins were halved by place nine times, each group along its longer side, and
every group of levels 0, 3, 6 and 9 got a buffer at the centre of its sinks. Below
the port buffer beside the pin there are 1 BUFx12f, 8 BUFx8, 64 BUFx6f and 512
BUFx4f leaves with at most 45 SE pins each, so every SE pin is four buffers below
the port buffer. ECO 02 changes no port pin and adds or removes no clock-tree cell.
In each direction it swaps the two inputs of the clock-switch OR and of the word
clock's test mux, so that the word clock takes the pin whose falling delay lies
nearer its rising one: with propagated clocks the phase test had found the up
switch's low phase at 1.699 ns at SS on the layout of ECO 01, and finds 1.702 ns on
that of ECO 02. Beside the old tree's buffers it removes only the fillers under its
new buffers. The router reroutes the touched nets and some of their neighbours,
among them two gated core_clk leaf nets, whose sinks move by 0.22 ps at most (run
record ECO 02).

In release 1.1 case analysis held scan_en in every mode, and repair had built the
net as a fanout tree with SE pins on every level. In scan_capture nine SE pins on
the port buffer's own net, entries of the up elastic buffer on the late fe_up tree,
missed hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - scan_en in scan_capture
     - release 1.1
     - release 1.2 (ECO 02)
   * - buffers, port buffer included
     - 1,015 in 22 levels
     - 586 in 5 levels
   * - largest fanout of a buffer
     - 50
     - 45
   * - delay from the pin to the SE pins, SS (early)
     - 58 ps to 1.77 ns
     - 351 to 395 ps
   * - worst setup slack at an SE pin, SS
     - 5,117.0 ps
     - 7,034.7 ps
   * - worst hold slack at an SE pin, SS
     - -18.8 ps
     - 265.9 ps
   * - worst hold slack at an SE pin, FF
     - -8.2 ps
     - 153.0 ps

The hold slacks of release 1.1 are the sign-off command's, and its setup slack and
delays come from the own report of run record Capture 01, which reads the flow's
parasitics. The column of release 1.2 comes from the same report (``make
report-capture``) on the layout of ECO 02 (commit c7662fc), and the sign-off
command's record run of that layout passes hold in scan_capture at every end
point. At the SE pins the slew is 162 to 243 ps at SS and 78 to 133 ps at FF.

Patterns
~~~~~~~~

Each scan output leaves its chain through an AND with test_mode and a buffer, so
every scan_out is 0 whenever test_mode is low. The chain order inside each clock
tree is set after the tree is built, by leaf, so the order in the routed netlist
differs from the stitched one. Test patterns must be generated from the released
netlist (``unipro_lce.v`` of the hand-off views).

``make check-capture`` simulates the capture on the routed netlist of the release.
It loads all 8 chains, applies random functional inputs, gives one capture pulse
with scan_en low and unloads the chains, with the routed delays of SS (max) and of
FF (min). Every captured bit is compared with a zero-delay simulation of the same
netlist from the same random start state. A bit that is unknown in the zero-delay
run, such as one loaded from an SRAM model's unknown output, is not compared, and
these bits are counted for each pattern. Timing at the macro pins rests on sign-off
timing alone. ``make check-capture-bad`` raises one capture flop's clock-pin delay
in the FF delay file above its hold slack, and the check must then fail and name
that flop.

On the layout of ECO 02 (commits c7662fc and ec768ea) check-capture ran 4 patterns at SS and
at FF. Of the 19,751 captured bits per pattern, 19,534, 19,687, 19,623 and 19,662
were compared and matched, and 217, 64, 128 and 89 were unknown in the zero-delay
run and not compared; the flush of every chain was intact. check-capture-bad
delayed the clock pin of u_rsm_up.g_delay.data_line[0][20] by 127.5 ps at FF, over
its D hold slack of 27.5 ps, and the check failed in patterns 0 and 2 and named
that flop. The test has these limits: the patterns are random, not generated by
ATPG; the primary outputs are not compared; the simulator reports timing checks
without turning them into unknowns, so a violation shows only as a wrong captured
bit; and the 158 interconnect entries of the delay file that end on the block's
output ports are not applied, because the simulated netlist ends at those ports.
No captured bit lies behind them.


Supply
------

VDD and VSS reach the top as straps on M8 (east to west) and M9 (south to north),
1.6 um wide at a pitch of 10.8 um, with 2.0 um between a VDD and a VSS strap. These
straps are the block's supply pins, 20 per net on M9. Below them the block has M5
straps (0.12 um at 5.4 um) and M6 straps (0.288 um at 5.4 um), M1 and M2 rails
along the rows. Each memory has a grid of its own: M5 straps of 0.216 um every
1.08 um per net over the memory, with a via on every M4 supply pin strap they cross
and via stacks up to the M8 straps above. M7 carries signals apart from via stacks.

The requirements limit static IR drop to 3% per rail. In a hierarchy the drops of
the levels add, so the block claims its 3% for its own grid, from its M9 straps to
the cells, at the workload's power with the macros at 3 mW (256x64, 128x64), 5 mW
(256x128) and 1 mW (32x46). The top must budget the drop of its own grid, up to the
M9 straps, on top of that. The block's analysis feeds each net at all of its M9
straps, so the top must connect every one of them.

The block uses well under half of its share in ECO 01 (an estimate, since the
memory powers rest on their views and the figures above):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - rail
     - drop
     - worst point
   * - VDD
     - 1.18% (8.24 mV)
     - a core_clk leaf buffer, clkbuf_leaf_58_core_clk (115.6, 131.8)
   * - VSS
     - 1.27% (8.88 mV)
     - u_hist_dn, at the north edge (179.4, 140.3)


Power
-----

The sign-off run of ECO 01 gives 66.6 mW on the workload run (both directions at
Rate B), in func_hs at TT. This is an estimate. The activity comes from a simulation
without cell delays, so glitch power is left out, and 50.4 mW of it is counted for
the SRAM macros, whose only power data are their typical-only views and the figures
above. The rest divides into 8.7 mW for the clock trees, 5.8 mW for the registers,
1.7 mW for the other logic and 1.2 mW of leakage.


Hand-off views
--------------

``make views`` builds every view from the final database of a clean checkout. It
builds the 1.0 layout, the resynthesis of the patched RTL, ECO 01 and ECO 02 first,
and reads the database, parasitics and GDS of ECO 02. The abstract, the netlists and
the parasitics come from one session, and each timing model from a session of its
own with one mode and one corner loaded. The views are written to ``VIEWS_BUILD``,
by default ``views/`` in the build folder of ECO 02 (build/eco2), and the rest of
that folder is only read.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - how it is made
   * - GDS
     - ``unipro_lce.gds``
     - the flow's merge of the final DEF with the kit's standard-cell layouts. The
       kit has no layout for the SRAMs, so they keep the outline and pins of their
       LEF.
   * - abstract (LEF)
     - ``unipro_lce.lef``
     - M1 to M7 closed over the whole block. Above M7 only the block's own
       blockage over the PLL keep-out remains, so the top can route on M8 and M9
       between the straps. The keep-out is obstructed on every routing and cut
       layer, and the supply pins are the M8 and M9 straps alone.
   * - netlists
     - ``unipro_lce.v``, ``unipro_lce_pg.v``
     - without and with the supply connections. The second, which also holds the
       fill and tap cells, is for LVS at the top.
   * - parasitics (SPEF)
     - ``unipro_lce.spef``
     - one file for every corner. The kit has one set of extraction rules, so
       there is one RC corner: sign-off extracts the same parasitics for SS, TT
       and FF.
   * - timing models (Liberty)
     - ``unipro_lce_MODE_CORNER.lib``
     - twelve, one for each mode (func_hs, func_ls, scan_shift, scan_capture)
       and corner (slow, typ, fast: SS, TT, FF), written from copies of the mode's
       constraints without ``set_driving_cell``, with the corner's nominal voltage
       and temperature.
   * - constraints (SDC)
     - ``unipro_lce_MODE_CORNER.sdc``, ``unipro_lce_MODE_CORNER_netlist.sdc``
     - the boundary file stands alone and serves the timing model. The second file
       holds what names cells and pins inside the block (the case analysis on the
       clock-switch enables, the SRAM derates) and the propagated clocks, and is
       read after the first only with the netlist.

Note these points about the views:

* The budgets that count from the mean clock arrival at the port registers are
  written against the clock at the pin, with that arrival measured on the layout
  and written in as a number (core_clk 253.4 ps in func_hs at SS in ECO 01). The
  arrival depends on the corner, so the constraints come per mode and corner.
* The models hold the 5% derate in their setup and hold arcs, but give
  clock-to-output at nominal delay. The top must apply its own 5% cell-delay
  derate to the model, as the boundary constraints do, and no check derate.
* A Liberty arc always counts from the clock pin, so the model cannot carry the
  reset bound (1 ns from rst_n and ring_rst_n to their synchronizers with the
  clock insertion ignored, 10 ns in scan_shift and scan_capture). It credits the
  insertion of the synchronizers' clocks, 98 to 243 ps. The boundary constraints
  carry the bound itself, and the top must take the block's share of it from the
  netlist with its SPEF, where rst_n uses 63 ps and ring_rst_n 51 ps at SS. The
  model check leaves these two setup figures out of its comparison and lists them.
* The SRAMs have a typical view only, so every timing figure of the block that
  involves them is an estimate, at every corner.
* The source constraints in ``constraints/`` read a script of the sign-off
  installation for the mean clock arrival and are not meant for the top.
* The models carry the boundary paths only. The paths inside the block were signed
  off with every clock port driven by BUFx4_ASAP7_75t_R, and their worst hold slack
  is 9.8 ps at FF. A top that drives a clock port with a slower edge or puts other
  cells on its clock should time the block flat, from the netlist with its SPEF, to
  confirm hold inside it.

Four checks compare the views with the layout they come from or with each other, and
each has a bad-input run (the same target with ``-bad``) that must see it fail:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - check
     - what it compares
     - result in ECO 01
   * - ``check-liberty``
     - the slack of every port, setup and hold, in a stand-in top that holds the
       model, against the netlist with its SPEF under the same constraints, in
       every mode and corner, within 5 ps
     - passes: every difference within 0.8 ps, apart from the reset bound above,
       which is listed and not compared
   * - ``check-corner-order``
     - the fast, typical and slow models of each mode, table by table: every
       clock-to-output delay, clock insertion and minimum period in the order
       fast < typical < slow at every common index point. A model written with
       several corners loaded takes the slow corner's minimum periods while its
       arcs stay right, which check-liberty does not see.
     - not run on ECO 01's models (added after release 1.2)
   * - ``check-abstract``
     - the LEF against the GDS and the final DEF: every signal pin with its side,
       layer and position, the keep-out free of pins and obstructed on all 20
       routing and cut layers, the supply pins against the grid's M8 and M9 straps
     - passes (361 signal pins: west 168, east 134, south 25, north 34)
   * - ``check-standin``
     - a top that instantiates the block from its views alone (LEF, Liberty and the
       boundary SDC) and times every boundary path in each mode and corner
     - passes. The worst setup slack is 118.2 ps (trig_stage[0], func_hs at SS), the
       worst hold slack 30.3 ps (ring_in_data[9], scan_shift at FF).

The results above are those of ECO 01's nine models. On the twelve models of
ECO 02 (commit c7662fc), check-liberty finds every difference within 0.9 ps, apart
from the reset bound, and check-standin passes with a worst setup slack of 118.0 ps
(trig_stage[0], func_hs at SS) and a worst hold slack of 30.2 ps (ring_in_data[9],
scan_shift and scan_capture at FF). check-abstract passes. check-corner-order,
added after release 1.2, passes on the twelve models of ECO 02 (630 tables in each
functional mode, 638 in each test mode) and fails on a fast model written with the
slow corner loaded, whose minimum periods are the slow corner's (core_clk 962.4 ps in
place of 551.3 ps); see run record Views 02.
