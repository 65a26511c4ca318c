Capture 01: the release 1.1 layout read for scan capture
========================================================

The release 1.1 layout (build/eco, final.def with SHA-256 150c7724...) was timed in scan_shift and
in the new scan_capture mode at SS and FF, with the extracted parasitics of build/eco/final.spef,
by ``make report-capture SHIP_BUILD=build/eco SHIP_STAGE=eco`` (flow/reports.mk,
flow/capture_report.tcl, one router session per mode and corner, the ECO stage held with ``-o
eco``, output in build/capture_report). It was read on commit 517c988 with
constraints/scan_capture.sdc and its entry in signoff/unipro_lce.toml uncommitted.
The four sessions took 30 s together.

Each session sorts the registers by the root of their clock tree: core_clk (the port), ring,
ls and word_dn/word_up (the test multiplexers of ring_clk, ls_clk and the word clocks) and
fe_dn/fe_up (the OR of each clock switch, which clocks the front ends). In test mode the word
branch of each switch is closed by test_mode, and the ls branch gate has its test enable on
test_mode, so the front ends run through their ls branch from core_clk::

    ^ u_tmux_ls.u_mux/Y (AO22x2_ASAP7_75t_L)                 68.5
    ^ u_switch_dn.u_gate_ls.u_icg/GCLK (ICGx1_ASAP7_75t_R)   119.4
    ^ u_switch_dn.u_or/Y (OR2x6_ASAP7_75t_L)                 150.5
    ^ u_eb_dn.mem[320]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)    266.4

D paths between the former clock domains
----------------------------------------

In scan_shift every D pin between trees is timed. The worst path of each class (setup at SS and
FF, hold at SS and FF, in ps; ``CROSS`` lines of ``build/capture_report/scan_shift_*.log``, full paths in
``scan_shift_*.paths.rpt``):

==============  ====  ========================================================  ========  ========  =======  =======
class           ends  worst hold path (start > end)                             setup SS  setup FF  hold SS  hold FF
==============  ====  ========================================================  ========  ========  =======  =======
ring > core     42    u_ring_node.req_wdata[16] > u_regs.access_wdata[16]       9,462.8   9,588.0   71.6     26.1
word_dn > core  2     u_switch_dn.word_toggle > u_switch_dn.u_toggle_sync       9,465.5   9,591.8   92.1     32.4
core > ring     33    u_regs.ack_rdata[24] > u_ring_node.answer_data[24]        9,483.1   9,596.5   39.7     16.6
fe_dn > core    61    u_eb_dn.mem[320] > u_eb_dn.out_pair[1]                    8,997.8   9,355.0   115.2    43.4
fe_up > core    61    u_eb_up.mem[333] > u_eb_up.out_pair[14]                   8,990.5   9,357.0   105.3    37.3
ls > core       2     u_switch_up.u_ls_enable_sync > u_switch_up.u_ls_ack_sync  9,414.6   9,572.4   112.4    45.8
core > fe_dn    5     u_eb_dn.rd_gray[1] > u_eb_dn.g_sync[1].u_rd_gray_sync     9,435.1   9,572.0   56.5     25.0
==============  ====  ========================================================  ========  ========  =======  =======

The other five classes across trees (word_up > core, core > word_dn, core > word_up, core > ls and
core > fe_up) are timed alike. Over all twelve the smallest hold slack is 16.6 ps at FF. The
ring > core hold path carries a hold buffer (hold7531), as the route 10 hold classes counted.

These paths are timed although scan_en is held at 1, because SDFHx1 (and x2 to x4) has
unconditional setup and hold arcs on D beside the two conditioned on !SE. In
asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib (and the FF and LVT files, same lines), pin D::

    20804: related_pin : "CLK";  20805: sdf_cond : "adacond0";  20806: timing_type : hold_rising;   20807: when : "(!SE * SI)";
    20836: related_pin : "CLK";  20837: sdf_cond : "adacond1";  20838: timing_type : hold_rising;   20839: when : "(!SE * !SI)";
    20868: related_pin : "CLK";                                 20869: timing_type : hold_rising;
    20898: related_pin : "CLK";  20899: sdf_cond : "adacond0";  20900: timing_type : setup_rising;  20901: when : "(!SE * SI)";
    20930: related_pin : "CLK";  20931: sdf_cond : "adacond1";  20932: timing_type : setup_rising;  20933: when : "(!SE * !SI)";
    20962: related_pin : "CLK";                                 20963: timing_type : setup_rising;

