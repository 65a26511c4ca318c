ECO 02: a scan_en tree and the clock-switch pins, on the release 1.1 layout
==========================================================================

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
neighbours. A DEF comparison of build/eco and build/eco2 (a session's own reading, not a project
check) found eight clock nets with new wiring: the four clock-switch nets and the two word-clock
roots that the pin swap touched, and two gated core_clk leaf nets that the router moved beside new
buffers. Their sinks' arrivals (func_hs, flow parasitics, one session per corner)::

    _020873_  6 sinks   SS -0.03 to -0.02 ps   FF -0.02 to -0.01 ps
    _022116_  5 sinks   SS +0.20 to +0.22 ps   FF +0.12 to +0.15 ps

check-clocks, 1.1 layout against ECO 02 (latest arrival at SS, ps): core_clk 292.7 / 292.7,
wclk_dn 263.1 / 265.1, wclk_up 223.8 / 225.5, ls_clk in func_ls 297.2 / 295.6, ring_clk 193.6 /
193.7, core_clk in scan_shift 312.9 / 311.2. All 45 checks pass in both.

==============================  =======================  ==========================
Figure                          ECO 01 (release 1.1)     ECO 02 (release 1.2)
==============================  =======================  ==========================
setup, SS (func_hs, func_ls)    +46.7 ps                 +48.2 ps
setup, SS (scan modes)          +4.33 ns                 +4.33 ns
hold, FF                        +9.747 ps                +9.765 ps
timed endpoints                 129,119 (three modes)    194,750 (four modes)
cell area                       12,380.5 um2             12,360.4 um2
wire length                     475.6 mm                 477.6 mm
power at the workload           66.58 mW                 66.59 mW
shortest phase SS / TT / FF     1.701 / 1.706 / 1.712    1.702 / 1.709 / 1.712
scan_en hold at SE, SS / FF     -18.8 / -8.2 ps          +265.9 / +153.0 ps
scan_en buffers, levels         1,015, 22                586, 5
==============================  =======================  ==========================

The 1.1 phase figures come from ideal-clock delay files; on propagated clocks the 1.1 layout gives
1.699 ns at SS. The ECO 02 figures are on propagated clocks (check-phases-routed, commit 58a983c
onward). The scan_en figures of ECO 02 come from ``make report-capture`` (flow parasitics).

Worst paths
-----------

``python3 scripts/worst_paths.py build/signoff/record/timing`` (shortened; ends in ps)::

    func_hs       setup SS  u_dec_up.state_q[4]   u_hist_up.u_macro   48.2
    func_hs       setup SS  u_dec_up.state_q[4]   clockgate$_2545     50.7
    func_hs       setup SS  u_dec_up.state_q[4]   clockgate$_2554     50.8
    func_hs       hold FF   u_formatter.g_engine[1].u_engine.desc_mem[2358]  ...desc_mem[41]  9.8
    func_hs       hold FF   u_rsm_dn.lost_open[21]  u_rsm_dn.lost_open[27]  9.8
    func_hs       hold FF   u_eb_up.mem[235]  u_eb_up.mem[196]  10.1
    scan_shift    setup SS  scan_lockup_6_15  ...desc_mem[1072]  4329.5
    scan_capture  setup SS  scan_lockup_6_15  ...desc_mem[1072]  4329.5
    scan_capture  hold FF   (the same five paths as scan_shift)  9.8

func_ls has the func_hs paths. No worst path runs through an ECO 02 cell.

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
- The clock-net arrival figures above come from a session's own reading, not from a committed
  check.
- check-capture uses random patterns, not ATPG, does not compare primary outputs, and its
  simulator reports timing checks without making the output unknown; 158 interconnect entries of
  each delay file are not applied.
- The ``eco-rtl`` copy is not safe against two make runs started at the same moment.
- DRC ran on the sign-off deck's sample of 66 of 330 windows.
