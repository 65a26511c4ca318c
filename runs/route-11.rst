Route 11: the release layout
============================

Route 11 is the layout of commit 692c5c2, built by ``make signoff`` in a clean checkout with
8 threads: synthesis of the RTL with the elastic buffer's filler hold (commit fe3ef7b), the
memory supply grid of route 09, and the scan changes of route 10 with the reorder following
chains through pairs of inverters. It is the first layout that signs off::

    PASS  slack        69 of 69 items passed      setup +90.1 ps (SS), hold +9.8 ps (FF)
    PASS  clocks       30 of 30 items passed      skew 61.9 ps, latency 279.0 ps, slew 25.6 ps
    PASS  ir           drop/VDD 1.1704 % (at most 3), 8.19 mV at u_hist_dn.u_macro (179.404, 140.256)
                       drop/VSS 1.2689 % (at most 3), 8.88 mV at u_hist_dn.u_macro (179.404, 140.256)
    PASS  drc (0), lvs, routing, grid, placement, macros, electrical, power (66.5 mW)
    PASS  equiv, rtl, gatesim, bench, coverage, mutants, crossings, structure, sdc, goals
    SIGNOFF PASS unipro_lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same run all passed: check-latency 192 (8 cycles in all 96 cases, fillers
before the CRC included), check-xprop 10 on the stitched and 10 on the routed netlist, check-scan
16 and 8 on the routed netlist, check-phases on the placed estimate and on the routed netlist at
SS, TT and FF (shortest phase 1.701, 1.706 and 1.712 ns), check-clocks 45, check-vt 1 (no SLVT),
check-floorplan, and the six view checks.

The first clean build of the release flow (commit dde0082) also signed off, with +72.5 ps setup
and 2,745 hold buffers. Its reorder had left five of eight chains as they were, because repair
had buffered a few flop outputs with pairs of inverters; commit 692c5c2 fixed the walk, and this
layout was built again from a clean checkout.

==========================  ================  ================
Figure                      Route 08          Route 11
==========================  ================  ================
setup (sign-off, SS)        +42.9 ps          +90.1 ps
hold (sign-off, FF)         +7.0 ps           +9.8 ps
IR drop VDD / VSS           4.23 / 3.26%      1.17 / 1.27%
placed instances            71,110            64,947
hold buffers                3,029             1,683
die (um)                    220.32 x 146.88   219.13 x 146.07
power at the workload       66.4 mW           66.5 mW
==========================  ================  ================

Hold buffers by class (``make report-hold``)::

    scan shift, same tree, under 5 um      315
    scan shift, same tree, 5 to 20 um      210
    scan shift, over 20 um or across trees  15
    SRAM inputs                            525
    PHY inputs                             339
    other paths inside one tree            272
    other input ports                        7
    total                                1,683

The SRAM data inputs are now the largest class. Their pins all sit on the macros' west edges and
need about 50 ps of hold at every corner, which repair meets with a few buffers an input; no
further fix was tried.

Worst paths
-----------

