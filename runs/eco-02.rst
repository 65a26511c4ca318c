ECO 02: a scan_en tree and the clock-switch pins, on the release 1.1 layout
===========================================================================

Run record Capture 01 read the release 1.1 layout in the new scan_capture mode: its scan_en net
was a repair fanout tree of 1,015 buffers in 22 levels, and nine SE pins of the up elastic buffer
on the port buffer's own net missed hold (-18.8 ps at SS, -8.2 ps at FF, sign-off command). ECO 02
replaces that tree with one built from the sinks' places. The phase test, once its delay file was
written with propagated clocks (commit 58a983c), also found the up switch's low phase at 1.699 ns
at SS on the 1.1 layout, under the specification's 1.7 ns, so ECO 02 moves the word clock onto the
faster input pin of each clock-switch cell.

Build
-----

``make eco2`` rebuilds the 1.0 layout (its DEF against eco/start.sha256), the resynthesis and ECO 01,
compares the SHA-256 of ECO 01's final DEF with eco/eco01.sha256 (150c7724...) and stops on a
mismatch, then runs the ECO stages in build/eco2 with two patches:

- ``eco/scan_enable.tcl``: the SE pins are halved by place nine times, each group along its longer
  side, and the groups of levels 0, 3, 6 and 9 get a buffer at the centre of their sinks: 1
  BUFx12f, 8 BUFx8, 64 BUFx6f and 512 BUFx4f leaves of at most 45 SE pins, below the port buffer.
  The 1,014 buffers of the old tree are removed.
- ``eco/clock_switch.tcl``: in each direction the word clock moves to A2 of the test mux
  (u_tmux_wclk_*.u_mux) and to B of the switch's OR (u_switch_*.u_or), whose falling delay lies
  nearer the rising one. The cells are symmetric in the swapped pins.

The stages keep ECO 01's mechanics (prefix eco2\_, filler windows, locked start cells, touched nets
only, fill, GDS). Their mode list is the four sign-off modes; flow/settings.tcl keeps three. The
ECO report (build/eco2/eco_report.txt)::

    cells added 585
    cells removed 3570 (1014 gates, 2556 fillers)
    cells resized 1
    cells moved 0
    nets rerouted 593

In the clean ``make signoff`` of commit c7662fc both hashes matched and the ECO rebuilt the same
layout.

Sign-off
--------

``make record`` on the files of commit c7662fc gave ``SIGNOFF PASS unipro_lce: 29 passed``. A first run failed frozen on the clock_tree keep,
which saw the swapped pins of u_switch_dn.u_or and u_switch_up.u_or; the table now names both with
their reason (``--except`` of the generator). The frozen check::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 1014 changes
        note: clock_tree: frozen.except allows 2 changes

The sign-off command counts 1,689 nets rerouted against the script's 593: the router also rerouted
neighbours. ``make report-clock-nets`` (flow/reports.mk) compares the clock nets of build/eco and
build/eco2 and times both layouts in func_hs with their own parasitics, one session a corner. It
finds 8 of 3,518 clock nets changed: the four nets into the clock-switch ORs and the two word-clock
roots that the pin swap touched, and two gated core_clk leaf nets that the router moved beside new
buffers. The arrival change at their sinks (late at SS, early at FF)::

    net               change               sinks  timed  SS late, ps     FF early, ps
    _020380_          wiring, connections  1      0      untimed         untimed
    _020381_          wiring, connections  1      1      +0.79 to +0.79  +0.45 to +0.45
    _020382_          wiring, connections  1      0      untimed         untimed
    _020383_          wiring, connections  1      1      +0.57 to +0.57  +0.41 to +0.41
    _020873_          wiring               6      6      -0.03 to -0.03  -0.02 to -0.01
    _022116_          wiring               5      5      +0.21 to +0.22  +0.13 to +0.13
    clknet_0_wclk_dn  wiring, connections  1      1      +0.08 to +0.08  +0.01 to +0.01
    clknet_0_wclk_up  wiring, connections  1      1      +0.03 to +0.03  -0.01 to -0.01

The two untimed nets are the ls branches into the ORs, which func_hs holds off. An earlier form of
this record gave the two leaf nets from a one-off session that mixed early and late arrivals
(_022116_ at FF +0.12 to +0.15 ps); the report replaces it.

check-clocks, 1.1 layout against ECO 02 (latest arrival at SS, ps): core_clk 292.7 / 292.7,
wclk_dn 263.1 / 265.1, wclk_up 223.8 / 225.5, ls_clk in func_ls 297.2 / 295.6, ring_clk 193.6 /
193.7, core_clk in scan_shift 312.9 / 311.2. All 45 checks pass in both.

Figures
-------

The ECO 02 column is the clean ``make signoff`` of commit ec768ea (run record Release 1.2). The
ECO 01 column for setup, hold, sign-off skew, IR drop and power is the same sign-off configuration,
four modes included, run on the 1.1 layout with ``signoff run signoff/unipro_lce.toml -D
flow=build/eco --only slack,clocks,ir,power``. Its other figures are those of run record ECO 01.
func_ls has the func_hs figures at every corner, and scan_shift the hold figures of the functional
modes, because the same paths bind.

