Release 2.2: power recovery at the 1.15 GHz grade
==================================================

Release 2.2 is a new base layout from rtl/ and flow/, at release 2.1's speed grade, outline, pins,
modes and abstract, with release 2.1's read rule in its RTL and 14.6% less logic power in the
traffic window of the workload run (run record Power 01). Its layout and sign-off inputs are those
of commit f715301: the layout was built from c0495b9, 3925e08 adds its record figures and f715301
changes only the capture check's bad input. The commits after it change documents only.

Runs
----

* ``make record`` on the build of c0495b9 in the project's home: SIGNOFF PASS, 28 passed (lock,
  goals judged; record written). Goals: logic_power_mw 16.975 (at most 17.879), period 0.8695,
  capture 100%, die 32,009 um2.
* The own checks on that build, step by step as make signoff runs them: 14 of 15 passed. The
  capture check's bad input (check-capture-bad) did not fail: the flop it delayed,
  u_ring_node.answer_data[16], is fed by a register with an enable that held its value in the
  capture cycles. f715301 makes the bad input pick a flop whose D register loads every cycle
  (u_line_state.line_reset[0]); on the same build the check then failed as it must and named it.
* ``make release`` on that build: SIGNOFF PASS, 29 passed (record 20 of 20).
* The clean ``make signoff THREADS=8`` of f715301 in a fresh clone beside the project's home
  (lock judged), build folder empty: every stage rebuilt, final DEF equal to the record build's
  (SHA-256 dcaf23b11a5d...), 15 own check steps passed (check-capture-bad named
  u_line_state.line_reset[0]), and SIGNOFF PASS, 29 passed (lock 3/3, goals 4/4, record 21/21);
  report-clock-nets found no clock net changed by the leakage recovery. A first clean run of
  f715301 stopped when the disk filled during its own checks and was started again from an empty
  build folder.