The five worst setup (SS) and hold (FF) paths of each mode (``make report-paths``)::

    ==========  ========  =========================================================  =========================================================  ===================  ==========
    mode        check     start                                                      end                                                        clocks               slack (ps)
    ==========  ========  =========================================================  =========================================================  ===================  ==========
    func_hs     setup SS  u_dec_dn.seq_h[0][0]$_SDFF_PP0_                            u_dec_dn.seq_window[1]$_SDFF_PP0_                          core_clk > core_clk  90.1
    func_hs     setup SS  u_dec_dn.seq_h[0][0]$_SDFF_PP0_                            u_dec_dn.seq_window[0]$_SDFF_PP0_                          core_clk > core_clk  90.5
    func_hs     setup SS  u_dec_up.s1_data1[8]$_DFF_P_                               u_dec_up.crc_q[2][12]$_SDFFE_PP1P_                         core_clk > core_clk  91.2
    func_hs     setup SS  u_dec_dn.s1_crc_alt[1]$_DFF_P_                             u_dec_dn.crc_q[1][14]$_SDFFE_PP1P_                         core_clk > core_clk  93.1
    func_hs     setup SS  trace_ready                                                u_formatter.u_output.skid_count[1]$_SDFF_PP0_              core_clk             94.2
    func_hs     hold FF   u_formatter.g_engine[1].u_engine.desc_mem[2358]$_DFFE_PP_  u_formatter.g_engine[1].u_engine.desc_mem[41]$_DFFE_PP_    core_clk > core_clk  9.8
    func_hs     hold FF   u_rsm_dn.lost_open[21]$_SDFFE_PP0P_                        u_rsm_dn.lost_open[27]$_SDFFE_PP0P_                        core_clk > core_clk  9.8
    func_hs     hold FF   u_formatter.g_engine[0].u_engine.desc_mem[586]$_DFFE_PP_   u_formatter.g_engine[0].u_engine.desc_mem[506]$_DFFE_PP_   core_clk > core_clk  10.1
    func_hs     hold FF   u_eb_up.mem[235]$_DFFE_PP_                                 u_eb_up.mem[196]$_DFFE_PP_                                 wclk_up > wclk_up    10.1
    func_hs     hold FF   u_rsm_dn.ctx_base[0][7]$_DFFE_PP_                          u_rsm_dn.flush_late$_SDFF_PP0_                             core_clk > core_clk  10.5
    func_ls     setup SS  u_dec_dn.seq_h[0][0]$_SDFF_PP0_                            u_dec_dn.seq_window[1]$_SDFF_PP0_                          core_clk > core_clk  90.1
    func_ls     setup SS  u_dec_dn.seq_h[0][0]$_SDFF_PP0_                            u_dec_dn.seq_window[0]$_SDFF_PP0_                          core_clk > core_clk  90.5
    func_ls     setup SS  u_dec_up.s1_data1[8]$_DFF_P_                               u_dec_up.crc_q[2][12]$_SDFFE_PP1P_                         core_clk > core_clk  91.2
    func_ls     setup SS  u_dec_dn.s1_crc_alt[1]$_DFF_P_                             u_dec_dn.crc_q[1][14]$_SDFFE_PP1P_                         core_clk > core_clk  93.1
    func_ls     setup SS  trace_ready                                                u_formatter.u_output.skid_count[1]$_SDFF_PP0_              core_clk             94.2
    func_ls     hold FF   u_formatter.g_engine[1].u_engine.desc_mem[2358]$_DFFE_PP_  u_formatter.g_engine[1].u_engine.desc_mem[41]$_DFFE_PP_    core_clk > core_clk  9.8
    func_ls     hold FF   u_rsm_dn.lost_open[21]$_SDFFE_PP0P_                        u_rsm_dn.lost_open[27]$_SDFFE_PP0P_                        core_clk > core_clk  9.8
    func_ls     hold FF   u_formatter.g_engine[0].u_engine.desc_mem[586]$_DFFE_PP_   u_formatter.g_engine[0].u_engine.desc_mem[506]$_DFFE_PP_   core_clk > core_clk  10.1
    func_ls     hold FF   u_eb_up.mem[235]$_DFFE_PP_                                 u_eb_up.mem[196]$_DFFE_PP_                                 ls_clk > ls_clk      10.1
    func_ls     hold FF   u_rsm_dn.ctx_base[0][7]$_DFFE_PP_                          u_rsm_dn.flush_late$_SDFF_PP0_                             core_clk > core_clk  10.5
    scan_shift  setup SS  scan_lockup_6_15                                           u_formatter.g_engine[0].u_engine.desc_mem[1072]$_DFFE_PP_  core_clk > core_clk  4329.5
    scan_shift  setup SS  scan_lockup_7_21                                           u_rsm_dn.lost_tc[5]$_DFFE_PP_                              core_clk > core_clk  4369.3
    scan_shift  setup SS  scan_lockup_5_13                                           u_dec_dn.desc[74]$_DFF_P_                                  core_clk > core_clk  4383.0
    scan_shift  setup SS  scan_lockup_7_17                                           u_rsm_dn.lost_open[17]$_SDFFE_PP0P_                        core_clk > core_clk  4386.3
    scan_shift  setup SS  scan_lockup_3_9                                            u_formatter.g_engine[1].u_engine.word_mem[336]$_DFFE_PP_   core_clk             4391.0
    scan_shift  hold FF   u_formatter.g_engine[1].u_engine.desc_mem[2358]$_DFFE_PP_  u_formatter.g_engine[1].u_engine.desc_mem[41]$_DFFE_PP_    core_clk > core_clk  9.8
    scan_shift  hold FF   u_rsm_dn.lost_open[21]$_SDFFE_PP0P_                        u_rsm_dn.lost_open[27]$_SDFFE_PP0P_                        core_clk > core_clk  9.8
    scan_shift  hold FF   u_eb_up.mem[235]$_DFFE_PP_                                 u_eb_up.mem[196]$_DFFE_PP_                                 core_clk > core_clk  10.1
    scan_shift  hold FF   u_formatter.g_engine[0].u_engine.desc_mem[586]$_DFFE_PP_   u_formatter.g_engine[0].u_engine.desc_mem[506]$_DFFE_PP_   core_clk > core_clk  10.1
    scan_shift  hold FF   u_rsm_dn.ctx_base[0][7]$_DFFE_PP_                          u_rsm_dn.flush_late$_SDFF_PP0_                             core_clk > core_clk  10.5
    ==========  ========  =========================================================  =========================================================  ===================  ==========

Setup binds on the down decoder's sequence window, on the CRC registers of both decoders, fed
from the first pipeline stage, and on trace_ready into the output skid count, 90 to 94 ps above
the limit. Hold binds between 9.8 and 10.5 ps, at the repair margin, on paths inside the
formatter's descriptor queues, the reassembly and an elastic buffer. The next step on setup would
be a placement region for each decoder's sequence and CRC logic; nothing is needed for sign-off.

RTL freeze
----------

Route 08 froze the RTL at commit d7487e3. The latency test with fillers before the CRC then
found a design fault, which commit fe3ef7b fixed in the RTL, and the layout was rebuilt from
synthesis rather than patched by ECO. The RTL of this layout, that of commit fe3ef7b, is the new
freeze point: later changes to the design go through the ECO stage, with any RTL or test change
as a patch in eco/.

Not checked
-----------

* DRC ran on 66 of the die's 330 windows, the sign-off command's default sample. Four more
  draws (seeds 1 to 4) passed on this layout; draws may overlap.
* The memories are black boxes with typical-only timing and power views, so the timing of paths
  through them, the power and the IR drop are estimates.
* Two mutants of the draw survive in the all-signals set (the u_eb_up read-pointer synchronizer,
  which no input within the specification reaches, and the code-error term of the new filler
  hold in u_eb_dn) and two in the control set (the u_hist_up read-data enable and s1_crc_now of
  u_dec_dn); see the plan's mutant table. The bench of release 1.0 kills the code-error term
  and s1_crc_now; the other two stay, unreachable within the specification.