===============================  ===============================  ===============================
Figure                           ECO 01 (release 1.1)             ECO 02 (release 1.2)
===============================  ===============================  ===============================
setup func_hs, SS / TT / FF      +46.7 / +231.9 / +288.4 ps       +48.2 / +232.3 / +288.4 ps
setup scan_shift, SS / TT / FF   +4,330.8 / 4,459.2 / 4,525.1 ps  +4,329.5 / 4,458.4 / 4,524.3 ps
setup scan_capture               as scan_shift                    as scan_shift
hold func_hs, SS / TT / FF       +32.1 / +20.0 / +9.7 ps          +32.2 / +19.9 / +9.8 ps
hold scan_capture, SS / TT / FF  -18.8 / -11.6 / -8.2 ps          +32.2 / +19.9 / +9.8 ps
timed endpoints                  129,119 (three modes)            194,750 (four modes)
clock skew (sign-off)            61.9 ps                          60.7 ps
port skew, clock slew            41.4 ps, 25.6 ps                 39.5 ps, 25.7 ps
insertion core_clk, SS           292.7 ps                         292.7 ps
skew per domain (check-clocks)   at most 40.2 ps; 57.2 scan       at most 38.6 ps; 55.3 scan
shortest phase SS / TT / FF      1.699 / 1.706 / 1.712 ns         1.702 / 1.709 / 1.712 ns
scan_en hold at SE, SS / FF      -18.8 / -8.2 ps                  +265.9 / +153.0 ps
scan_en buffers, levels          1,015, 22                        586, 5
IR drop VDD / VSS                1.18 / 1.27%                     1.18 / 1.27%
DRC, LVS                         0, pass                          0, pass
cells after synthesis            58,377                           58,377
placed cells                     65,521                           65,092
cell area                        12,380.5 um2                     12,360.4 um2
wire length                      475.6 mm                         477.6 mm
power at the workload            66.58 mW                         66.59 mW
===============================  ===============================  ===============================

The 1.1 phase at SS is on propagated clocks (commit 58a983c); the 1.1 record gave 1.701 ns from
ideal-clock delay files. The TT and FF phases of 1.1 are from that record. The scan_en figures of
ECO 02 come from ``make report-capture`` (flow parasitics). Placed cells fall by the 1,014 removed
buffers less the 585 added.

Worst paths
-----------