SDFHx2 to x4 and the LVT cells have the same six arcs. Where compared (SDFHx2 LVT FF, hold), the
unconditional table is the element-wise maximum of the two conditioned ones. With scan_en at 1 the
timer disables only the conditioned arcs (``report_edges -from CLK -to D`` on
u_regs.access_wdata[16] in scan_shift, shortened)::

    CLK -> D hold                       (enabled)
    CLK -> D hold   Disabled by constant   Condition: !SE*!SI
    CLK -> D hold   Disabled by constant   Condition: !SE*SI

The scan_en net
---------------

The port buffer port_buffer_scan_en7229 (BUFx4, at (31.05, 0.54) beside the scan_en pin) starts
a tree of 1,015 buffers in 22 levels. It drives 19,751 SE pins of scan flops and 2,835 SE pins of
clock gates, and nothing else (``SCANEN`` lines of the logs):

=====  =======  =======  ========  ===============================================
level  buffers  max fan  mean fan  cells
=====  =======  =======  ========  ===============================================
0      1        13       13.0      BUFx4 (4 buffers and 9 SE pins)
1      4        47       22.2      BUFx2 2, BUFx3 1, BUFx6f 1
2-4    85       49       23.6      BUFx2 43, BUFx3 19, BUFx4-5 11, BUFx6f 12
5-9    421      50       23.3      BUFx2 253, BUFx3 82, BUFx4-8 22, BUFx6f 64
10-14  433      50       23.2      BUFx2 254, BUFx3 95, BUFx4-8 20, BUFx6f 64
15-21  71       47       23.2      BUFx2 43, BUFx3 14, BUFx5 1, BUFx6f 13
=====  =======  =======  ========  ===============================================

