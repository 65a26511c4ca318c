# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.15 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for four modes (func_hs, func_ls,
scan_shift, scan_capture).

<img src="doc/floorplan.png" width="560" alt="floorplan of unipro_lce: macros, units, PLL keep-out and pin sides">

The routed layout of release 2.4 (drawn by `make ship-image` from the build of commit 0ba8ca2) is in
[doc/layout.png](doc/layout.png).

## Status

Release 2.4 repairs the lane deskew of release 2.3 and is a new layout from rtl/ and flow/ at
the same speed grade, outline and pins (run records [runs/repair-02.rst](runs/repair-02.rst) and
[runs/release-2.4.rst](runs/release-2.4.rst)). At a start-of-burst marker pair inside a running
burst, as on ls_clk with lock held between two bursts and the lanes' skew changed, the deskew sent
the symbols after the first lane's marker twice, and the data-link layer recorded a frame that the
link never carried, with crc_err. Each symbol now leaves once. The bench's modes run plays 15 such
pairs of bursts, fails on release 2.3's RTL and passes now.

A clean `make signoff THREADS=8` of commit a055e65 from an empty build ran every stage, 14 own
check steps (14 passed) and the sign-off command: SIGNOFF PASS, 29 passed, in func_hs, func_ls,
scan_shift and scan_capture, with the record of runs/signoff.csv judged. Its final DEF is the one
that the record run made in the project's home (SHA-256 91cc2331...). The bench catches 28 of 30
and 19 of 20 mutants there. The release bars (`make release`) then passed on that build: SIGNOFF PASS, 29 passed. The commits after
a055e65 change documents only. Every pin, the outline and the abstract (apart from SLVT implant
obstructions) are those of release 2.1; the timing models, netlists, parasitics and GDS are new.
The ECOs of releases 1.2 and 2.1, which the layout no longer needs, are kept in
[eco/](eco/README.rst) with the commits at which they run.

- Release 2.3 (commit b5bbe74) repaired eight faults of release 2.2's RTL that lost or corrupted
  data on legal input (run records [runs/repair-01.rst](runs/repair-01.rst) and
  [runs/release-2.3.rst](runs/release-2.3.rst)), on a new layout built the same way from its
  commit.
- Release 2.2 (commit 68acc2f) is the power recovery of release 2.1 on a new base layout, built
  the same way from its commit; its port comparison with 2.1 (`make check-ports`) runs there.
