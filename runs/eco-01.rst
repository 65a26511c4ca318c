ECO 01: one history access per frame, on the 1.0 layout
=======================================================

Release 1.0 listed one functional fault: data frames without payload (SOF, EOF, CRC, 1.5 pairs)
that follow each other closely in one direction made the decoder skip history reads, so their
replays were never checked. The cause was wider than two frames. The decoder read the history at
every EOF and wrote it at most verdicts, and a read waited whenever a verdict was due with two
writes queued. Frames without payload end two in every three cycles, so the single port was asked
for up to four accesses in three cycles. The replays run of the bench got four phases of such
frames at one pair a cycle (commit e9798b3), and on the 1.0 RTL it failed::

    FAIL  bench        18 of 19 items passed
          fail run/test=replays: BENCH FAIL: 120 mismatches in case replays, after: MISMATCH at
          6947.250 ns: frame dn record 51: got 140002000000000000ea000000000000, matches no
          expected item

That is 60 replays without payload flagged without replay_mismatch, in both directions and both
TCs.

Fix
---

The fix is ``eco/history_port.patch`` on ``rtl/lce_dl_decoder.sv`` (commit 67ecab6). A frame reads
at EOF only if it is 1 to 16 behind the registered expected FSN, so only a replay reads and every
other frame takes at most its verdict write. A replay of a frame still in flight reads nothing and
takes that frame's verdict write through the forwarding to reads in flight, which tracks every
EOF. A read now waits only in the cycle in which a verdict write enters a full buffer. A first form
of the fix kept the 1.0 guard, and the bench (new frames turning at once into replays) and the
history port model both showed it refusing reads beside a replay's verdict, which writes nothing.
The patch adds no register and leaves the CRC loop and the verdict's sequence logic alone. The
trigger latency stays at 8 cycles.

rtl/ and the flow stay at 1.0. ``make start`` rebuilt the 1.0 layout at 8 threads into build/start,
and its final DEF has the SHA-256 of route 11 and release 1.0, which eco/start.sha256 holds::

    4a6edc2df2cc862781ee2440b0ca0f642ea49f47824af3e9c305465aa1633c5b  final.def

The patched copy of the RTL was synthesized into build/resynth with the unchanged script (58,377
cells against 59,316, the same 19,769 registers), and ``make eco`` laid the difference onto the
start in build/eco.

Patch
-----

``scripts/eco_patch.py`` compared the two synthesis netlists at 40,418 endpoints (register inputs,
macro input pins, output ports), with leaves named by registers, ports and macro outputs: 21,104
were equal by structure, 18,986 proved equal by ABC, 102 shown to differ by random simulation and
226 not proved, which count as changed. The 328 changed endpoints are the write buffer's and one
track bit's register inputs in each decoder (110), the ce, we and addr pins of both history macros
(14) and the enables of the write buffer's registers (204), which reach the 36 clock gates of those
registers. No output port changed.

==============================================  ==========
ECO figure                                      count
==============================================  ==========
patch cells (new cones)                         420
start nets reused as cone inputs                363
endpoints re-driven at the head of their chain  124
start nets given an isolation buffer            65
cells added (prefix eco\_)                      750
gates swept                                     176
fillers taken out (and not put back)            2,677
start cells swapped to LVT, same footprint      8
start cells moved                               0
nets routed again (script / sign-off)           1,205 / 1,424
==============================================  ==========

Each new cone drives the head of its endpoint's buffer chain, so the 1.0 hold buffers on the SRAM
inputs stay. The clock gates keep their place, their cell and SE on scan_en, and take only the new
enable logic. A start net with less than 150 ps of setup slack hands its new loads to a buffer of
their own, because without it a first trial took seq_h to seq_window from +84 to -14 ps in the
router's timing. Start cells stay locked through every legalization, and fillers come out only in
windows around new cells. The finish stage swapped 8 start cells to their LVT twin where a start
path had lost more than 0.5 ps.

Sign-off
--------

The [frozen] table (eco/frozen.toml, written by ``eco_patch.py --frozen``) keeps ports, pins,
pin_order, outline, placement and clock_tree against build/start/final.def, and lists the 176 swept
gates under except. Added cells, the fillers and the same-footprint swaps are not changes under
these keeps, and the check fails an except name that matches no change (a first run: ``2580
frozen.except names that match no change: eco_*, FILLER_101_889, ...``), so they are counted here
and listed in build/eco/eco_report.txt instead::

    PASS  frozen       7 of 7 items passed      cells_added 750, cells_removed 176, cells_resized 8,
                                                cells_moved 0, nets_rerouted 1424
    PASS  equiv        19982 of 19982 registers, 695 of 695 macro inputs, no undecided point
    PASS  rtl          not a full proof: 115 of 60473 compare points rest on 20000 random cycles
                       (u_dec_dn.fr_pack[0][0], ...)

The 115 points are the same list as at release 1.0 (u_dec_*.fr_pack), so the patch adds none. The
bench's new cases pass in gate-level simulation of the resynthesized and the ECO netlist, from
three random starts and from all ones.

