Release 2.0: the 1.15 GHz grade on a new base layout
====================================================

Release 2.0 runs core_clk at 869.5 ps (1.15 GHz) and ls_clk at 3,478 ps, in func_hs, func_ls,
scan_shift and scan_capture on one layout. Its RTL is release 1.2's with ECO 01's history-port fix
and ECO 02's clock-switch pin order merged, frozen at commit 83337ca. The layout is new: the flow
builds it from the RTL with release 1.2's outline and pins, LVT and SLVT allowed in setup repair,
66 spare groups and the scan_en tree as a stage of its own, and the ECO stage on the routed
database gives the layout that ships (build/flow/eco). The first pass is run record Speed 01.

Runs
----

- ``make record`` in the project's home on the layout of commit 33849b0 (build/ a new empty
  folder, ``make eco-repair views THREADS=8`` first): every own check passed once check-capture
  was mended (commit 535334f), and the sign-off command gave::

      SIGNOFF PASS unipro_lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its figures are runs/signoff.csv of commit 83337ca. Every figure below comes from this run and
  from the own checks on its build, unless another source is named.
- Clean ``make signoff THREADS=8`` of commit 5efa59c in the project's home, build/ a new empty
  folder: every stage was rebuilt, the final DEF has the SHA-256 of the record run's, the 11 own
  check steps passed (the five bad-input runs failing as they must), and the sign-off command
  compared the lock and judged the goals and the record::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      12 passed, 0 failed

  141 of its 142 figures equal the record run's; the other is the bench's simulation time (1.79 s
  against 2.26 s). The commits after 5efa59c change documents only.
- ``make release`` on that build, at commit 99c3060 (documents only after 5efa59c), while the own
  checks of that run went on::

      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS unipro_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- CI (``.ci/run`` in a fresh clone of commit 5efa59c, empty HOME, no environment but PATH):
  ci-model, ci-lint, ci-signoff, ci-flow and ci-floorplan-bad passed (5 passed, 0 failed) in about
  8 minutes.

Release 1.2 stays buildable from its commit. ``make signoff THREADS=8`` in a clone of commit
ec768ea with an empty build folder of its own rebuilt the 1.0 start and ECO 01 against their
hashes and ECO 02, passed its own checks (7 passed, 0 failed) and gave ``SIGNOFF PASS unipro_lce:
29 passed`` in four modes. The clone lay outside the project's home, so lock was not applicable
there; frozen and record were judged against that commit's files. The abstract of that build and
release 2.0's abstract have the same size (219.132 x 146.07 um) and the same 363 pins, supplies
included, identical in name, direction, use, layer and rectangle.

Figures
-------

The sign-off command times every mode at SS, TT and FF with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2 (1.0 GHz)
     - release 2.0 (1.15 GHz)
     - from
   * - core_clk, ls_clk
     - 1.0 ns, 4.0 ns
     - 0.8695 ns, 3.478 ns
     - sign-off periods
   * - setup func_hs and func_ls, SS / TT / FF
     - +48.2 / +232.3 / +288.4 ps
     - +26.7 / +144.5 / +181.6 ps
     - sign-off
   * - setup scan_shift, SS / TT / FF
     - +4.329 / +4.458 / +4.524 ns
     - +4.332 / +4.460 / +4.529 ns
     - sign-off
   * - setup scan_capture, SS / TT / FF
     - +4.329 / +4.458 / +4.524 ns
     - +4.332 / +4.460 / +4.529 ns
     - sign-off
   * - hold, every mode, SS / TT / FF
     - +32.2 / +19.9 / +9.8 ps
     - +31.1 / +19.1 / +10.5 ps
     - sign-off
   * - clock skew (worst domain)
     - 60.7 ps
     - 42.3 ps
     - sign-off
   * - port-register skew (bar 5% of the period)
     - 39.5 ps (bar 50 ps)
     - 22.7 ps (bar 43.5 ps)
     - sign-off
   * - insertion core_clk, ring_clk (limit 350 ps)
     - 292.7, 193.7 ps
     - 298.1, 200.1 ps
     - check-clocks
   * - insertion wclk_dn, wclk_up, ls_clk (limit 420 ps)
     - 265.1, 225.5, 295.6 ps
     - 255.6, 218.3, 284.3 ps
     - check-clocks
   * - skew per domain, check-clocks (limit 80 ps)
     - at most 55.3 ps
     - at most 38.4 ps (core_clk, scan_shift)
     - check-clocks
   * - clock-switch phases, SS / TT / FF (limit 1.7 ns)
     - 1.702 / 1.709 / 1.712 ns
     - 1.701 / 1.709 / 1.713 ns
     - check-phases-routed
   * - shortest ls_clk phase, SS
     - 1.991 ns
     - 1.727 ns
     - check-phases-routed
   * - trig_out, trace_ready slack at SS
     - +100.3, +94.2 ps
     - +83.4, +38.5 ps
     - sign-off (func_hs)
   * - static IR drop, VDD / VSS (limit 3%)
     - 1.18 / 1.27%
     - 1.29 / 1.40%
     - sign-off (estimate)
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations on 66 of 330 windows, pass
     - sign-off
   * - placed cells (synthesis)
     - 65,092 (58,377)
     - 65,098 (58,506)
     - sign-off
   * - RVT / LVT / SLVT share (SLVT limit 35%)
     - 0% SLVT
     - 88.9 / 11.1 / 0.0%
     - check-vt
   * - spare cells
     - none
     - 66 groups, 660 cells and 132 tie cells, 13.18 um pitch
     - place stage
   * - scan_en tree, SE hold at SS / FF in scan_capture
     - 586 buffers, +265.9 / +153.0 ps
     - 585 buffers and a port buffer, +271.2 / +149.7 ps
     - sign-off
   * - capture test, SS and FF
     - 19,534 to 19,687 bits, 0 mismatches
     - 19,598 to 19,751 bits, 0 mismatches
     - check-capture
   * - trigger latency, 96 cases (limit 10 cycles)
     - 8 cycles
     - 8 cycles
     - check-latency
   * - power at the workload (estimate)
     - 66.6 mW
     - 72.6 mW (54.0 mW in the SRAMs)
     - sign-off
   * - back-pressure with 16-frame AFCs, trace_ready low 10 / 40 / 250 cycles
     - 98.44 / 97.4 / 62.5%
     - 100 / 100 / 100%
     - bench test=directed
   * - capture at Rate B (workload)
     - 100%
     - 100%
     - bench test=workload
   * - coverage, mutants
     - 97.2% lines, 96.0% branches; 29 of 30, 19 of 20
     - the same, with the same two survivors
     - sign-off

