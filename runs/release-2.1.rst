Release 2.1: the replay check after a peer AFC, by ECO on the 2.0 layout
=========================================================================

Release 2.1 is release 2.0's layout with ECO 03: every frame that is not a replay at its EOF now
also reads its history entry while the write buffer is empty (run record ECO 03). ``make
signoff`` builds the 2.0 layout from rtl/ and flow/ and checks its DEF against eco/start.sha256,
applies the patches of eco/ to a copy of the RTL, model, generator and cases, resynthesizes the
patched RTL for the equivalence proof, runs ECO 03 into build/eco03, and builds the views, the own
checks and the sign-off command from that layout. The spare cells could not close the down
direction's read path, so four cells were placed (OA21x2, AO21x2, INVx1 and a filler) and 2.1 is
not metal-only; its wiring changes on M1 to M4 only.

Runs
----

- ``make signoff THREADS=8`` in the project's home on the 2.0 build (the flow's stages unchanged,
  ECO 03, views and own checks new), commit 17fa63c with the run record's figures still 2.0's:
  the 14 own check steps passed, among them the three new ones (eco-cases-check, and
  eco-splice-bad and eco-bench-2v0, which must see the splice stop and the 2.0 RTL fail) and the
  five bad-input runs of 2.0, and the sign-off command gave::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  frozen       16 of 16 items passed, 236 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults
      15 passed, 0 failed

- ``make record`` on that build wrote runs/signoff.csv (commit e085b4b), SIGNOFF PASS with 29
  passed.
- Clean ``make signoff THREADS=8`` of commit 1d0390f in the project's home, build/ a new empty
  folder: every stage was rebuilt, the 2.0 start matched eco/start.sha256, the ECO's final DEF has
  the SHA-256 of the record run's (``1900d5c1c1c5...``), the 14 own check steps passed, and the
  sign-off command compared the lock and judged frozen, the goals and the record::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  frozen       16 of 16 items passed, 243 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults
      15 passed, 0 failed

  146 of its 147 figures equal the record run's; the other is the bench's simulation time. The
  abstract of this build is byte-identical to the abstract of the 2.0 rebuild below. The commits
  after 1d0390f change documents only.
- ``make release`` on that build, with nothing open::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  frozen       16 of 16 items passed, 239 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults
- CI (``.ci/run`` in a fresh clone of commit 1d0390f, empty HOME, no environment but PATH):
  ci-model, ci-lint, ci-signoff, ci-flow and ci-floorplan-bad passed (5 passed, 0 failed) in
  about 9 minutes.
