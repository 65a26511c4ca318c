unipro_lce integration notes
============================

``unipro_lce`` is one flat ASAP7 block of the analyzer, 219.13 x 146.07 um with nine
SRAM macros, timed with core_clk at 1.15 GHz at SS in four modes (func_hs,
func_ls, scan_shift, scan_capture) on one layout. It takes both directions of the
link from the analyzer PHY on its west edge, sends trace records and the trigger
outputs east, and sits on the register ring along its north edge. The chip PLL
stands in a 30 x 30 um keep-out at the block's south-west corner, and every clock
enters on the south edge next to it. The behaviour at the ports is given in the
interface specification, and the reasons behind the numbers in the design plan.

Release 2.5 repairs the lane deskew of release 2.4 on a new layout at the same
grade, outline and pins. For the top:

* Every pin and the outline are those of releases 2.1 to 2.4. The abstract equals
  2.1's apart from SLVTN and SLVTP obstructions over the whole die
  (check-abstract-2v1).
* The function changes where a lane's next start-of-burst marker comes before the
  other lane's previous one inside a burst: the markers now pair in order, and
  the frames after them, which release 2.4 lost or recorded with crc_err, are
  recorded whole.
* The layout is new, so the top must take the timing models, netlists, parasitics,
  constraints and GDS of release 2.5 and time the block again. The timing model
  pins are unchanged. The layout has 59,362 RVT cells (90.0%), 6,431 LVT cells
  (9.8%) and 139 SLVT cells (0.2%).
* Logic power in the traffic window of the workload run is 17.193 mW and total power
  71.27 mW (estimates, see Power).

Release 2.4 repairs the lane deskew of release 2.3 on a new layout at the same
grade, outline and pins. For the top:

* Every pin and the outline are those of releases 2.1 to 2.3. The abstract equals
  2.1's apart from SLVTN and SLVTP obstructions over the whole die
  (check-abstract-2v1).
* The function changes at a start-of-burst marker pair inside a running burst
  alone, as on ls_clk with lock held between two bursts and the lanes paired anew:
  each symbol leaves the deskew once, so the frame that release 2.3 added there,
  with crc_err, is gone.
* The layout is new, so the top must take the timing models, netlists, parasitics,
  constraints and GDS of release 2.4 and time the block again. The timing model
  pins are unchanged. The layout has 60,098 RVT cells (90.2%), 3,696 LVT cells
  (5.5%) and 2,811 SLVT cells (4.2%).
* Logic power in the traffic window of the workload run is 17.146 mW and total power
  71.23 mW (estimates, see Power).

Release 2.3 repairs eight faults of release 2.2's RTL (design review F1 to F8) on a
new layout at the same grade, outline and pins. For the top:

* Every pin and the outline are those of release 2.1 and 2.2. The abstract equals
  2.1's apart from SLVTN and SLVTP obstructions over the whole die, because setup
  repair placed 300 SLVT cells (check-abstract-2v1).
* The function changes in the repaired cases only: bursts with valid gaps and early
  start-of-burst markers are captured, a burst ends on an alignment loss or a clock
  change, a burst end no longer frees open messages, rejected frames carry no
  reassembly fields in their trigger events, the formatter sends one record a cycle,
  the running disparity is kept per sub-block, and the ring node keeps its framing
  through ring_rst_n. Records can leave earlier than in 2.2.
* ring_in_strobe must have been low for one ring cycle after power-up, which starts
  the node's request framing. A request whose header arrives before the third ring
  cycle after ring_rst_n rises is dropped whole (see Resets).
* Its layout had 58,221 RVT cells (88.0%), 7,637 LVT cells (11.5%) and 300 SLVT
  cells (0.5%), 17.434 mW of logic power in the traffic window and 71.51 mW in all.

Release 2.2 (commit 68acc2f) is a new base layout of the same block with less logic
power, and a drop-in for release 2.1. For the top:

* The outline, every pin and the abstract (LEF, byte-identical to 2.1's and 2.0's,
  check-abstract-2v1) are those of release 2.1. Every output port showed in every
  cycle what 2.1 shows (check-ports at 68acc2f, all twelve bench runs), and the read rule of
  ECO 03 stands in the RTL.
* Placement, clock trees, cells and parasitics are new, so the top must take the
  timing models, netlists, parasitics, constraints and GDS of release 2.2 and time
  the block again. The timing model pins are unchanged.
* Logic power over the traffic of the workload run is 16.975 mW against 2.1's
  19.866 mW, and the total 71.05 against 73.94 mW (estimates, see Power).
