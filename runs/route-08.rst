Route 08: final layout with M8 and M9 straps at 10.8 um
=======================================================

The layout of route 06 was built again from synthesis with the M8 and M9 supply straps at half
their former pitch (route 07), from the RTL of commit d7487e3 and the flow of commit 552b5a1.
The flow's own extraction read setup +32.9 ps and hold +8.9 ps; the via stacks of the denser
straps cost about 28 ps of setup against route 06.

The full sign-off run, recorded in runs/signoff.csv, passed 27 checks and failed one::

    PASS  slack        69 of 69 items passed      setup +42.9 ps (SS), hold +7.0 ps (FF)
    PASS  clocks       30 of 30 items passed      skew 56.0 ps, latency 276.1 ps, slew 27.2 ps
    PASS  electrical   19 of 19 items passed
    PASS  routing, drc (0), lvs, grid, placement, macros, power (66.4 mW)
    PASS  equiv, rtl, gatesim, bench, coverage, mutants, crossings, structure
    FAIL  ir  drop/VDD 4.2329 % (at most 3), 29.6 mV at u_hist_dn.u_macro (180.592, 141.072)
              drop/VSS 3.2626 % (at most 3), 22.8 mV at u_hist_up.u_macro (180.592, 5.784)

The own checks on this layout: check-clocks 45 passed (worst functional skew 38.7 ps, core_clk
insertion 288.2 ps), check-phases 108 passed (shortest phase 1.701 ns on the routed netlist with
extracted delays), check-vt 1 passed (no SLVT cell), check-scan 16 passed, check-latency 48
passed (8 cycles), and check-xprop 9 passed and 1 failed (scan_out[1:0] unknown in the netlist
run, listed in signoff/pending).

========================  ============  ============
Figure                    Route 06      Route 08
========================  ============  ============
setup (sign-off)          +68.2 ps      +42.9 ps
hold (sign-off)           +7.9 ps       +7.0 ps
IR drop VDD / VSS         4.63 / 5.46%  4.23 / 3.26%
placed instances          71,253        71,110
========================  ============  ============

Worst paths
-----------