- Release 2.1 (commit 09a3c5a, tag v2.1) is release 2.0's layout with ECO 03. `git checkout
  09a3c5a` and `make signoff` there builds the 2.0 layout, makes ECO 03 on it and judges it.
- Release 2.0 (commit 8b37ba4, tag v2.0) is the 1.15 GHz grade on a new base layout, built the
  same way from its commit.
- Release 1.2 (commit ec768ea) is release 1.0's layout at 1.0 GHz with ECO 01 and ECO 02, release
  1.1 is commit 0c9e9cd and release 1.0 commit fdc7dbb, each built the same way from its own commit.
  The tags name these commits in the repository where they were made; a clone may not carry them.

Closed: setup and hold in func_hs, func_ls, scan_shift and scan_capture at SS, TT and FF with
extracted parasitics and 5% OCV at the 1.15 GHz grade (goal period_core_clk_ns <= 0.8695); the
logic power goal in the traffic window (logic_power_mw <= 17.879); the scan_en net to every SE pin
and clock-gate test enable; the PHY input windows and the other port budgets; skew, insertion,
port-register skew and clock slew; slew, load and port buffers; placement, routing with no
violation, DRC and LVS; static IR drop on both rails; equivalence of the placed netlist with the
RTL and of the final netlist with its synthesis; gate-level simulation; coverage, mutants and
crossings; the abstract against 2.1's; the deskew repair and the eight repairs of release 2.3
with their bench tests; the back-pressure sweep at 1.0 and 1.15 GHz; the trigger-latency test on
the RTL and the routed netlist; the clock-switch phase test on the routed netlist at SS, TT and
FF; the four-state reset test, the scan shift through all 8 chains and the capture test; the
hand-off views in four modes with their checks; each own check's bad input; the protocol models,
with the 2.1 read rule passing and the 2.0 rule failing.

Open, none of them a sign-off item:

- Four findings of the review of the repairs describe release 2.2 behaviour and are not mended
  (design review V1, V2, V3 and V7): an open message that survives exactly 32 unseen frames, the
  continuation of a message freed by a soft reset opening a message of its own, an EOF entry held
  in the elastic buffer over a soft reset or lock fall, and slot frees that the specification
  does not state exactly enough to predict cmd_lost under back-pressure. The outcome at node 5 of
  a ring run shorter than three words (V9) is not stated.
- Not played in the bench, only in directed testbenches outside the project: an alignment loss by
  eight errored words inside a burst and valid low on one lane alone. A slotless message with a
  trigger stage on it and an accepted continuation after a sequence gap are not played either.
  The reset pulses are played at one offset from the ring_clk edge. The bench's own lane decoder,
  which feeds its capture figures, still aligns on two consecutive valid words.
- The bench plays marker pairs inside a running burst only on dn, on ls_clk, with valid low on
  both lanes between the two bursts and markers without code errors. A marker pair inside an HS
  burst or without a valid gap, the up direction, a marker with a code error, skew beyond two
  words and a marker on one lane alone are not played. A marker on one lane alone inside a burst
  is outside the PHY obligations, and the symbols after it can be lost or paired wrongly
  (interface specification, PHY interface). The bench's own lane pairing, which feeds its capture
  figures and trigger latency, clears a lane's queue at a new marker, which differs from the RTL's
  rule only where no valid gap comes between the bursts.
- Mutant 0 of the default draw survives: it shows at the ports only through a start-of-burst
  marker whose second byte has a disparity error, whose outcome the interface specification does
  not state. There the RTL counts the marker and the error, and the reference model takes it as no
  marker (design review V10). Mutants 11 and 102 survive for the reasons in the plan's mutant
  table. The draw catches 28 of 30 and 19 of 20. Draws with other seeds were not run for
  this release.
- Back-pressure episodes from 400 cycles at 1.0 GHz and from 600 at 1.15 GHz are not measured:
  the case generator cannot predict which frames are refused at SOF. Command packets are lost from
  250 cycles on (interface specification, Order and back-pressure). The run with two 250-cycle
  episodes and one AFC a frame was not repeated on release 2.4's RTL, because its episode times
  are not recorded.
- Logic power in the window is 17.146 mW (2.3: 17.434 mW), within the goal. Over the whole
  workload run it is 15.71 mW (2.3: 16.05), 69.76 mW in total (`make power-run` on the home
  build of the same layout).
- The power measures of release 2.2 were measured together, not one by one. No coarse clock gates.
  The leakage recovery saves little at TT.
- The residual of the 2.1 read rule: a frame whose EOF meets an occupied write buffer and that a
  peer AFC makes a replay before its verdict is still flagged without replay_mismatch, unless a
  write of its own entry reaches it (interface specification, where requests meet). The bench
  plays the one-cycle-after-a-write form and spaces the two retransmissions three cycles apart; the
  two-cycle sequence is checked in the reference model's self-test only.
- scan_capture is not among the locked limits' modes; its entries stand in the sign-off
  configuration only.
- The shortest clock-switch phase is 1.701 ns at SS, 1 ps over the specification's 1.7 ns.
- The port-register skew is 35.3 ps against the limit of 43.5 ps (2.3: 21.0 ps), and the clock
  skew 55.2 ps against 80 ps (2.3: 45.4 ps).
- The capture test uses random patterns, not ATPG. It compares the captured bits, not the primary
  outputs. At-speed capture is not supported (integration notes, Test mode and scan).
- A frame read as 16 behind that an older frame's acceptance makes 17 behind takes a read and a
  write. A sender within its 16-frame window never sends such a frame; outside it, a later read
  can be refused (history port model, a variant).
- The size is 66,605 placed instances against the plan's first estimate of 50,000 (see the plan,
  section Size). TRIGGER_STAGES is 2, the plan's lowest.
- DRC runs on a sample of 66 of the die's 330 windows.
- The control-symbol type codes are this design's own assignment of the standard's fields and must
  be checked against the UniPro tables.
- The SRAMs have typical-only timing views and black-box layouts, so the timing of paths through
  them, the power and the IR drop are estimates. The IR drop takes the specification's SRAM power,
  which is stated at 1.0 GHz.

Figures below come from the clean sign-off run of release 2.4 (commit a055e65) and the own
checks on its build (run record Release 2.4), unless the table says otherwise.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| core clock (speed grade) | period <= 1.0 ns; 2.0 goal 0.8695 ns | 0.8695 ns (1.15 GHz), ls_clk 3.478 ns | sign-off goals |
| setup, every mode at SS, 5% OCV, 3% uncertainty | slack >= 0 | +20.5 ps (func_hs and func_ls; 2.3 +14.9), +4.32 ns (scan_shift and scan_capture) | sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps (FF, every mode; 2.3 +8.5) | sign-off |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack |
| trace and trigger ports (0.45 / 0.4 / 0.55 ns outside) | slack >= 0 | held | sign-off slack |
| clock skew per domain | 80 ps | 55.2 ps (sign-off; 2.3 45.4); at most 52.3 ps (check-clocks) | sign-off, check-clocks |
| port-register skew | 5% of the period (43.5 ps) | 35.3 ps (2.3 21.0) | sign-off |
| insertion, core_clk and ring_clk | 350 ps | 281.7 ps and 185.7 ps, latest sink at SS | check-clocks |
| insertion through the clock muxes | 420 ps | 262.9 ps (wclk_dn), 214.4 ps (wclk_up), 284.0 ps (ls_clk) | check-clocks |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.701 ns (SS), 1.708 ns (TT), 1.712 ns (FF) | check-phases-routed |
| capture cycle on the routed netlist | every compared bit | 4 patterns at SS and FF, 0 mismatches | check-capture |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles in all 96 cases (Rate A, Rate B, func_ls), RTL and routed netlist | check-latency |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| the deskew repair | its test fails on 2.3, passes now | fails on b5bbe74 (8 mismatches), passes | bench test=modes (run record Repair 02) |
| the eight repairs of release 2.3 | each test fails on 2.2, passes now | 8 of 8 | bench (run record Repair 01) |
| back-pressure, one AFC for 16 frames | (specified) | frames whole to 250 cycles at 1.0 GHz and 400 at 1.15 GHz (RTL of 0ba8ca2) | make backpressure |
| SLVT share | <= 35% (aim 25%) | 4.2% (LVT 5.5%; 2.3 0.5% and 11.5%) | check-vt |
| logic power in the traffic window (release 2.2 goal) | <= 17.879 mW (90% of 2.1's 19.866) | 17.146 mW (86.3%; 2.3 17.434); clock network 9.21 mW (estimate) | sign-off goals, power |
| total power in the window | not above 2.1's 73.944 mW | 71.23 mW (estimate; 2.3 71.51) | sign-off power |
| abstract against release 2.1 | identical but for SLVT implants | identical apart from whole-die SLVTN and SLVTP obstructions | check-abstract-2v1 |
| starting utilization | 54% | 54.4% on release 1.2's outline (-0.70% from the formula die) | check-floorplan |
| static IR drop | 3% | 1.40% (estimate) | sign-off |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off |
| outline (locked goal) | at most 32,361 um2, 1.5:1 | 219.13 x 146.07 um = 32,009 um2, pins as in 1.2 | sign-off |
| placed instances | about 50,000 (first estimate) | 66,605 (59,484 after synthesis), over the estimate | sign-off |
| clock gates | (not limited) | 2,763 of up to 7 bits | synthesis |
| spare cells | about 1% | 66 groups, 660 cells and 132 tie cells | place stage |
| coverage and mutants | 90% / 85% and 70% | 97.3% lines, 96.2% branches; 28 of 30, 19 of 20 mutants | sign-off |
| hand-off views, four modes | checked | models against flat timing, fast < typical < slow, abstract and stand-in pass | views-checks |

## Build and test

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests and the case generator's bad input, lint, the sign-off
groups lock, design, bench, coverage and mutants, the flow through placement with its equivalence
proof, early sign-off and floorplan check, then the floorplan check against its planted faults.
It ends with a line of passed and failed steps. Other targets:

| target | what it does |
|---|---|
| `make cases`, `cases-bad` | regenerates `tests/cases/` from the reference model at the core period; the generator refusing a misplaced episode |
| `make backpressure` | trace_ready low episodes of the directed case's traffic, each in a case of its own at `BP_PERIOD` (default 0.8695 ns; `BP_EPISODES` in cycles): frames whole and command packets lost |
| `make model` | model-checks the link protocol and the history port, with the 2.0 read rule that must fail (outside CI, about 7 minutes at 4 threads) |
| `make synth`, `floorplan`, `gp`, `place`, `scan-enable` | the flow through detailed placement and the scan_en tree |
| `make cts`, `route`, `finish`, `eco-repair`, `vt-recover` | clock trees, routing, the GDS, the ECO stage, and the leakage recovery that gives the layout that ships (build/flow/vt) |
| `make timing`, `report-classes` | the placed layout's slack by mode; setup by class of logic and the port paths |
| `make views` | the hand-off views of the released layout in four modes at three corners |
| `make checks`, `make checks-routed` | the own checks on the netlist and on the routed layout |
| `make check-capture`, `check-capture-bad` | load, capture and unload on the routed netlist with SS and FF delays; the same with one flop's clock made late, which must fail |
| `make check-power-window`, `check-power-window-bad`, `power-run` | the power window against the workload run; a window 20 ns late, which must fail; power over the whole run |
| `make check-latency-bad`, `check-phases-bad`, `check-scan-bad`, `check-floorplan-bad` | each own check on a bad input, which must fail for the planted reason |
| `make views-checks` | the hand-off views against flat timing, the DEF and the GDS, a top-level stand-in, the corner order of the timing models, and the abstract against release 2.1's |
| `make report-paths`, `make report-hold`, `report-capture`, `report-clock-nets` | the worst paths of the last sign-off run, the hold buffers by class, scan_capture against scan_shift, clock nets changed by the leakage recovery |
| `make floorplan-picture`, `ship-image` | draw `doc/floorplan.png` and `doc/layout.png` |
| `make signoff` | every stage from a clean checkout to the released layout and its views, the own checks, then the sign-off command; only SIGNOFF PASS counts |
| `make record` | the sign-off command with its figures written to runs/signoff.csv, for a change meant to move them |
| `make release` | the sign-off command's release bars on that layout |

`scripts/power_census.py` gives the power census of a layout from a sign-off power run (run
record Power 01).

Every stage records the content of its inputs and its thread count, so a stage is redone when
either changes: run the stages of one build at one `THREADS` value (8 for the released layout).

The project needs the installed sign-off command `signoff`, which judges every result. Only its
verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate
and prove equivalence, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and is never committed.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification with floorplan, clocking, budgets and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, trace records, trigger, ring and PHY obligations |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [murphi/README.rst](murphi/README.rst) | the protocol models and what they leave out |