* The layout has 56,590 RVT cells (87.5%), 8,071 LVT cells (12.5%) and no SLVT cell.
  LVT cells with setup slack to spare went back to RVT after routing.

Release 2.1 (commit 09a3c5a) is release 2.0 with one functional fix made by ECO 03
on the 2.0 layout: a frame that is not a replay at its EOF also reads its history
entry while the write buffer is empty (interface specification, Where requests
meet). Four cells were placed for it, so it is not metal-only.

Release 2.0 is the 1.15 GHz grade of the block. Its function is that of release 1.2,
and it keeps 1.2's outline and every pin. The block therefore drops into the top's
floorplan and pin plan as before. Its layout is new, and the top must take the
timing models, netlist, parasitics and constraints of release 2.0 and time the block
again. What differs from release 1.2:

* core_clk runs at 869.5 ps and ls_clk at 3,478 ps (1.0 ns and 4.0 ns in 1.2). The
  crossing and reset bounds and the timestamp unit follow the core period.
* Placement, clock trees, cells and parasitics are those of a new layout, built from
  the RTL by the flow. Every timing figure differs from 1.2's.
* Setup repair may use LVT and, on paths that still miss, SLVT. The layout has
  57,899 RVT cells (88.9%), 7,199 LVT cells (11.1%) and no SLVT cell.
* 66 spare groups for metal-only changes are placed over the core (see `Spare
  cells`_).
* The scan_en tree is built by a flow stage after placement. In release 1.2 the same
  tree came from ECO 02.
* The RTL carries the history port rule of ECO 01 and the clock-switch pin order of
  ECO 02.

Release 1.2 is commit ec768ea (tag v1.2). It is the 1.0 layout with ECO 01 and
ECO 02 applied, signed off at 1.0 GHz, and is built from its own commit.

The figures below come from the sign-off of release 2.5's layout and from the
project's own checks on the same layout, unless another source is named. A clean
sign-off from an empty build made the same layout, byte for byte, with the same
figures (run record Release 2.5). The worst setup slack is 17.4 ps (SS, func_hs and
func_ls) and the worst hold slack 10.5 ps (FF, every mode).

.. image:: floorplan.png
   :width: 640
   :alt: floorplan of unipro_lce with the macros, the units, the keep-out and the pin sides


Pins and outline
----------------

The block has 28 ports with 361 signal pins. Pins on the west and east edges are on
M4 and those on the north and south edges on M5. The spans below are measured at the
pin centres on the final layout, from the south-west corner.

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
     - y 100.9 to 126.6
   * - phy_up_data0, phy_up_data1, phy_up_valid, phy_up_lock
     - west
     - 84
     - y 36.5 to 62.0, above the keep-out
   * - trace_data, trace_valid, trace_ready, trig_out, trig_stage
     - east
     - 134
     - y 85.1 to 97.8, above the trace buffer
   * - ring_in_data, ring_in_strobe, ring_out_data, ring_out_strobe
     - north
     - 34
     - x 183.5 to 186.6, east of the dn memories
   * - clocks, resets, scan_en, test_mode, scan_in, scan_out
     - south
     - 25
     - x 31.1 to 85.2, between the keep-out and the up memories

The floorplan takes the outline (219.132 x 146.070 um) and the place of every pin
from the release 1.2 layout. It keeps that outline only while it lies within 1% of
the die that the starting utilization of 54% gives, and the die of release 2.5 lies
0.69% below that die. The abstract of release 2.0 has 363 pins, the two
supplies included. They were compared with the abstract of release 1.2, rebuilt from
its commit, and are identical in name, direction, use, layer and rectangle.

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
     - 869.5 ps (1.15 GHz)
     - 85.2
     - also the scan clock, at 10 ns
   * - ls_clk
     - chip PLL, core_clk divided by 4
     - 3,478 ps, high for the first 1,739 ps
     - 47.3
     - rising edges aligned with core_clk at the pins
   * - wclk_dn, wclk_up
     - PHY word clocks, asynchronous
     - 3,430.3 ps (Rate B), 4,006 ps (Rate A)
     - 46.4, 45.5
     - stopped low between bursts
   * - ring_clk
     - register ring, asynchronous
     - 10 ns
     - 48.1
     -

The word clocks, ls_clk, ring_clk and the resets enter on the south edge 15 to 23 um
east of the keep-out, and core_clk 55 um east of it, so the PLL outputs reach them
without crossing the block. The test muxes stand at these pins, and the gates and
ORs of the two clock switches against the keep-out's east side, where the front-end
trees start.

