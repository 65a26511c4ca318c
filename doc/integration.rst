unipro_lce integration notes
============================

``unipro_lce`` is one flat ASAP7 block of the analyzer, 220.3 x 146.9 um with nine
SRAM macros, closed at 1.0 GHz at SS in three modes on one layout. It takes both
directions of the link from the analyzer PHY on its west edge, sends trace records
and trigger outputs east, and sits on the register ring along its north edge. The
chip PLL sits in a 30 x 30 um keep-out at the block's south-west corner. These notes
cover what the top level needs to place, connect and time the block. The behaviour
at the ports is given in the interface specification, and the reasons behind the
numbers in the design plan.


Hand-off views
--------------

Every view is built by make from a clean checkout. ``make views`` runs the flow
through routing, fill and the GDS merge first, and then writes the abstract, the
netlist, the parasitics and the constraints in one session and the timing model in
one session per corner. Paths are under ``build/flow/``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - view
     - file
     - target
     - state
   * - GDS
     - ``unipro_lce.gds``, copied to ``views/``
     - ``make gds``
     - built from the final layout
   * - abstract (LEF)
     - ``views/unipro_lce.lef``
     - ``make views``
     - built by ``make views``
   * - timing model (Liberty)
     - ``views/unipro_lce_slow.lib`` (SS), ``views/unipro_lce_fast.lib`` (FF)
     - ``make views``
     - built by ``make views``
   * - netlist
     - ``views/unipro_lce.v``
     - ``make views``
     - built by ``make views``
   * - parasitics (SPEF)
     - ``views/unipro_lce.spef``
     - ``make views``
     - built by ``make views``
   * - constraints per mode
     - ``views/unipro_lce_func_hs.sdc``, ``_func_ls.sdc``, ``_scan_shift.sdc``
     - ``make views``
     - built by ``make views``

Note these points about the views:

* The timing model is written in func_hs alone, one corner per session. For
  func_ls and scan_shift the top times the block flat from its netlist and SPEF
  with the mode's constraints.
* The views are timed from copies of the constraints without
  ``set_driving_cell``, because a timing model would count the driving cell into
  every arc. The top drives the ports itself.
* The SRAMs have a typical view only, so every timing figure of the block that
  involves them is an estimate.
* The SDC files in ``views/`` are written out by the flow and stand alone. The
  source constraints read a script of the sign-off installation for the mean
  clock arrival of the port registers.


Modes and constraints
---------------------

The block signs off on one layout in three modes. Each mode reads its own file and
the scan port budgets in ``constraints/scan_ports.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - mode
     - constraints
     - setting
   * - func_hs
     - ``constraints/func_hs.sdc``
     - all five clocks, front ends on the word clocks, test_mode 0, scan_en 0
   * - func_ls
     - ``constraints/func_ls.sdc``
     - all five clocks, front ends on ls_clk (PWM gears and hibernate),
       test_mode 0, scan_en 0
   * - scan_shift
     - ``constraints/scan_shift.sdc``
     - core_clk at 10 ns alone, test_mode 1, scan_en 1

The mode is held by case analysis on test_mode, scan_en and the enables of the
clock switches, so the constraints name only the five port clocks.


Clocks
------

No clock is generated inside the block. Every clock enters on the south edge,
beside the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - port
     - source
     - period
     - note
   * - core_clk
     - chip PLL
     - 1.0 ns
     - also the scan clock, at 10 ns
   * - ls_clk
     - chip PLL, divided by 4 from core_clk
     - 4.0 ns
     - rising edges aligned with core_clk at the block's pins
   * - wclk_dn, wclk_up
     - PHY word clocks, asynchronous
     - 3.4303 ns (Rate B), 4.006 ns (Rate A)
     - stopped low between bursts
   * - ring_clk
     - register ring, asynchronous
     - 10.0 ns
     -

The block is timed with core_clk and ls_clk edges aligned at its pins. In func_ls
the elastic buffers cross from ls_clk to core_clk as ordinary 4:1 paths, so any
offset between the two clocks at the pins comes off those paths and must be
checked at the top.

The PHY windows hold at the block's pins, while the word clocks enter on the south
edge and the PHY data on the west edge. The top must route each word clock and its
data so that the window below is kept at the pins.


PHY obligations
---------------

The PHY must meet these conditions, which the interface specification (section
PHY interface) states in full:

* Data, valid and lock stable at the pins from 1.6 ns before to 0.45 ns after the
  rising word-clock edge in func_hs, and from 2.0 ns before to 0.4 ns after ls_clk
  in func_ls.