``make signoff`` on the files of commit 3fd974a ran every own check on the ECO layout and the views
(4 of 4 passed) and then the sign-off command, whose verdict was::

    OPEN  record       18 of 20 items passed
          fail setup_slack_ns: 0.046671, recorded as 0.090095 (within 0.02)
          fail wire_length_um: 4.756e+05, recorded as 4.6173e+05 (within 9.23e+03)
    SIGNOFF OPEN unipro_lce (not signed off): 29 passed; open: record
    signoff: sign-off command FAILED (no SIGNOFF PASS verdict)
    4 passed, 1 failed

The OPEN verdict, which exits 0, was counted as failed. ``make record`` on the same layout then
gave ``SIGNOFF PASS unipro_lce: 29 passed`` and wrote the new figures into runs/signoff.csv
(commit 8d9cc1d). Six of its 18 rows moved: setup slack 0.090095 to 0.046671 ns, hold slack
0.009755 to 0.009747 ns, wire length 461,732 to 475,603 um, cells after synthesis 59,316 to
58,377, cell area 12,324.2 to 12,380.5 um2 and power 66.547 to 66.583 mW.

=============================  =======================  =======================
Figure                         release 1.0 (route 11)   ECO 01
=============================  =======================  =======================
setup, SS (func_hs, func_ls)   +90.1 ps                 +46.7 ps
setup, SS (scan_shift)         +4.33 ns                 +4.33 ns
hold, FF                       +9.8 ps                  +9.7 ps
skew (sign-off)                61.9 ps                  61.8 ps
core_clk insertion, skew       289.0 ps, 33.8 ps        292.7 ps, 37.0 ps
IR drop VDD / VSS              1.17 / 1.27%             1.18 / 1.27%
DRC, LVS                       0, pass                  0, pass
cells after synthesis          59,316                   58,377
placed instances               64,947                   65,521
wire length                    461.7 mm                 475.6 mm
power at the workload          66.5 mW                  66.6 mW
coverage, lines / branches     96.8 / 95.1%             97.2 / 96.0%
mutants                        29 of 30, 19 of 20       29 of 30, 19 of 20
shortest phase SS / TT / FF    1.701 / 1.706 / 1.712    1.701 / 1.706 / 1.712
trigger latency                8 cycles, 96 cases       8 cycles, 96 cases
=============================  =======================  =======================

The router routed three clock nets again beside new cells (one core_clk leaf net and two gated
clock nets), which the clock_tree keep does not cover since it holds the tree's cells, places and
sinks and not its wires. That moved the latest core_clk arrival by 3.7 ps (check-clocks on
build/start and build/eco).

Worst paths
-----------

The five worst setup paths of func_hs and func_ls now all run through the patch: from the elastic
buffer's output pair and the decoder's frame state, through the read decision, to the address pins
of the history macros and the enables of the write buffer's clock gates. seq_h to seq_window, the
worst path of 1.0 (+90.1 ps), is no longer among the five worst. No hold path of the five runs
through the patch (``make report-paths``)::

    func_hs  setup SS  u_eb_dn.out_pair[28]    u_hist_dn.u_macro   46.7
    func_hs  setup SS  u_dec_up.state_q[4]     u_hist_up.u_macro   48.3
    func_hs  setup SS  u_eb_dn.out_pair[28]    u_hist_dn.u_macro   48.4
    func_hs  setup SS  u_dec_up.state_q[4]     clockgate$_2545     50.9
    func_hs  setup SS  u_dec_up.state_q[4]     clockgate$_2554     51.1
    func_hs  hold FF   u_formatter.g_engine[1].u_engine.desc_mem[2358]  ...desc_mem[41]    9.7
    func_hs  hold FF   u_rsm_dn.lost_open[21]                         u_rsm_dn.lost_open[27]   9.8
    func_hs  hold FF   u_formatter.g_engine[0].u_engine.desc_mem[586]   ...desc_mem[506]   10.1
    func_hs  hold FF   u_eb_up.mem[235]                               u_eb_up.mem[196]   10.1
    func_hs  hold FF   u_rsm_dn.ctx_base[0][7]                        u_rsm_dn.flush_late   10.5

func_ls has the same ten paths (the u_eb_up hold path on ls_clk). scan_shift's worst setup is
+4,330.8 ps from scan_lockup_6_15, and its hold paths are those above.

What failed or went unchecked
-----------------------------

- The first ECO database renamed the supply nets with the patch's prefix, so check-floorplan found
  no vias on the macro supply pins and check-abstract no M8 and M9 straps. The renaming now skips
  supply nets.
- The first make signoff run on the ECO lost the patched design description in mid-run (each stage
  copied the RTL again and removed the folder), and every check of the sign-off command stopped
  with an error. The copy is now synchronized by content.
- The RTL half of check-latency in those runs simulated rtl/, the 1.0 RTL. It now takes the
  patched copy (CHECK_DESIGN); on it, 8 cycles in all 96 cases.
- A peer AFC applied between a frame's EOF and its verdict that moves the expected FSN past the
  frame leaves that replay unchecked. The history port model reaches the case (a cover property);
  no bench run builds it.
- A frame read as 16 behind that an older frame's acceptance makes 17 behind takes a read and a
  write. The model shows a refused read from it only with frames outside the sender's window,
  which it otherwise assumes away.
- DRC ran on the sign-off deck's sample of 66 of 330 windows.
