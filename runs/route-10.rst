Route 10: scan outputs, clock-gate scan enables and hold buffers
================================================================

Route 08 left three things open that sit in the scan logic: the netlist four-state test, which
saw scan_out[1:0] unknown in the functional modes, about 5,700 cells that only carried scan_en,
and 3,029 hold buffers. This run took all three fixes through the whole flow on route 08's
synthesized netlist (the RTL of d7487e3). Its power grid was a working state of route 09's memory
grid, not a committed one, so its IR and DRC figures are not quoted here.

Scan outputs
------------

Chains 0 and 1 ended on flops without a reset, so their scan outputs were unknown after reset in
func_hs and func_ls. The stitcher now drives each scan output through an AND with test_mode and a
buffer (the sign-off port-buffer check asks for a buffer at every output), so every scan output is
0 while test_mode is low::

    check-xprop (rtl): 5 passed, 0 failed
    check-xprop (netlist): 5 passed, 0 failed      (route 08: 4 passed, 1 failed)

Clock-gate scan enables
-----------------------

Synthesis tied the SE pin of every one of its 2,835 clock gates low. The scan swap put an OR with
scan_en in front of each, which therefore passed scan_en alone, and repair gave each OR its own
tie cell. These gates now take scan_en on SE directly, and the tie cells go with the ORs. An OR
stays only for a gate whose SE carries part of an enable (none in this design). The die, sized
from the cell area after the scan swap, shrank from 220.32 x 146.88 um to 218.70 x 145.80 um.

Hold buffers
------------

``make report-hold`` follows every hold buffer to the register or port that launches its path and
to the pins that capture it. Scan shift paths end on SI and are timed in scan_shift alone at
sign-off. The others are timed in every mode.

======================================  =========  =========================  =====================
class                                   route 08   route 10 before reorder    route 10
======================================  =========  =========================  =====================
scan shift, neighbours under 5 um       1,790      2,081                      301
scan shift, 5 to 20 um                  237        314                        175
scan shift, over 20 um or across trees  17         6                          14
SRAM inputs                             441        541                        506
PHY inputs                              336        336                        337
other paths inside one tree             193        214                        349
other input ports                       15         14                         30
total                                   3,029      3,506                      1,712
======================================  =========  =========================  =====================

Two thirds of route 08's buffers sat on shift paths between flops a few microns apart. The chains
are stitched in bands across the die before the clock trees exist, so neighbours in a chain hang
on different leaves of one tree, often from different branches. One such pair at FF in
scan_shift::

    launch  clkbuf_4_7__f_core_clk -> clkbuf_leaf_252_core_clk        141.7 ps at CLK
    capture clkbuf_4_15__f_core_clk -> clkbuf_leaf_116 -> clockgate    174.8 ps at CLK
    clock to QN 44.3 ps, hold 7.7 ps, uncertainty 8 ps: slack +1 ps without a buffer, under
    the 8 ps margin that repair aims for, +27.8 ps with the HB2 that repair put in

Once the trees are built, the flops inside each run of a chain on one tree are now gathered by the
net that clocks them (a leaf buffer or a clock gate), leaf after leaf in the order in which the
leaves were first met, with the first and last flop of every run kept in place. Links between
leaves fell from 14,247 to 3,987, and the shift-path buffers from 2,401 to 490. The
remaining shift-path buffers are on links between leaves. The flow's setup slack at the final
database was +55.7 ps against +71.1 ps before the reorder on the same placement, and hold +8.6 ps
at FF; the longer links between leaves take some routing.

The chains of the routed netlist are traced and shifted by ``make check-scan-routed``, since the
order now changes after placement: 8 chains of 2,468 and 2,469 flops, 256 bits right on each.

Placed instances fell from 71,110 to 64,399 (``scripts/cell_classes.py`` on the final DEF):
2,835 ORs and about 2,830 tie cells fewer, 1,317 hold buffers fewer.

Worst paths
-----------