* At least 4 word-clock edges after the last valid word of a burst before the word
  clock stops.
* At least 64 ns with the word clock stopped low between bursts.
* At least 16 word-clock edges with lock high before the first start-of-burst
  marker.
* At most two words of skew between the start-of-burst markers of the two lanes.


Port budgets
------------

The functional budgets below are those of the specification's limits, and the
scan budgets are set by the constraints. The PHY windows are given against the
clock at the pin. The other budgets count from the mean clock
arrival of the port's registers, so the block's own clock insertion is not part of
them.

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
     - all three
     - a fifth of the core_clk period (2.0 ns in scan_shift)
   * - other ports in scan_shift
     - scan_shift
     - 2.0 ns, held steady by the tester

Every input is driven by a BUFx4_ASAP7_75t_R in the constraints.


Pins and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - ports
     - side
     - span
   * - phy_dn_*
     - west
     - upper half
   * - phy_up_*
     - west
     - lower half, above the keep-out
   * - trace_*, trig_*
     - east
     - above the trace buffer in the south-east corner
   * - ring_in_*, ring_out_*
     - north
     - east of the dn memories
   * - core_clk, ls_clk, wclk_dn, wclk_up, ring_clk, rst_n, ring_rst_n, scan_en,
       test_mode, scan_in, scan_out
     - south
     - between the keep-out and the up memories

Pins on the west and east edges are on M4 and those on the north and south edges on
M5. The block's signals use M1 to M7. The keep-out (0,0)-(30,30) holds no rows, and
every routing and cut layer of the block carries an obstruction over it.


Supply
------

VDD and VSS reach the top as straps on M8 (east to west) and M9 (south to north),
1.6 um wide at a pitch of 10.8 um, with 2.0 um between a VDD and a VSS strap. These
straps are the block's supply pins, and the top connects its grid to the M9 straps.
Below them the block has M5 and M6 straps and M1 and M2 rails, with M7 left to
signals apart from via stacks. The top crosses the block with signals only on M8
and M9 between the straps.

The requirements limit static IR drop to 3% per rail. In a hierarchy the drops of
the levels add, so we claim the block's own drop, from its M9 straps to the cells,
within its 3% at the workload's power, with the macros at 3 mW (256x64, 128x64),
5 mW (256x128) and 1 mW (32x46). The top must budget the drop of its own grid, up to
the block's M9 straps, on top of that. The feed points of the block's analysis
model the top's connection to the M9 straps. The IR-drop check has not been run on
the current layout yet.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - sequence
   * - rst_n
     - Active low, asserted asynchronously. It resets the core, ls_clk and both
       front-end domains, each through its own two-stage synchronizer. The
       front-end synchronizers take the core's synchronized reset, so the front
       ends leave reset after the core without any sequencing by the top. The
       registers reset synchronously, so core_clk and ls_clk must run while
       rst_n is low. The word clocks need not run, because the switches select
       ls_clk in reset. trace_valid is low from the third core_clk edge after
       rst_n falls. The reset can cut a trace item after any of its records,
       and the cut cannot be marked in the record stream, so the trace memory
       controller must close its stream whenever rst_n is asserted.
   * - ring_rst_n
     - Active low, asserted asynchronously, and it resets the ring node alone.
       ring_clk must run while it is low. Requests are served from the third
       ring cycle after it rises.

Either reset may be asserted alone at any time. The design plan (section Resets)
states what each does to the other domains. After rst_n rises, ring requests to
this node are served from the fourth ring cycle on, and the first three may get
the error flag. The testbench holds rst_n low for 40 ns at start and for 50 to
100 ns in mid-traffic. Shorter pulses are not tested.


Scan
----

The block has 8 scan chains of 2,468 or 2,469 flops each, from scan_in[n] to
scan_out[n], with lockup latches where a chain passes from one clock tree to
another. The shift runs at 10 ns from the core_clk pin:

* test_mode is held at 1 for the whole test. The test muxes then put every clock of
  the block on core_clk.
* scan_en at 1 selects the scan input of every flop and opens every clock gate
  that synthesis inferred, so gated registers shift. In the clock switches
  test_mode opens the ls branch, which then carries core_clk from its test mux.
* rst_n and ring_rst_n are held high during the shift.

The scan flops (SDFH) have an inverting output, so a chain may invert its data.
The length and polarity of each chain come from the stitched netlist. The flops of
the reset synchronizers have an asynchronous reset and are not on any chain. Only
the shift is timed (scan_shift mode). A capture cycle with scan_en low is not
constrained.