The five worst setup paths (SS) and hold paths (FF) of each mode, from the sign-off timing
reports of this run (``make report-paths``)::

    ==========  ========  ======================================================  =========================================================  ===================  ==========
    mode        check     start                                                   end                                                        clocks               slack (ps)
    ==========  ========  ======================================================  =========================================================  ===================  ==========
    func_hs     setup SS  u_dec_up.s1_crc_init[2]$_DFF_P_                         u_dec_up.crc_q[2][5]$_SDFFE_PP1P_                          core_clk > core_clk  42.9
    func_hs     setup SS  u_dec_dn.s1_data1[4]$_DFF_P_                            u_dec_dn.crc_q[1][12]$_SDFFE_PP1P_                         core_clk > core_clk  53.4
    func_hs     setup SS  u_rsm_up.b_tc$_DFF_P_                                   u_rsm_up.cmd_wr_data[22]$_DFF_P_                           core_clk > core_clk  58.4
    func_hs     setup SS  u_rsm_up.b_tc$_DFF_P_                                   u_rsm_up.cmd_wr_data[21]$_DFF_P_                           core_clk > core_clk  58.7
    func_hs     setup SS  u_regs.counter[193]$_SDFF_PP0_                          u_regs.counter[219]$_SDFF_PP0_                             core_clk > core_clk  60.6
    func_hs     hold FF   u_dec_dn.fb_wr_data[46]$_DFF_P_                         u_fb_dn_tc0.u_macro                                        core_clk > core_clk  7.7
    func_hs     hold FF   u_formatter.g_engine[0].u_engine.pkt_mem[91]$_DFFE_PP_  u_dec_dn.s1_ts[0]$_DFF_P_                                  core_clk > core_clk  8.7
    func_hs     hold FF   u_line_state.pacp_crc[28]$_DFFE_PP_                     u_line_state.check_crc[25]$_DFF_P_                         core_clk > core_clk  8.8
    func_hs     hold FF   u_eb_dn.out_pair[37]$_DFFE_PP_                          u_dec_dn.s1_info1[7]$_SDFF_PP0_                            core_clk > core_clk  9.0
    func_hs     hold FF   u_rsm_dn.slot_tail[6][27]$_DFFE_PP_                     u_rsm_dn.slot_tail[6][30]$_DFFE_PP_                        core_clk > core_clk  9.1
    func_ls     setup SS  u_dec_up.s1_crc_init[2]$_DFF_P_                         u_dec_up.crc_q[2][5]$_SDFFE_PP1P_                          core_clk > core_clk  42.9
    func_ls     setup SS  u_dec_dn.s1_data1[4]$_DFF_P_                            u_dec_dn.crc_q[1][12]$_SDFFE_PP1P_                         core_clk > core_clk  53.4
    func_ls     setup SS  u_rsm_up.b_tc$_DFF_P_                                   u_rsm_up.cmd_wr_data[22]$_DFF_P_                           core_clk > core_clk  58.4
    func_ls     setup SS  u_rsm_up.b_tc$_DFF_P_                                   u_rsm_up.cmd_wr_data[21]$_DFF_P_                           core_clk > core_clk  58.7
    func_ls     setup SS  u_regs.counter[193]$_SDFF_PP0_                          u_regs.counter[219]$_SDFF_PP0_                             core_clk > core_clk  60.6
    func_ls     hold FF   u_dec_dn.fb_wr_data[46]$_DFF_P_                         u_fb_dn_tc0.u_macro                                        core_clk > core_clk  7.7
    func_ls     hold FF   u_formatter.g_engine[0].u_engine.pkt_mem[91]$_DFFE_PP_  u_dec_dn.s1_ts[0]$_DFF_P_                                  core_clk > core_clk  8.7
    func_ls     hold FF   u_line_state.pacp_crc[28]$_DFFE_PP_                     u_line_state.check_crc[25]$_DFF_P_                         core_clk > core_clk  8.8
    func_ls     hold FF   u_eb_dn.out_pair[37]$_DFFE_PP_                          u_dec_dn.s1_info1[7]$_SDFF_PP0_                            core_clk > core_clk  9.0
    func_ls     hold FF   u_rsm_dn.slot_tail[6][27]$_DFFE_PP_                     u_rsm_dn.slot_tail[6][30]$_DFFE_PP_                        core_clk > core_clk  9.1
    scan_shift  setup SS  scan_lockup_6_15                                        u_formatter.g_engine[0].u_engine.desc_mem[401]$_DFFE_PP_   core_clk > core_clk  4322.2
    scan_shift  setup SS  scan_lockup_3_9                                         u_formatter.u_output.trace_data[50]$_DFFE_PP_              core_clk             4359.4
    scan_shift  setup SS  scan_lockup_2_5                                         u_formatter.g_engine[1].u_engine.pkt_mem[210]$_DFFE_PP_    core_clk             4370.6
    scan_shift  setup SS  scan_lockup_7_25                                        u_formatter.g_engine[0].u_engine.desc_mem[1708]$_DFFE_PP_  core_clk > core_clk  4413.2
    scan_shift  setup SS  scan_lockup_7_17                                        u_line_state.pacp_function[13]$_DFFE_PP_                   core_clk > core_clk  4425.0
    scan_shift  hold FF   ring_in_data[15]                                        u_ring_node.line_data[15]$_DFF_P_                          core_clk             7.0
    scan_shift  hold FF   u_dec_dn.fb_wr_data[46]$_DFF_P_                         u_fb_dn_tc0.u_macro                                        core_clk > core_clk  7.7
    scan_shift  hold FF   ring_in_data[2]                                         u_ring_node.line_data[2]$_DFF_P_                           core_clk             7.8
    scan_shift  hold FF   ring_in_data[8]                                         u_ring_node.line_data[8]$_DFF_P_                           core_clk             8.1
    scan_shift  hold FF   u_formatter.g_engine[0].u_engine.pkt_mem[91]$_DFFE_PP_  u_dec_dn.s1_ts[0]$_DFF_P_                                  core_clk > core_clk  8.7
    ==========  ========  ======================================================  =========================================================  ===================  ==========

Setup binds on the CRC registers of both decoders, fed from the first pipeline stage's CRC
select and data, and on the command-packet write data of the up reassembly. With the RTL frozen,
the next try on them would be a placement region that keeps each decoder's CRC cone beside its
registers, or LVT on those cones. Hold binds at the 8 ps margin that repair aims for, on SRAM data
inputs, the ring input ports in scan_shift and short paths inside one tree. Nothing further is
planned for them beyond keeping the margin.

RTL freeze
----------

The RTL is frozen at commit d7487e3, from which this layout was built. Later changes to the
design go through the ECO stage: a script on the routed database, with any RTL or test change as
a patch in eco/.