The block is timed with core_clk and ls_clk rising together at its pins. In func_ls
the elastic buffers cross from ls_clk to core_clk as ordinary 4:1 paths, so any
offset between the two clocks at the pins comes off those paths and must be checked
at the top. ls_clk must arrive with its high and low phases equal. A phase of
1,739 ps leaves 39 ps over the 1.7 ns bar of the clock switches, and the block's own
test mux and switch use part of it.

The paths between the asynchronous clocks and core_clk are bounded to one core
period (869.5 ps) with the clock insertion ignored and have no hold check.

The PHY windows hold at the block's pins, while the word clocks enter on the south
edge and the PHY data on the west edge. The top must route each word clock and its
data so that the window is kept at the pins.

Trace timestamps count core_clk cycles from the release of the core's reset
synchronizer, two rising core_clk edges after rst_n rises. One count is one core_clk
period (0.8696 ns at 1.15 GHz, 1 ns at 1.0 GHz), and software that turns timestamps
into time must take the unit from the clock that the chip runs.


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
  of a stopped word clock within 20 core cycles (17.4 ns), and the gap keeps a
  restart from meeting that exit.
* At least 16 word-clock edges with lock high before the first start-of-burst
  marker, which covers the switch-over to the word clock.
* At most two words of skew between the start-of-burst markers of the two lanes.


Port budgets
------------

The functional budgets are those of the specification's limits, and the scan budgets
are set by the constraints. The budgets keep their figures from release 1.2, so the
trace and trigger ports keep 130.5 ps less of the core cycle inside the block. The
specification's limits name no budget for scan_capture, so the sign-off
configuration gives it those of scan_shift. The PHY windows are given against the
clock at the pin. The other budgets count from the mean clock arrival of the port's
registers, so the block's own clock insertion is not part of them.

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
     - a fifth of the core_clk period (173.9 ps in func_hs and func_ls, 2.0 ns in
       scan_shift and scan_capture)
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
alone at any time, for any width above the minimum pulse width of the synchronizer
flops. The top needs no order between them. The core end of the ring-to-core
handshake leaves reset only after the ring end is seen out of reset, so after a
pulse of any width both ends are clear before either takes a request, and no
request is performed twice. The paths from rst_n and
ring_rst_n to their synchronizers are bounded to one core period (869.5 ps) in the
functional modes and to 10 ns in the test modes, with the clock insertion ignored,
and have no hold check.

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
       handshake. ring_clk must run while it is low, and ring_in_strobe must have
       been low for one ring cycle since power-up, which starts the node's request
       framing. Ring words are dropped, a request whose header arrives before the
       third ring cycle after the rise is dropped whole, and requests are served
       from the third ring cycle on. Capture,
       trace and trigger go on.
   * - soft resets
     - CTRL[2] and CTRL[3] hold the dn or up front end in reset while they are 1.
       Lane and deskew state clear and elastic buffer writes stop, the other
       direction is undisturbed, and the top sees nothing but the missing records.

The testbench holds rst_n low for 40 ns at start and for 50 to 100 ns in
mid-traffic, and ring_rst_n for 100 ns, and plays pulses of 0.3, 1, 3 and 5 ns
of each, 0.5 ns after a ring_clk edge.


Test mode and scan
------------------

The block has 8 scan chains, from scan_in[n] to scan_out[n], with 19,924 flops in
all and 26 lockup latches where a chain passes from one of the 7 clock trees to
another. Their lengths, read from the log of the stitched netlist, are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - flops each
     - ports
   * - 0, 2, 4, 6
     - 2,490
     - scan_in[n], scan_out[n]
   * - 1, 3, 5, 7
     - 2,491
     - scan_in[n], scan_out[n]

The scan flops (SDFH) have an inverting output, so a chain may invert its data. The
polarity of each chain comes from the stitched netlist. The 18 flops of the reset
synchronizers have an asynchronous reset and are on no chain, and neither are the
66 spare flops, whose clock and data are tied low.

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
two arcs conditioned on SE low. What scan_capture adds is the scan_en net.

The scan_en net
~~~~~~~~~~~~~~~

scan_en drives 22,687 SE pins, those of the 19,924 scan flops and the test enables
of the 2,763 clock gates. The top must change it between the rising core_clk edge
and 2.0 ns after it, counted from the mean clock arrival of the block's registers,
which is the budget of the scan ports.

