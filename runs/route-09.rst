Route 09: memory supply grid (static IR drop, third attempt)
============================================================

Route 08 passed every sign-off check but static IR drop, with both worst points on the history
memories::

    FAIL  ir  drop/VDD 4.2329 % (at most 3), 29.6 mV at u_hist_dn.u_macro (180.592, 141.072)
              drop/VSS 3.2626 % (at most 3), 22.8 mV at u_hist_up.u_macro (180.592, 5.784)

Cause
-----

Every memory carries VDD and VSS as M4 straps, 0.096 um wide, across its full width, one of each
net every 0.768 um. The memory grid only connected M4 to M5, so a pin was reached wherever a core
M5 strap (0.12 um, 5.4 um pitch) happened to cross it. We counted the vias on each supply pin in
route 08's routed database:

==================  ===============  ===========  =================  =================
memories            master           pins         vias a pin, 08     vias a pin, 09
==================  ===============  ===========  =================  =================
u_hist_dn, _up      fakeram_32x46    14 + 15      1                  5
u_cmd_dn, _up       fakeram7_128x64  28 + 28      3                  15
u_fb_*_tc0          fakeram_256x64   55 + 55      4 (one pin 0)      15
u_fb_*_tc1          fakeram_256x64   55 + 55      3 to 4 (one 0)     15
u_trace             fakeram_256x128  109 + 110    3 (one pin 0)      15
==================  ===============  ===========  =================  =================

A 32x46 memory draws 3.8 mW in the sign-off run (1 mW from the specification and 2.8 mW from its
Liberty view), 5.5 mA on each rail. In route 08 all of it entered the single strap at
x = 178.69 um and climbed to the M8 strap through M5-to-M6 vias of two cuts and stacks of three
cuts a level. The sign-off current map shows the load::

    M5 (178.692, 141.456) -> M6 (178.692, 141.567)   1.84 mA
    M5 (178.692, 137.470) -> M6 (178.692, 137.470)   1.82 mA   (stack to M8)

The cells beside the memory shared that strap, and the worst cell (a clock buffer at 174.9,
146.3) read 17.6 mV. The edge position was not the cause. An M8 strap of each net crosses both
history memories, but it was reached through one strap.

Fix
---

The memories got a grid of their own: M5 straps of 0.216 um every 1.08 um per net, the first
centred 0.7 um in from the pin edge, with a via to every M4 pin strap they cross and stacks up to
every M8 strap above (3 x 2 cuts a level in the final grid). A 32x46 memory then has five vias
on each supply pin, and the larger ones fifteen. The floorplan check now requires at least four
on every supply pin of every memory, and it fails route 08's placement on all nine. Its chain
trace also passes the AND with test_mode that the later flow puts in front of each scan output,
without which it failed all eight chains there.

Before routing, we judged the variants on route 08's placement with the same solver, the kit's
resistances and the cell powers of route 08's sign-off run. That analysis gave 4.22% and 3.25%
on route 08's own grid, against sign-off's 4.23% and 3.26%.

==========================================  =============  =============  ==========
grid over the memories (estimate)           VDD at hist    VSS at hist    worst cell
==========================================  =============  =============  ==========
route 08 (core straps only)                 29.5 mV        22.8 mV        17.3 mV
M5 0.12 um every 2.16 um                    24.3 mV        25.3 mV        6.2 mV
M5 0.216 um every 1.08 um                   6.5 mV         7.7 mV         6.2 mV
same, history memories 5.4 um off the edge  6.5 mV         7.6 mV         6.2 mV
same, history memories 10.8 um off          6.5 mV         7.7 mV         6.2 mV
==========================================  =============  =============  ==========

The narrow straps show that the cuts of the stacks set the drop: a 0.12 um strap takes one column
of cuts, a 0.216 um strap three. Moving the history memories off the edge changed nothing,
because a memory 11.2 um tall is crossed by one M8 strap of each net wherever it stands. They
stay flush with their edges.

Results
-------

Each attempt ran the whole flow from route 08's synthesis and was judged by
``signoff run --only power,ir``. Timing is the flow's own, from the final database.

===================================  =============  =============  ===============  ===========
layout                               VDD drop       VSS drop       worst point      setup/hold
===================================  =============  =============  ===============  ===========
route 08                             4.23% 29.6 mV  3.26% 22.8 mV  u_hist_dn / _up  +32.9/+8.9
a: memory grid, 2 um halo            0.93% 6.49 mV  1.10% 7.73 mV  u_hist_dn        +66.4/+8.7
b: memory grid, no halo              0.93% 6.49 mV  1.10% 7.72 mV  u_hist_dn        +33.1/+5.6
c: b on the flow of commit 742fae9   0.94% 6.57 mV  0.89% 6.25 mV  u_hist_dn / _up  +81.6/+9.4
d: commit 742fae9 without the grid   not run        not run                         +106.8/+8.1
e: c with stacks of 3 x 2 cuts       1.19% 8.31 mV  1.14% 8.01 mV  u_hist_dn / _up  +63.8/+10.4
===================================  =============  =============  ===============  ===========