At the enable pins in scan_capture (delay from the port's own arrival, ps):

======  =====================  ============================  ===========================
corner  slew (min, max, mean)  early delay (min, max, mean)  late delay (min, max, mean)
======  =====================  ============================  ===========================
SS      82, 228, 135           58, 1,773, 844                73, 2,446, 1,145
FF      49, 108, 67            31, 922, 434                  38, 1,134, 528
======  =====================  ============================  ===========================

The clock gates' pins see the same slews and from 131 ps (SS) on. The largest slew, 228 ps at SS,
is under the kit's Liberty limit of 320 ps (default_max_transition), and the constraints set no
slew or fanout limit of their own. Fanout stays at 50 or less per buffer.

The tree was built by repair alone, as a fanout, slew and load repair, never as a timing path:
case analysis holds scan_en in every constraint file the flow reads (0 in func_hs at placement,
0 or 1 in every mode after the tree). A walk from the pin through the DEF of each stage of
build/start shows when: none at the floorplan, 882 buffers in 15 levels after the timing-driven
global placement (whose internal repair kept its buffers), 858 after placement repair (fanout up
to 74), and 1,015 in 22 levels after the repair of flow/cts_repair.tcl, unchanged through
routing and the ECO. No log line of build/start names the net.

The tree is therefore not balanced: the SE pins hang at every level from 0 to 21, and the early
delay runs from 58 ps to 1.77 ns at SS. Setup to the enable pins has more than 5 ns, but hold in
scan_capture fails at the nine SE pins that the port buffer drives directly. They are entries of
the up elastic buffer (u_eb_up.mem[288], [289], [367], [368], [443], [445], [446], [447], [607]),
about 27 um north of the pin, on the fe_up tree, whose clock comes 70 ps after the mean arrival
from which the scan_en budget counts (``scan_capture_SS.scan_en.rpt``)::

     249.7 v scan_en (in)
     301.5 v port_buffer_scan_en7229/Y (BUFx4_ASAP7_75t_R)
     310.9 v u_eb_up.mem[607]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
     318.7 ^ u_eb_up.mem[607]$_DFFE_PP_/CLK, + 8.0 uncertainty, + 5.6 hold
     -21.5   slack (VIOLATED)

==================  ========  =========  ========  =========
scan_en to SE       setup SS  setup FF   hold SS   hold FF
==================  ========  =========  ========  =========
scan flops          5,138.1   6,508.3    -21.5     -9.8
  failing pins      0         0          9         9
clock gates         5,117.0   6,495.9    117.1     64.4
==================  ========  =========  ========  =========

The other trees meet hold at the enable pins by 142.8 ps (core_clk), 229.1 (word_dn) and more at
SS, and by 72.6 ps at FF. The sign-off command's timing group on the same layout, in its
scan_capture SS hold report, lists the same pins first, u_eb_up.mem[607] at -18.8 ps, then
[288], [289], [368] and [367] at -17.3 to -14.6 ps. Its FF hold report has [288] and [289] at
-8.2 ps first, then [607], [445] and [443] at -6.8 to -6.4 ps.

The net is fit for its fanout but not for scan_capture, so it needs an ECO. The figures that
decide it are the nine failing hold checks at up to 21.5 ps (SS) and 9.8 ps (FF). The input
budget can't take the miss, since the scan port budget allows no minimum delay above 0. The
smallest change that meets them moves the nine pins behind their own buffer or delay cell, which
must add at least 22 ps at SS and 10 ps at FF, plus the repair's hold margin. A balanced tree
built by ECO would meet them too and also bound the 1.77 ns spread, which no figure here asks for
at the 10 ns capture period. Whichever is built, the ECO's enable tree has to be timed in
scan_capture, since every other mode holds the net.

scan_capture against scan_shift
-------------------------------

The worst setup and hold slack at each of the 19,795 D pins was compared between the two modes at
each corner (``COMPARE`` lines, from the files ``build/capture_report/*.d_slack.tsv``)::

    COMPARE SS setup | 19795 D pins | untimed in both 200 | differ 2 | largest difference 2.469 ps
    COMPARE SS hold | 19795 D pins | untimed in both 200 | differ 0 | largest difference 0.000 ps
    COMPARE FF setup | 19795 D pins | untimed in both 200 | differ 3 | largest difference 1.145 ps
    COMPARE FF hold | 19795 D pins | untimed in both 200 | differ 0 | largest difference 0.009 ps

Every D pin has the same slack in both modes within 0.01 ps, with three exceptions, each read:

* Setup at the D pins of the lockup latches scan_lockup_0_0, 3_6 (SS, FF) and 3_8 (FF) is 0.7 to
  2.5 ps smaller in scan_capture (4,574.4 against 4,571.9 ps for 3_6 at SS). These latches close on
  the falling edge of a gated clock (clockgate$_76). The clock gate's falling arc from CLK to GCLK
  comes in two tables, conditioned on ENA + !ENA*SE and on !ENA*!SE. With SE held at 1 only the
  first is live, and with scan_en free both are, so the falling edge gets the other table's slew
  (17.37 against 17.45 ps) and a smaller reconvergence credit (22.57 against 25.04 ps).
* Hold at u_switch_up.u_word_enable_sync.stage[0] at FF is 0.009 ps smaller in scan_capture: its
  library hold time is 5.091 ps against 5.082 ps. The !SE arcs of D are the only arcs of that
  check that differ between the modes, and they are live in scan_capture alone.
* The 200 D pins untimed in both modes have constant data (bits of ``u_line_state.ls_event``,
  ``u_dec_*.ab_end`` and ``u_rsm_*.event_data``) or are the first stages of reset synchronizers.

So the D paths of scan_capture give nothing that scan_shift did not already time. What the new
mode adds is the scan_en net.

Not checked
-----------

* The own sessions read the flow's SPEF, not sign-off's extraction, and the SE hold figures are
  2.7 ps apart at SS (-21.5 against -18.8 ps) and 1.6 ps at FF (-9.8 against -8.2 ps). 90 drivers have no parasitics, all outputs without
  a load (48 CON pins of full adders, 42 read-data pins of the history macros).
* TT was not run. The sign-off run's other items and its verdict were not read.
* Ports other than scan_en, SI pins and the clock gates' enables were not compared between modes.
* No ECO was tried.