The net is a tree that a flow stage builds after placement from the places of its
sinks. It removes the 865 buffers that placement repair had put on the net, halves
the SE pins by place nine times, each group along its longer side, and gives every
group of levels 0, 3, 6 and 9 a buffer at the centre of its sinks. Below the port
buffer beside the pin there are 1 BUFx12f, 8 BUFx8, 64 BUFx6f and 512 BUFx4f
leaves, 585 buffers in four levels, with 44 or 45 SE pins on each leaf. Every SE pin
is four buffers below the port buffer. Later repair leaves the tree alone. ECO 02
built a tree in the same way for release 1.2.

The sign-off run times scan_en to all 22,695 SE pins in scan_capture:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - scan_en in scan_capture
     - release 2.5
   * - buffers, port buffer included
     - 586 in 5 levels
   * - largest fanout of a buffer
     - 45
   * - delay from the port to an SE pin, SS
     - 360.2 to 492.3 ps
   * - slew at an SE pin, SS
     - 159.0 to 221.3 ps
   * - worst setup slack at an SE pin, SS
     - 7,041.8 ps (clockgate$_2268)
   * - worst hold slack at an SE pin, SS
     - 266.8 ps (u_deskew_up.wr_pair[2])
   * - worst hold slack at an SE pin, FF
     - 155.5 ps (u_deskew_dn.wr_pair[21])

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

On the layout of release 2.5 the check ran 4 patterns at SS and at FF, with 19,804 to
19,868 bits compared in each and 0 mismatches (64, 128, 128 and 89 bits unknown in the
zero-delay run and not compared). The bad input, with the clock of
u_deskew_dn.prev1_sym[39] made late, failed as it must and named that flop.

The test has these limits. The patterns are random, not generated by ATPG. The
primary outputs are not compared. The simulator reports timing checks without
turning them into unknowns, so a violation shows only as a wrong captured bit. The
interconnect entries of the delay file that end on the block's output ports are not
applied, because the simulated netlist ends at those ports, and no captured bit lies
behind them.


Spare cells
-----------

No release uses them yet. Release 2.1's read fix needed placed cells, since two
inverting x1 spares 12 to 13.5 um from the down direction's decision gate missed
setup by 40 to 58 ps (run record ECO 03). Release 2.2 places the same 66 groups.

The layout holds 66 spare groups for metal-only changes, on points of a 16 x 11 grid
at a pitch of 13.22 um that lie clear of the keep-out, the macros and their
channels, the band of the lane front ends along the west edge, and the die edges.
Each group holds two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AOI22x1, an
OAI22x1 and a DFFHQNx1, all RVT, with two TIELOx1 cells, 792 cells in all. Every
spare instance is named ``spare_*``. Every input is tied low and every output left
open. The flop's clock pin is tied as well, which keeps it off the chains and the
clock trees. The gates and ties are don't-touch and the flop is not. The flow lists
every spare cell with its place in ``build/flow/spares.txt``.


Supply
------

VDD and VSS reach the top as straps on M8 (east to west) and M9 (south to north),
1.6 um wide at a pitch of 10.8 um, with 2.0 um between a VDD and a VSS strap. These
straps are the block's supply pins, 20 per net on M9. Below them the block has M5
straps (0.12 um at 5.4 um) and M6 straps (0.288 um at 5.4 um), M1 and M2 rails
along the rows. Each memory has a grid of its own: M5 straps of 0.216 um every
1.08 um per net over the memory, with a via on every M4 supply pin strap they cross
and via stacks up to the M8 straps above. M7 carries signals apart from via stacks.
The grid is that of release 1.2.

The specification limits static IR drop to 3% per rail. In a hierarchy the drops of
the levels add, so the block claims its 3% for its own grid, from its M9 straps to
the cells, at the workload's power with the macros at 3 mW (256x64, 128x64), 5 mW
(256x128) and 1 mW (32x46). The top must budget the drop of its own grid, up to the
M9 straps, on top of that. The block's analysis feeds each net at all of its M9
straps, so the top must connect every one of them.

The block uses under half of its share (an estimate, since the memory powers rest on
their views and the figures above). The worst point of both rails is the dn history
memory at the north edge:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - rail
     - drop
     - worst point
   * - VDD
     - 1.29% (9.06 mV)
     - u_hist_dn (179.4, 140.3)
   * - VSS
     - 1.40% (9.82 mV)
     - u_hist_dn (179.4, 140.3)


Power
-----