Setup is at SS and hold at FF, in ps. In attempts a and b the worst point of both rails is the
centre node of u_hist_dn (180.592, 141.072), and the worst cells read 5.5 mV (VDD) and 4.7 mV
(VSS). The power was 66.3 to 66.6 mW in each run. The later flow's scan swap moves tied
clock-gate enables to scan_en instead of adding an OR gate, so from attempt c on the outline is
218.70 x 145.80 um and the history memories sit 1.6 um further west.

Attempt c failed the deck on the stacks of the memory grid::

    FAIL  drc  fail rule/M7.W.3: 42 of 'M7 horizontal width may not be an even integer multiple of
               its minimum width' at (109.40, 4.38) in unipro_lce, (109.40, 4.16) in unipro_lce,
               (110.48, 4.38) in unipro_lce and 39 more; stock blocks have none

Three columns of cuts at 0.08 um make the M7 landing 0.192 um wide, six times the minimum width.
Attempt e takes two columns at 0.128 um, which gives 0.16 um, a width of the M7 width table, at
the cost of a third of the cuts. It is the best layout::

    PASS  routing  5 of 5 items passed, 413 s
    PASS  drc      3 of 3 items passed, 658 s
          note: the deck ran on 66 of the die's 330 windows; --seed draws others
    FAIL  ir  drop/VDD 1.1869 % (at most 3), 8.31 mV at u_hist_dn.u_macro (178.972, 140.016)
              drop/VSS 1.1447 % (at most 3), 8.01 mV at u_hist_up.u_macro (178.972, 5.784)
              pending/* nothing fails under the pending row unipro_lce:ir: remove the row

Its only failure is the open item for IR drop, which is now stale. Its worst cells read 5.6 mV
(VDD) and 5.2 mV (VSS), beside u_fb_dn_tc0.

Attempt a left three warnings that rails beside u_fb_dn_tc0, u_fb_dn_tc1 and u_hist_up had no via
up over two strap pitches. The 2 um halo of the memory grid removed the core M5 straps that fell
within it, and the core M6 straps were then trimmed back across the channels between the
memories. This is the cut of core straps that route 07 saw. Without the halo (attempt b) the core
straps run up to the memory edge and the warnings are gone.

Sign-off timing of attempt e, against route 08's:

======================  ====================================  ====================================
check                   route 08                              attempt e
======================  ====================================  ====================================
setup, SS               +42.9 ps (u_dec_up CRC)               +71.9 ps (u_dec_up sequence window)
hold, FF, functional    +7.7 ps (u_dec_dn to u_fb_dn_tc0)     +10.0 ps (u_formatter scan input)
hold, FF, scan_shift    +7.0 ps (ring_in_data[15])            +5.6 ps (ring_in_data[7])
======================  ====================================  ====================================

The same flow without the memory grid (d) read setup +116.8 ps and hold +7.8 ps at sign-off, the
hold on a scan path inside u_ring_node. The worst hold of attempt e is a ring input in scan_shift
whose flop stands at (94.9, 96.7), 90 um from its pin and far from any memory. Attempts a and b
moved hold at the flow by 3 ps with nearly the same grid, so we take the 1.4 ps against route 08
as the spread of hold repair, which was not proven.

Worst paths
-----------

The five worst setup (SS) and hold (FF) paths of each mode in the slack run of attempt e
(``signoff run --only slack``, ``scripts/worst_paths.py``)::

    ==========  ========  =========================================================  =========================================================  ===================  ==========
    mode        check     start                                                      end                                                        clocks               slack (ps)
    ==========  ========  =========================================================  =========================================================  ===================  ==========
    func_hs     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_window[0]$_SDFF_PP0_                          core_clk > core_clk  71.9
    func_hs     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_h[1][0]$_SDFF_PP0_                            core_clk > core_clk  72.6
    func_hs     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_window[1]$_SDFF_PP0_                          core_clk > core_clk  73.1
    func_hs     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_h[0][0]$_SDFF_PP0_                            core_clk > core_clk  73.1
    func_hs     setup SS  u_dec_up.s1_crc_alt[0]$_DFF_P_                             u_dec_up.crc_q[0][5]$_SDFFE_PP1P_                          core_clk > core_clk  75.1
    func_hs     hold FF   u_formatter.g_engine[0].u_engine.desc_mem[1096]$_DFFE_PP_  u_formatter.g_engine[0].u_engine.desc_mem[1016]$_DFFE_PP_  core_clk > core_clk  10.0
    func_hs     hold FF   u_rsm_dn.ctx_upiu[1][25]$_DFF_P_                           u_rsm_dn.g_delay.data_line[0][23]$_DFF_P_                  core_clk > core_clk  10.2
    func_hs     hold FF   u_formatter.g_engine[0].u_engine.desc_mem[871]$_DFFE_PP_   u_formatter.g_engine[0].u_engine.desc_mem[954]$_DFFE_PP_   core_clk > core_clk  10.2
    func_hs     hold FF   u_rsm_up.ctx_base[0][1]$_DFFE_PP_                          u_rsm_up.ctx_base[1][1]$_DFFE_PP_                          core_clk > core_clk  10.4
    func_hs     hold FF   u_dec_dn.s2_end[66]$_DFFE_PP_                              u_dec_dn.s3_end[66]$_DFF_P_                                core_clk > core_clk  10.4
    func_ls     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_window[0]$_SDFF_PP0_                          core_clk > core_clk  71.9
    func_ls     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_h[1][0]$_SDFF_PP0_                            core_clk > core_clk  72.6
    func_ls     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_window[1]$_SDFF_PP0_                          core_clk > core_clk  73.1
    func_ls     setup SS  u_dec_up.s3_end[74]$_DFF_P_                                u_dec_up.seq_h[0][0]$_SDFF_PP0_                            core_clk > core_clk  73.1
    func_ls     setup SS  u_dec_up.s1_crc_alt[0]$_DFF_P_                             u_dec_up.crc_q[0][5]$_SDFFE_PP1P_                          core_clk > core_clk  75.1
    func_ls     hold FF   u_formatter.g_engine[0].u_engine.desc_mem[1096]$_DFFE_PP_  u_formatter.g_engine[0].u_engine.desc_mem[1016]$_DFFE_PP_  core_clk > core_clk  10.0
    func_ls     hold FF   u_rsm_dn.ctx_upiu[1][25]$_DFF_P_                           u_rsm_dn.g_delay.data_line[0][23]$_DFF_P_                  core_clk > core_clk  10.2
    func_ls     hold FF   u_formatter.g_engine[0].u_engine.desc_mem[871]$_DFFE_PP_   u_formatter.g_engine[0].u_engine.desc_mem[954]$_DFFE_PP_   core_clk > core_clk  10.2
    func_ls     hold FF   u_rsm_up.ctx_base[0][1]$_DFFE_PP_                          u_rsm_up.ctx_base[1][1]$_DFFE_PP_                          core_clk > core_clk  10.4
    func_ls     hold FF   u_dec_dn.s2_end[66]$_DFFE_PP_                              u_dec_dn.s3_end[66]$_DFF_P_                                core_clk > core_clk  10.4
    scan_shift  setup SS  scan_lockup_6_15                                           u_formatter.g_engine[0].u_engine.desc_mem[92]$_DFFE_PP_    core_clk > core_clk  4346.9
    scan_shift  setup SS  scan_lockup_3_9                                            u_formatter.g_engine[1].u_engine.word_mem[81]$_DFFE_PP_    core_clk             4401.6
    scan_shift  setup SS  scan_lockup_2_5                                            u_formatter.g_engine[1].u_engine.desc_mem[1899]$_DFFE_PP_  core_clk             4408.8
    scan_shift  setup SS  scan_lockup_3_7                                            u_rsm_up.event_data[103]$_DFFE_PP_                         core_clk             4413.5
    scan_shift  setup SS  scan_lockup_7_21                                           u_dec_dn.ent_naked[23]$_SDFF_PP0_                          core_clk > core_clk  4413.9
    scan_shift  hold FF   ring_in_data[7]                                            u_ring_node.line_data[7]$_DFF_P_                           core_clk             5.6
    scan_shift  hold FF   ring_in_data[14]                                           u_ring_node.line_data[14]$_DFF_P_                          core_clk             5.8
    scan_shift  hold FF   ring_in_data[10]                                           u_ring_node.line_data[10]$_DFF_P_                          core_clk             7.1
    scan_shift  hold FF   ring_in_data[15]                                           u_ring_node.line_data[15]$_DFF_P_                          core_clk             7.8
    scan_shift  hold FF   ring_in_data[4]                                            u_ring_node.line_data[4]$_DFF_P_                           core_clk             7.9
    ==========  ========  =========================================================  =========================================================  ===================  ==========

Setup binds in the up decoder's sequence window and its CRC registers, 72 to 75 ps above the
limit. Hold binds on the ring data inputs in scan_shift, whose flops stand about 90 um from the
pins; the port buffer at the pin that a later commit puts on every input shortens that wire and
would be the next thing to look at. Nothing else was tried on these paths.

Not checked
-----------

* The full sign-off was not run on any of these layouts, nor were the own checks other than
  check-floorplan and check-floorplan-bad. The deck ran on a fifth of the die's windows.
* Attempt e's hold at sign-off (+5.6 ps) is 1.4 ps below route 08's, on a path that the grid does
  not reach as far as we can see.
* At the flow, the setup slack of attempts c and e is 25 and 43 ps below that of the same flow
  without the memory grid (d), and 45 ps at sign-off for e, though still above route 08's.
  Attempts a and b differ by 33 ps with nearly the same grid, so we cannot tell how much of that
  is the straps over the memories, which take 40% of M5 there.
* The memory powers rest on the fakeram Liberty views and the specification's figures, so the
  drop is an estimate.
