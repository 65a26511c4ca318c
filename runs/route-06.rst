Route 06: final layout
======================

The final RTL (two trigger stages) went through every stage from synthesis to the GDS through make,
with the new chain stitching, in which a chain passes from one tree to another only at core_clk
flops. The stages after placement were those of routes 04 and 05: hold buffers barred outside hold
repair, slew and load margins, buffers at bare inputs, and the clock switches against the keep-out.
The whole chain took about six minutes on four threads.

Flow figures
------------

Hold repair added 1,450 buffers after the tree and 1,504 at global route. Global routing ended
without overflow and detailed routing with no violations (461,330 um of wire). The flow's own
extraction read setup +61.4 ps (SS) and hold +7.8 ps (FF), and sign-off read +68.2 ps and +7.9 ps.

Every SRAM clock pin hangs on a leaf within 8.3 ps of the mean arrival of its launching registers.

Sign-off
--------

The full run, recorded, passed every check but one::

    PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  routing (0 violations, 0 opens, 0 shorts, 0 nets above M7), drc (0), lvs
    PASS  placement, macros, grid, power (66.3 mW)
    FAIL  ir  drop/VDD 4.6251 % (at most 3), 32.4 mV at u_hist_dn.u_macro (180.592, 141.072)
              drop/VSS 5.4583 % (at most 3), 38.2 mV at u_hist_dn.u_macro (180.592, 141.072)

==========================  =========  ========
Figure                      Sign-off   Target
==========================  =========  ========
setup slack, ps             +68.2      >= 0
hold slack, ps              +7.9       >= 0
clock latency (mean), ps    270.8      350
clock skew, ps              57.7       80
port skew, core_clk, ps     13.3       50
clock slew at TT, ps        31.1       60
router violations           0          0
DRC markers judged          0          0
static IR drop, %           5.46       3
==========================  =========  ========

The clock arrivals at sign-off (SS, mean over each domain's registers) were 269 ps for core_clk,
246 ps for wclk_dn, 219 ps for wclk_up, 268 ps for ls_clk in func_ls and 181 ps for ring_clk.

Open item
---------

The IR drop miss lies in the supply grid, not in the routing. Its worst point is the dn history
buffer at the north-east corner, the farthest from the M9 pins.