Power is judged over the traffic of the workload run, from the first PHY word to the
last record that leaves the block (80 to 2374 ns), in func_hs at TT with core_clk at
869.5 ps. The sign-off run gives 71.27 mW there: 54.08 mW for the SRAM macros and
17.19 mW of logic, of which 9.41 mW is the clock network; leakage is 1.18 mW of the
total, nearly all of it in the macros. These are estimates. The activity comes from a
simulation without cell delays, so glitch power is left out, and the macros' only
power data are their typical-only views and the specification's per-macro figures.
Release 2.4 drew 71.23 mW in its window, release 2.3 71.51 mW, release 2.2
71.05 mW and release 2.1 73.94 mW. Over the whole workload run (``make power-run``)
release 2.5 draws 69.85 mW, of which 15.81 mW is logic (release 2.4: 69.76 and
15.71 mW).


Hand-off views
--------------

``make views`` runs every stage of the flow from the RTL, the ECO stage on the
routed database and the leakage recovery included, and builds every view from the
layout that ships, in ``build/flow/vt``. It reads that layout's final database,
parasitics and GDS and changes none of them. The abstract, the netlists and the
parasitics come from one session, and each timing model from a session of its own
with one mode and one corner loaded. The views are written to ``VIEWS_BUILD``, by
default ``build/flow/vt/views``.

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
  and written in as a number (core_clk 241.9 ps and ring_clk 171.2 ps in func_hs at
  SS). The arrival depends on the corner, so the constraints come per mode and
  corner.
* The models hold the 5% derate in their setup and hold arcs, but give
  clock-to-output at nominal delay. The top must apply its own 5% cell-delay
  derate to the model, as the boundary constraints do, and no check derate.
* A Liberty arc always counts from the clock pin, so the model cannot carry the
  reset bound (869.5 ps from rst_n and ring_rst_n to their synchronizers with the
  clock insertion ignored, 10 ns in scan_shift and scan_capture). It credits the
  insertion of the synchronizers' clocks instead. The boundary constraints carry
  the bound itself, and the top must take the block's share of it from the netlist
  with its SPEF. In func_hs at SS the flat timing of check-liberty leaves 828.3 ps
  of the bound on rst_n and 802.5 ps on ring_rst_n, and the model credits 168 ps
  and 161 ps of insertion to them. The model check leaves these two
  setup figures out of its comparison and lists them.
* The SRAMs have a typical view only, so every timing figure of the block that
  involves them is an estimate, at every corner.
* The source constraints in ``constraints/`` read a script of the sign-off
  installation for the mean clock arrival and are not meant for the top.
* The models carry the boundary paths only. The paths inside the block were signed
  off with every clock port driven by BUFx4_ASAP7_75t_R, and their worst hold slack
  is 10.5 ps at FF. A top that drives a
  clock port with a slower edge or puts other cells on its clock should time the
  block flat, from the netlist with its SPEF, to confirm hold inside it.

Four checks compare the views with the layout they come from or with each other, and
each has a bad-input run (the same target with ``-bad``) that must see it fail.
``make views-checks`` runs all eight:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - check
     - what it compares
     - result
   * - ``check-liberty``
     - the slack of every port, setup and hold, in a stand-in top that holds the
       model, against the netlist with its SPEF under the same constraints, in
       every mode and corner, within 5 ps
     - passes. Every difference is within 0.8 ps in every mode, apart from the
       reset bound above, which is listed and not compared.
   * - ``check-corner-order``
     - the fast, typical and slow models of each mode, table by table: every
       clock-to-output delay, clock insertion and minimum period in the order
       fast < typical < slow at every common index point. A model written with
       several corners loaded takes the slow corner's minimum periods while its
       arcs stay right, which check-liberty does not see.
     - passes (630 tables in each functional mode, 638 in each test mode)
   * - ``check-abstract``
     - the LEF against the GDS and the final DEF: every signal pin with its side,
       layer and position, the keep-out free of pins and obstructed on all 20
       routing and cut layers, the supply pins against the grid's M8 and M9 straps
     - passes (361 signal pins: west 168, east 134, south 25, north 34)
   * - ``check-standin``
     - a top that instantiates the block from its views alone (LEF, Liberty and the
       boundary SDC) and times every boundary path in each mode and corner
     - passes. The worst setup slack is 14.4 ps (trig_out, func_hs and func_ls at
       SS), the worst hold slack 27.2 ps (ring_in_data[2], scan_shift and
       scan_capture at FF).

Each bad-input run saw its check fail. The checks ran on the twelve models of
release 2.5 in ``make signoff``.