``python3 scripts/worst_paths.py build/signoff/unipro_lce/timing`` on the clean run (register
suffixes and ``u_formatter.`` shortened; slack in ps)::

    func_hs       setup SS  u_dec_up.state_q[4]                    u_hist_up.u_macro                      core_clk > core_clk  48.2
    func_hs       setup SS  u_dec_up.state_q[4]                    clockgate$_2545                        core_clk > core_clk  50.7
    func_hs       setup SS  u_dec_up.state_q[4]                    clockgate$_2554                        core_clk > core_clk  50.8
    func_hs       setup SS  u_dec_up.state_q[4]                    u_hist_up.u_macro                      core_clk > core_clk  51.0
    func_hs       setup SS  u_dec_up.state_q[4]                    clockgate$_2542                        core_clk > core_clk  53.4
    func_hs       hold FF   ..g_engine[1].u_engine.desc_mem[2358]  ..g_engine[1].u_engine.desc_mem[41]    core_clk > core_clk  9.8
    func_hs       hold FF   u_rsm_dn.lost_open[21]                 u_rsm_dn.lost_open[27]                 core_clk > core_clk  9.8
    func_hs       hold FF   u_eb_up.mem[235]                       u_eb_up.mem[196]                       wclk_up > wclk_up    10.1
    func_hs       hold FF   ..g_engine[0].u_engine.desc_mem[586]   ..g_engine[0].u_engine.desc_mem[506]   core_clk > core_clk  10.4
    func_hs       hold FF   u_deskew_dn.wr_pair[35]                u_deskew_dn.prev1_sym[35]              wclk_dn > wclk_dn    10.5
    func_ls       setup SS  u_dec_up.state_q[4]                    u_hist_up.u_macro                      core_clk > core_clk  48.2
    func_ls       setup SS  u_dec_up.state_q[4]                    clockgate$_2545                        core_clk > core_clk  50.7
    func_ls       setup SS  u_dec_up.state_q[4]                    clockgate$_2554                        core_clk > core_clk  50.8
    func_ls       setup SS  u_dec_up.state_q[4]                    u_hist_up.u_macro                      core_clk > core_clk  51.0
    func_ls       setup SS  u_dec_up.state_q[4]                    clockgate$_2542                        core_clk > core_clk  53.4
    func_ls       hold FF   ..g_engine[1].u_engine.desc_mem[2358]  ..g_engine[1].u_engine.desc_mem[41]    core_clk > core_clk  9.8
    func_ls       hold FF   u_rsm_dn.lost_open[21]                 u_rsm_dn.lost_open[27]                 core_clk > core_clk  9.8
    func_ls       hold FF   u_eb_up.mem[235]                       u_eb_up.mem[196]                       ls_clk > ls_clk      10.1
    func_ls       hold FF   ..g_engine[0].u_engine.desc_mem[586]   ..g_engine[0].u_engine.desc_mem[506]   core_clk > core_clk  10.4
    func_ls       hold FF   u_eb_up.mem[92]                        u_eb_up.mem[171]                       ls_clk > ls_clk      10.5
    scan_shift    setup SS  scan_lockup_6_15                       ..g_engine[0].u_engine.desc_mem[1072]  core_clk > core_clk  4329.5
    scan_shift    setup SS  scan_lockup_7_21                       u_rsm_dn.lost_tc[5]                    core_clk > core_clk  4369.0
    scan_shift    setup SS  scan_lockup_5_13                       u_dec_dn.desc[74]                      core_clk > core_clk  4384.2
    scan_shift    setup SS  scan_lockup_7_17                       u_rsm_dn.lost_open[17]                 core_clk > core_clk  4387.0
    scan_shift    setup SS  scan_lockup_3_9                        ..g_engine[1].u_engine.word_mem[336]   core_clk             4392.9
    scan_shift    hold FF   ..g_engine[1].u_engine.desc_mem[2358]  ..g_engine[1].u_engine.desc_mem[41]    core_clk > core_clk  9.8
    scan_shift    hold FF   u_rsm_dn.lost_open[21]                 u_rsm_dn.lost_open[27]                 core_clk > core_clk  9.8
    scan_shift    hold FF   u_eb_up.mem[235]                       u_eb_up.mem[196]                       core_clk > core_clk  10.1
    scan_shift    hold FF   ..g_engine[0].u_engine.desc_mem[586]   ..g_engine[0].u_engine.desc_mem[506]   core_clk > core_clk  10.4
    scan_shift    hold FF   u_eb_up.mem[92]                        u_eb_up.mem[171]                       core_clk > core_clk  10.5
    scan_capture  setup SS  scan_lockup_6_15                       ..g_engine[0].u_engine.desc_mem[1072]  core_clk > core_clk  4329.5
    scan_capture  setup SS  scan_lockup_7_21                       u_rsm_dn.lost_tc[5]                    core_clk > core_clk  4369.0
    scan_capture  setup SS  scan_lockup_5_13                       u_dec_dn.desc[74]                      core_clk > core_clk  4384.2
    scan_capture  setup SS  scan_lockup_7_17                       u_rsm_dn.lost_open[17]                 core_clk > core_clk  4386.9
    scan_capture  setup SS  scan_lockup_3_9                        ..g_engine[1].u_engine.word_mem[336]   core_clk             4392.9
    scan_capture  hold FF   ..g_engine[1].u_engine.desc_mem[2358]  ..g_engine[1].u_engine.desc_mem[41]    core_clk > core_clk  9.8
    scan_capture  hold FF   u_rsm_dn.lost_open[21]                 u_rsm_dn.lost_open[27]                 core_clk > core_clk  9.8
    scan_capture  hold FF   u_eb_up.mem[235]                       u_eb_up.mem[196]                       core_clk > core_clk  10.1
    scan_capture  hold FF   ..g_engine[0].u_engine.desc_mem[586]   ..g_engine[0].u_engine.desc_mem[506]   core_clk > core_clk  10.4
    scan_capture  hold FF   u_eb_up.mem[92]                        u_eb_up.mem[171]                       core_clk > core_clk  10.5

No worst path runs through an ECO 02 cell. The five worst hold paths of scan_capture are those of
scan_shift, so the new mode's enable pins bind nowhere near them.

report-capture on ECO 02 compares the D-pin slacks of scan_shift and scan_capture at 19,795 D pins
(200 untimed in both): hold agrees within 0.008 ps; setup differs at 2 (SS) and 3 (FF) lockup
latches, by up to 2.5 ps, through the clock gate's falling arc, as on the 1.1 layout.

What failed or went unchecked
-----------------------------

- The first sign-off run of ECO 02 failed frozen (clock_tree) on the swapped OR pins, mended by
  listing them.
- In an earlier form the scan enable patch gave its nets the names of its cells, and the database
  refused a cell name (``Cannot add cell eco2_scan_enable_0_0``); the nets now end in ``_y``.
- The phase test had written its delay file with ideal clocks and so passed the 1.1 layout at
  1.701 ns, where the clock trees give 1.699 ns. It now uses propagated clocks.
- check-capture uses random patterns, not ATPG, does not compare primary outputs, and its
  simulator reports timing checks without making the output unknown. Of the 227,929 interconnect
  entries of each delay file, the 158 that end on the block's output ports are not applied, since
  the simulated netlist's scope ends at those ports. The 158 output bits are the block's outputs
  (the simulator's summary line, ``INTERCONNECT/PORT 227929 (227771 applied, 0 unresolved)``), and
  no captured bit lies behind them.
- The ``eco-rtl`` copy was not safe against two make runs started at the same moment. Each run
  now writes a copy of its own before the synchronization (commit 82dba36, after the release).
- DRC ran on the sign-off deck's sample of 66 of 330 windows.