The IR drop is judged with the specification's macro power (3, 3, 5 and 1 mW per SRAM), which the
specification gives at 1.0 GHz, together with the cells' power on the 2.0 workload at 869.5 ps.
If the SRAMs' power grows with the clock, their share at 1.15 GHz is about 15% above those
figures; the drop at the worst points (the history memories, 9.05 mV on VDD and 9.81 mV on VSS)
would still lie well under the 3% limit, but that case was not run.

The back-pressure figures are measured afresh: the episodes are placed in core cycles at 869.5 ps
and lie in their measurement windows (``make cases-bad`` shows the generator refusing one that
does not). At 1.15 GHz the Rate B traffic brings fewer records a core cycle and the trace port
drains more a nanosecond, so episodes of up to 400 cycles lose nothing; the interface
specification gives the figures of longer episodes.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode (``make report-paths`` on the
record run). Setup is led by the CRC loop, which stays a one-cycle update; hold by neighbouring
flops of one clock leaf::

    mode          check     start                                      end                                       slack (ps)
    func_hs       setup SS  u_dec_up.s1_crc_alt[1]                     u_dec_up.crc_q[1][14]                       26.7
    func_hs       setup SS  u_dec_up.s1_crc_alt[1]                     u_dec_up.crc_q[1][15]                       29.8
    func_hs       setup SS  u_dec_dn.s1_data1[14]                      u_dec_dn.crc_q[0][14]                       31.1
    func_hs       setup SS  u_dec_up.s1_crc_alt[1]                     u_dec_up.crc_q[1][13]                       31.7
    func_hs       setup SS  u_dec_dn.s1_data1[8]                       u_dec_dn.crc_q[0][0]                        32.7
    func_hs       hold FF   u_fe_up0.prev_data[0]                      u_fe_up0.prev_data[8]                       10.5
    func_hs       hold FF   u_formatter...u_engine.desc_rd_ptr[2]      u_formatter...u_engine.desc_mem[1560]       10.7
    func_hs       hold FF   u_formatter...u_engine.desc_mem[892]       u_formatter...u_engine.desc_mem[813]        10.7
    func_hs       hold FF   u_formatter...u_engine.pkt_mem[448]        u_formatter...u_engine.inflight1            11.0
    func_hs       hold FF   u_eb_up.out_pair[14]                       u_eb_up.out_pair[15]                        11.1
    func_ls       setup SS  (the same five as func_hs)                                                       26.7 to 32.7
    func_ls       hold FF   (the same five as func_hs, the first on ls_clk)                                   10.5 to 11.1
    scan_shift    setup SS  scan_lockup_6_15                           u_formatter...u_engine.desc_mem[430]      4332.2
    scan_shift    setup SS  scan_lockup_3_9                            u_formatter...u_engine.word_mem[75]       4353.5
    scan_shift    setup SS  scan_lockup_7_21                           u_dec_dn.own_ack[2]                       4357.9
    scan_shift    setup SS  scan_lockup_2_5                            u_formatter...u_engine.desc_mem[2484]     4366.1
    scan_shift    setup SS  scan_lockup_7_17                           u_line_state.pacp_parameter[14]           4387.2
    scan_shift    hold FF   (the same five as func_hs)                                                       10.5 to 11.1
    scan_capture  setup SS  (the same five as scan_shift)                                               4332.0 to 4387.2
    scan_capture  hold FF   (the same five as func_hs)                                                       10.5 to 11.1

Open and unchecked
------------------

Nothing stands in signoff/pending, and no target missed. These stay open, none of them a sign-off
item:

- scan_capture is not among the locked limits' modes; its clock and port entries stand in the
  sign-off configuration only.
- The shortest clock-switch phase is 1.701 ns at SS, 1 ps over the specification's 1.7 ns. The
  word-clock phases at the switch keep the margin of release 1.2; a later layout change near the
  switches must run the phase test again.
- SLVT is allowed in repair, but the layout needed none.
- The 250-cycle back-pressure episode no longer overflows the trace queue at 1.15 GHz, so the
  bench's directed run no longer shows losses in that window. The testbench is locked for this
  release; a longer episode can be added once it is unlocked.
- DRC runs on 66 of the die's 330 windows.
- The capture test uses random patterns, not ATPG, and does not compare the primary outputs.
- The SRAMs have typical-only views and black-box layouts, so paths through them, power and IR
  drop are estimates. The IR drop uses the SRAM power stated at 1.0 GHz (see above).
- The two mutant survivors of 1.x remain (no new one), each unreachable within the
  specification.