- Release 2.0 rebuilt from its commit: ``make signoff THREADS=8`` in a clone of commit 8b37ba4
  with an empty build folder of its own rebuilt every stage (final DEF SHA-256 ``8032424537ec...``,
  the hash in eco/start.sha256), passed its 11 own check steps and gave ``SIGNOFF PASS unipro_lce:
  28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` with record 20 of 20.
  The clone lay outside the project's home, so lock was not applicable there.

Figures
-------

Both columns come from the sign-off command and the own checks; 2.0's from its rebuild above.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - figure
     - release 2.0
     - release 2.1
     - from
   * - setup func_hs and func_ls, SS / TT / FF
     - +26.7 / +144.5 / +181.6 ps
     - +26.7 / +144.5 / +181.7 ps
     - sign-off
   * - setup scan_shift, SS / TT / FF
     - +4.332 / +4.460 / +4.529 ns
     - the same
     - sign-off
   * - setup scan_capture, SS / TT / FF
     - +4.332 / +4.460 / +4.529 ns
     - the same
     - sign-off
   * - hold, every mode, SS / TT / FF
     - +31.1 / +19.1 / +10.5 ps
     - the same
     - sign-off
   * - down read decision to the history macro, SS
     - +44.4 ps (flow)
     - +31.5 ps (sign-off), +21.4 ps (flow)
     - ECO 03
   * - clock skew (worst domain), port-register skew
     - 42.3 ps, 22.7 ps
     - the same
     - sign-off
   * - clock arrival core_clk, func_hs SS / TT / FF
     - 276.6 / 205.5 / 166.7 ps
     - the same
     - sign-off
   * - insertion core_clk, ring_clk (limit 350 ps)
     - 298.1, 200.1 ps
     - 304.8, 202.4 ps
     - check-clocks
   * - insertion wclk_dn, wclk_up, ls_clk (limit 420 ps)
     - 255.6, 218.3, 284.3 ps
     - 256.4, 220.7, 287.2 ps
     - check-clocks
   * - clock nets that differ from 2.0
     - (the reference)
     - 0 of 3,571
     - report-clock-nets
   * - clock-switch phases, SS / TT / FF (limit 1.7 ns)
     - 1.701 / 1.709 / 1.713 ns
     - 1.702 / 1.708 / 1.711 ns
     - check-phases-routed
   * - static IR drop, VDD / VSS (limit 3%)
     - 1.29 / 1.40%
     - 1.29 / 1.40% (9.816 mV)
     - sign-off (estimate)
   * - DRC, LVS
     - 0 violations on 66 of 330 windows, pass
     - the same
     - sign-off
   * - placed cells (synthesis)
     - 65,098 (58,506)
     - 65,101 (58,575 for the patched RTL)
     - sign-off
   * - cells added, removed, resized, moved; nets rerouted
     - (the start)
     - 3, 0, 0, 0; 9
     - sign-off frozen
   * - RVT / LVT / SLVT
     - 57,899 / 7,199 / 0
     - 57,899 / 7,202 / 0
     - check-vt
   * - spare cells
     - 66 groups, 594 gates free
     - 66 groups, 594 gates free (none used)
     - ECO stage
   * - power at the workload (estimate)
     - 72.63 mW
     - 72.64 mW
     - sign-off
   * - capture test, SS and FF
     - 19,598 to 19,751 bits, 0 mismatches
     - the same
     - check-capture
   * - trigger latency, 96 cases
     - 8 cycles
     - 8 cycles
     - check-latency
   * - bench, coverage, mutants
     - 19 runs; 29 of 30, 19 of 20
     - 19 runs with the new replay cases; 29 of 30, 19 of 20
     - sign-off
   * - abstract (LEF)
     - 363 pins
     - byte-identical to 2.0's
     - views

The frozen table holds ports, pins, pin order, outline, placement, clock tree, and the wiring,
vias and fill of V4 to M9 against the 2.0 DEF; the masks that change are M1, V1, M2, V2, M3, V3 and
M4, with the base layers under the four placed cells.

The own checks and views take parasitics extracted from the database read back from the spliced
DEF, while 2.0's came from its routing session. The unchanged clock nets then carry more
resistance (clknet_leaf_100_core_clk 1,788 against 1,300 ohm, the same capacitance), which moves
check-clocks' insertion up by 1 to 7 ps and the phases by 1 to 2 ps. The sign-off command extracts
both layouts from their DEFs and gives the same clock arrivals for both.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode (``make report-paths`` on the
sign-off run). The down read decision into the history macro is now fourth in setup at SS; the
rest are 2.0's::

    mode          check     start                                  end                                       slack (ps)
    func_hs       setup SS  u_dec_up.s1_crc_alt[1]                 u_dec_up.crc_q[1][14]                       26.7
    func_hs       setup SS  u_dec_up.s1_crc_alt[1]                 u_dec_up.crc_q[1][15]                       29.8
    func_hs       setup SS  u_dec_dn.s1_data1[14]                  u_dec_dn.crc_q[0][14]                       31.1
    func_hs       setup SS  u_eb_dn.out_pair[29]                   u_hist_dn.u_macro                           31.5
    func_hs       setup SS  u_dec_up.s1_crc_alt[1]                 u_dec_up.crc_q[1][13]                       31.7
    func_hs       hold FF   u_fe_up0.prev_data[0]                  u_fe_up0.prev_data[8]                       10.5
    func_hs       hold FF   u_formatter...u_engine.desc_rd_ptr[2]  u_formatter...u_engine.desc_mem[1560]       10.7
    func_hs       hold FF   u_formatter...u_engine.desc_mem[892]   u_formatter...u_engine.desc_mem[813]        10.7
    func_hs       hold FF   u_formatter...u_engine.pkt_mem[448]    u_formatter...u_engine.inflight1            11.0
    func_hs       hold FF   u_eb_up.out_pair[14]                   u_eb_up.out_pair[15]                        11.1
    func_ls       setup SS  (the same five as func_hs)                                                   26.7 to 31.7
    func_ls       hold FF   (the same five as func_hs, the first on ls_clk)                               10.5 to 11.1
    scan_shift    setup SS  scan_lockup_6_15                       u_formatter...u_engine.desc_mem[430]      4332.2
    scan_shift    setup SS  scan_lockup_3_9                        u_formatter...u_engine.word_mem[75]       4353.5
    scan_shift    setup SS  scan_lockup_7_21                       u_dec_dn.own_ack[2]                       4357.9
    scan_shift    setup SS  scan_lockup_2_5                        u_formatter...u_engine.desc_mem[2484]     4366.1
    scan_shift    setup SS  scan_lockup_7_17                       u_line_state.pacp_parameter[14]           4387.2
    scan_shift    hold FF   (the same five as func_hs)                                                   10.5 to 11.1
    scan_capture  setup SS  (the same five as scan_shift)                                           4332.0 to 4387.2
    scan_capture  hold FF   (the same five as func_hs)                                                   10.5 to 11.1

Open and unchecked
------------------

Nothing stands in signoff/pending. These stay open, none of them a sign-off item:

- Release 2.1 is not metal-only. Three spare-gate recipes missed setup on the down read decision
  by 40 to 58 ps (run record ECO 03), and four cells were placed over fillers.
- The residual of the rule: a frame whose EOF meets an occupied write buffer and that a peer AFC
  makes a replay before its verdict is still flagged without replay_mismatch, unless a write of
  its own entry reaches it.
- The bench cases space F3' and F4' three cycles apart, not two; the two-cycle sequence is checked
  in the reference model's selftest only. The residual on the bench is the one-cycle-after-a-write
  form.
- The frozen table's layers are the layers held, as the sign-off command reads that key; the
  layers that change are named in this record and in the table's reason.
- The shortest clock-switch phase is 1.702 ns at SS, 2 ps over the specification's 1.7 ns.
- scan_capture is not among the locked limits' modes; its entries stand in the sign-off
  configuration only.
- The 250-cycle back-pressure episode does not overflow the trace queue at 1.15 GHz (as in 2.0).
- DRC runs on 66 of the die's 330 windows; the design rules around the ECO nets are checked whole
  by the ECO's finish stage.
- The capture test uses random patterns, not ATPG. The SRAMs have typical-only views, so paths
  through them, power and IR drop are estimates.
- The two mutant survivors of 1.x and 2.0 remain, each unreachable within the specification.