* CI (.ci/run in a fresh clone of 6e96cea, empty HOME): 5 passed, 0 failed, 11 minutes.
* Release 2.1 rebuilt from its commit 09a3c5a in a clone with an empty build folder
  (``make signoff THREADS=8``): every own check step passed (14, the ECO's bad inputs included)
  and SIGNOFF PASS, 29 passed, record 20 of 20 (lock not applicable outside the home).
* Mutants with the default draw (in the record run) and with seeds 1 and 2 (``signoff run --only
  design,bench,mutants --seed N``, each in its own --out), on 2.2 and on 2.1's commit:

  =============  ====================  ====================
  draw           2.2 all / control     2.1 all / control
  =============  ====================  ====================
  default        29/30, 18/20          29/30, 19/20
  seed 1         25/30, 15/20          25/30, 15/20
  seed 2         22/30, 17/20          22/30, 17/20
  =============  ====================  ====================

  The sign-off bars (26 of 30, 14 of 20) apply to the default draw. Seeds 1 and 2 leave the same
  survivors on both releases (10 and 11; the bench's known gaps, such as the register counters'
  clear and the elastic buffer's lost flag), so the seed draws show no new survivor. The default
  draw has one: mutant 93, the decoder's first-stage enable stuck at 0 for ``s1_ts``, which stops
  the record timestamps of the down direction. The locked bench does not compare timestamps; the
  test waits until the bench lock is lifted.

Figures against release 2.1
---------------------------

Sign-off figures of the record run against those of release 2.1's rebuild; power in the window
(80 to 2373 ns) from the run records, 2.1's from the baseline of Power 01.

==================================================  ==============  ==============
figure                                              2.1             2.2
==================================================  ==============  ==============
setup func_hs and func_ls, SS / TT / FF (ps)        26.7 / 144.5 /  18.4 / 134.3 /
                                                    181.7           175.9
setup scan_shift, SS / TT / FF (ns)                 4.332 / 4.460   4.302 / 4.434
                                                    / 4.529         / 4.506
setup scan_capture, SS / TT / FF (ns)               4.332 / 4.460   4.302 / 4.434
                                                    / 4.529         / 4.506
hold, every mode, SS / TT / FF (ps)                 31.1 / 19.1 /   26.7 / 16.5 /
                                                    10.5            8.7
clock skew (sign-off, ps)                           42.3            53.2
port-register skew (ps)                             22.7            26.5
clock slew (ps)                                     25.9            30.6
core_clk insertion at SS, check-clocks (ps)         304.8           283.5
shortest clock-switch phase SS / TT / FF (ns)       1.702 / 1.708   1.702 / 1.708
                                                    / 1.711         / 1.713
IR drop VDD / VSS                                   1.29% / 1.40%   1.29% / 1.40%
DRC, LVS                                            0, pass         0, pass
cells after synthesis / placed                      58,575 /        58,310 /
                                                    65,101          64,661
clock gates (synthesized, plus 4 in the switches)   2,835           2,678
LVT share of cells (check-vt)                       11.1%           12.5%
wire length (um)                                    463,719         459,241
total power, window (mW)                            73.944          71.052
logic power, window (mW)                            19.866          16.975
clock network, window (mW)                          10.494          9.239
sequential, window (mW)                             6.926           5.363
combinational, window (mW)                          2.446           2.373
leakage (mW)                                        1.183           1.184
macros, window (mW)                                 54.078          54.077
total power, whole run (mW)                         72.635          69.688
logic power, whole run (mW)                         18.589          15.642
==================================================  ==============  ==============

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode, from ``make report-paths``
on the record run. func_ls and scan_capture list the same paths as func_hs and scan_shift (the
functional modes share their constraints on these paths; the scan modes differ only in
scan_en)::

    func_hs  setup SS  u_dec_dn.s3_end[69]          > u_dec_dn.seq_h[1][1]        18.4 ps
    func_hs  setup SS  u_dec_dn.s3_end[69]          > u_dec_dn.seq_h[0][1]        18.6 ps
    func_hs  setup SS  u_dec_dn.s3_end[69]          > u_dec_dn.seq_h[0][0]        22.1 ps
    func_hs  setup SS  u_formatter...desc_rd_ptr[3] > u_trace.u_macro             22.4 ps
    func_hs  setup SS  u_regs.counter[128]          > u_regs.counter[156]         22.4 ps
    func_hs  hold FF   u_rsm_up.ctx_slot[1][1]      > u_rsm_up.ctx_cport[0][4]     8.7 ps
    func_hs  hold FF   u_rsm_up...data_line[0][6]   > u_dec_up.s1_info1[5]         8.9 ps
    func_hs  hold FF   u_rsm_dn.ctx_slot[0][2]      > u_rsm_dn.ctx_cport[1][3]     9.3 ps
    func_hs  hold FF   u_formatter...desc_rd_ptr[2] > ...desc_mem[325]             9.7 ps
    func_hs  hold FF   u_switch_up.word_hold        > u_switch_up.ls_request      10.4 ps
    scan_shift setup SS  scan_lockup_6_15 > ...desc_mem[2206]                   4301.9 ps
    scan_shift setup SS  scan_lockup_3_9  > ...word_mem[384]                    4383.7 ps
    scan_shift setup SS  scan_lockup_2_5  > ...pkt_mem[48]                      4393.3 ps
    scan_shift setup SS  scan_lockup_5_13 > u_dec_dn.ab_end[0][54]              4413.5 ps
    scan_shift setup SS  scan_lockup_7_17 > u_line_state.line_reset[0]          4429.8 ps
    scan_shift hold FF   (the five func_hs hold paths above)               8.7 to 10.4 ps

The worst setup path now starts at the decoder's stage C register ``s3_end``, which took an enable
in this release, and ends in the verdict's sequence logic. The CRC loop (2.1's worst path) is no
longer among the five. The worst macro-pin path, into the trace buffer's address, has +22.4 ps.

Layout
------

.. image:: ../doc/layout.png
   :width: 640
   :alt: routed layout of release 2.2

What failed or went unchecked
-----------------------------

* Layout A (commit 48234e0, 8-bit gates with the trace output and skid registers on
  multiplexers) failed check-liberty (trace_ready 10.0 ps, limit 5) and lost 0.19 mW on those
  registers, and was withdrawn (run record Power 01).
* The measures were measured together, not one by one.
* Mutant 93 survives the locked bench (above).
* check-liberty and the other views' checks compare models with flat timing of the same layout;
  the top-level stand-in runs on the block's views alone.