The five worst setup (SS) and hold (FF) paths of each mode in the full sign-off run of this
layout (``scripts/worst_paths.py``)::

    ==========  ========  ===========================================================  ========================================================  ===================  ==========
    mode        check     start                                                        end                                                       clocks               slack (ps)
    ==========  ========  ===========================================================  ========================================================  ===================  ==========
    func_hs     setup SS  u_rsm_up.ctx_slot[1][0]$_DFFE_PP_                            u_rsm_up.cmd_wr_data[34]$_DFF_P_                          core_clk > core_clk  91.5
    func_hs     setup SS  u_dec_dn.s1_sum[4]$_SDFF_PP0_                                clockgate$_24                                             core_clk > core_clk  95.9
    func_hs     setup SS  u_dec_dn.verdict_length[0]$_DFF_P_                           u_rsm_dn.cmd_wr_addr[6]$_DFF_P_                           core_clk > core_clk  99.8
    func_hs     setup SS  u_dec_up.fr_pos[1][1]$_SDFFE_PP0P_                           clockgate$_32                                             core_clk > core_clk  101.2
    func_hs     setup SS  u_dec_up.fr_pos[1][1]$_SDFFE_PP0P_                           clockgate$_33                                             core_clk > core_clk  101.2
    func_hs     hold FF   u_formatter.g_engine[1].u_engine.pkt_rd_ptr[2]$_SDFFE_PP0P_  u_formatter.g_engine[1].u_engine.pkt_mem[411]$_DFFE_PP_   core_clk > core_clk  9.3
    func_hs     hold FF   u_formatter.g_engine[1].u_engine.desc_mem[158]$_DFFE_PP_     u_formatter.g_engine[1].u_engine.desc_mem[208]$_DFFE_PP_  core_clk > core_clk  9.7
    func_hs     hold FF   u_rsm_up.ctx_has_slot[0]$_DFFE_PP_                           u_rsm_up.slot_tail[7][5]$_DFFE_PP_                        core_clk > core_clk  9.7
    func_hs     hold FF   u_rsm_up.ctx_slot[0][0]$_DFFE_PP_                            u_rsm_up.ctx_cport[1][1]$_DFFE_PP_                        core_clk > core_clk  9.8
    func_hs     hold FF   u_trigger.remaining[13]$_DFFE_PP_                            u_regs.counter[451]$_SDFF_PP0_                            core_clk > core_clk  9.9
    func_ls     setup SS  u_rsm_up.ctx_slot[1][0]$_DFFE_PP_                            u_rsm_up.cmd_wr_data[34]$_DFF_P_                          core_clk > core_clk  91.5
    func_ls     setup SS  u_dec_dn.s1_sum[4]$_SDFF_PP0_                                clockgate$_24                                             core_clk > core_clk  95.9
    func_ls     setup SS  u_dec_dn.verdict_length[0]$_DFF_P_                           u_rsm_dn.cmd_wr_addr[6]$_DFF_P_                           core_clk > core_clk  99.8
    func_ls     setup SS  u_dec_up.fr_pos[1][1]$_SDFFE_PP0P_                           clockgate$_32                                             core_clk > core_clk  101.2
    func_ls     setup SS  u_dec_up.fr_pos[1][1]$_SDFFE_PP0P_                           clockgate$_33                                             core_clk > core_clk  101.2
    func_ls     hold FF   u_formatter.g_engine[1].u_engine.pkt_rd_ptr[2]$_SDFFE_PP0P_  u_formatter.g_engine[1].u_engine.pkt_mem[411]$_DFFE_PP_   core_clk > core_clk  9.3
    func_ls     hold FF   u_formatter.g_engine[1].u_engine.desc_mem[158]$_DFFE_PP_     u_formatter.g_engine[1].u_engine.desc_mem[208]$_DFFE_PP_  core_clk > core_clk  9.7
    func_ls     hold FF   u_rsm_up.ctx_has_slot[0]$_DFFE_PP_                           u_rsm_up.slot_tail[7][5]$_DFFE_PP_                        core_clk > core_clk  9.7
    func_ls     hold FF   u_rsm_up.ctx_slot[0][0]$_DFFE_PP_                            u_rsm_up.ctx_cport[1][1]$_DFFE_PP_                        core_clk > core_clk  9.8
    func_ls     hold FF   u_trigger.remaining[13]$_DFFE_PP_                            u_regs.counter[451]$_SDFF_PP0_                            core_clk > core_clk  9.9
    scan_shift  setup SS  scan_lockup_6_15                                             u_formatter.g_engine[0].u_engine.desc_mem[92]$_DFFE_PP_   core_clk > core_clk  4332.3
    scan_shift  setup SS  scan_lockup_7_21                                             u_dec_dn.ent_naked[23]$_SDFF_PP0_                         core_clk > core_clk  4380.0
    scan_shift  setup SS  scan_lockup_3_9                                              u_formatter.g_engine[1].u_engine.word_mem[81]$_DFFE_PP_   core_clk             4395.0
    scan_shift  setup SS  scan_lockup_0_1                                              u_dec_up.s1_info1[5]$_SDFF_PP0_                           core_clk             4402.0
    scan_shift  setup SS  scan_lockup_4_11                                             u_formatter.u_line_hold.entry[415]$_DFFE_PP_              core_clk > core_clk  4407.5
    scan_shift  hold FF   u_formatter.g_engine[1].u_engine.pkt_rd_ptr[2]$_SDFFE_PP0P_  u_formatter.g_engine[1].u_engine.pkt_mem[411]$_DFFE_PP_   core_clk > core_clk  9.3
    scan_shift  hold FF   u_formatter.g_engine[1].u_engine.desc_mem[158]$_DFFE_PP_     u_formatter.g_engine[1].u_engine.desc_mem[208]$_DFFE_PP_  core_clk > core_clk  9.7
    scan_shift  hold FF   u_rsm_up.ctx_has_slot[0]$_DFFE_PP_                           u_rsm_up.slot_tail[7][5]$_DFFE_PP_                        core_clk > core_clk  9.7
    scan_shift  hold FF   u_rsm_up.ctx_slot[0][0]$_DFFE_PP_                            u_rsm_up.ctx_cport[1][1]$_DFFE_PP_                        core_clk > core_clk  9.8
    scan_shift  hold FF   u_trigger.remaining[13]$_DFFE_PP_                            u_regs.counter[451]$_SDFF_PP0_                            core_clk > core_clk  9.9
    ==========  ========  ===========================================================  ========================================================  ===================  ==========

Setup binds on the up reassembly's command write data and on a decoder clock-gate enable, 91 to
96 ps above the limit. Hold binds at the repair margin. Nothing was tried on these paths.

Not checked
-----------

* The full sign-off of this layout ran on the working tree, whose power grid was not committed;
  it showed the port-buffer miss at the scan outputs that led to their buffer, and nothing else
  of the scan changes.
* The order of the leaves inside a run is not chosen for hold: a link that goes from an early to
  a late leaf still needs buffers. Ordering the leaves by arrival was not tried.
