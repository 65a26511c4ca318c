# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.15 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for four modes (func_hs, func_ls,
scan_shift, scan_capture).

<img src="doc/floorplan.png" width="560" alt="floorplan of unipro_lce: macros, units, PLL keep-out and pin sides">

The routed layout of release 2.5 (drawn by `make ship-image` from the build of commit 4babdde) is in
[doc/layout.png](doc/layout.png).

## Status

Release 2.5 repairs the lane deskew of release 2.4 and is a new layout from rtl/ and flow/ at
the same speed grade, outline and pins (run records [runs/repair-03.rst](runs/repair-03.rst) and
[runs/release-2.5.rst](runs/release-2.5.rst)). Where two start-of-burst marker pairs lay close
together on a lane, so that a lane's next marker came before the other lane's previous one, the
deskew lost that marker, and every frame after it in the burst was lost or recorded with crc_err.
Each lane now holds every marker of its delay line, and the two lanes' markers pair in order. The
bench's modes run plays 32 such bursts (dn and up, word clock and ls_clk, either lane 3 or 4
symbols ahead), fails on release 2.4's RTL with 238 mismatches and passes now.

A clean `make signoff THREADS=8` of commit 0c61248 from an empty build ran every stage, 14 own
check steps (14 passed) and the sign-off command: SIGNOFF PASS, 29 passed, in func_hs, func_ls,
scan_shift and scan_capture, with the record of release 2.4 judged. Its final DEF is the one that
the first run made in the project's home (SHA-256 93927737...). `make record` on that build wrote
this layout's figures to runs/signoff.csv (bda7b7c), and the release bars (`make release`)
then passed there: SIGNOFF PASS, 29 passed. The commits after bda7b7c change documents only. The
bench catches 28 of 30 and 19 of 20 mutants. Every pin, the outline and the abstract (apart from
SLVT implant obstructions) are those of release 2.1; the timing models, netlists, parasitics and
GDS are new. The ECOs of releases 1.2 and 2.1, which the layout no longer needs, are kept in
[eco/](eco/README.rst) with the commits at which they run.

- Release 2.4 (commit ffa7a90) repaired the deskew at a marker pair inside a running burst, which
  sent the symbols after the first lane's marker twice (run records
  [runs/repair-02.rst](runs/repair-02.rst) and [runs/release-2.4.rst](runs/release-2.4.rst)), on
  a new layout built the same way from its commit.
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
crossings; the abstract against 2.1's; the deskew repairs of releases 2.4 and 2.5 and the eight
repairs of release 2.3 with their bench tests; the back-pressure sweep at 1.0 and 1.15 GHz; the trigger-latency test on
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
- The bench plays marker pairs inside a running burst in two forms: pairs of dn bursts on ls_clk
  with valid low on both lanes between them and the skew changed, and bursts in both directions
  and on both clocks with close marker pairs at a lasting skew of 3 or 4 symbols. Not played:
  skew that changes between close marker pairs, valid gaps and bit offsets inside those bursts,
  up on the word clock at Rate B, a marker with a code error, skew beyond two words and a marker
  on one lane alone. A marker on one lane alone inside a burst is outside the PHY obligations,
  and the symbols after it can be lost or paired wrongly (interface specification, PHY
  interface). The bench's bursts with close marker pairs share one sequence-number state, and
  crc_err is read after each group of eight bursts. The bench's own lane pairing, which feeds its
  capture figures and trigger latency, clears a lane when its valid falls on that lane alone and
  does not end a burst on an alignment loss.
- Two weaknesses of the deskew at a marker pair inside a burst, seen in a unit simulation of the
  deskew outside the project (run record Repair 03) and not mended. A data symbol in the same
  word as the later lane's marker, ahead of it, is dropped with its partner, as the interface
  specification allows for symbols not yet paired, where the reference model pairs them. Where a
  marker directly follows the previous marker on one lane only, so the skew changes by a symbol
  between the two pairs, the next start can drop a data pair that still waited ahead of its
  markers (6 of 80 random draws of that form). The bench sends a filler ahead of every marker and
  plays neither.
- Mutant 0 of the default draw survives: it shows at the ports only through a start-of-burst
  marker whose second byte has a disparity error, whose outcome the interface specification does
  not state. There the RTL counts the marker and the error, and the reference model takes it as no
  marker (design review V10). Mutants 11 and 102 survive for the reasons in the plan's mutant
  table. The draw catches 28 of 30 and 19 of 20. Draws with other seeds were not run for
  this release.
- Back-pressure episodes from 400 cycles at 1.0 GHz and from 600 at 1.15 GHz are not measured:
  the case generator cannot predict which frames are refused at SOF. Command packets are lost from
  250 cycles on (interface specification, Order and back-pressure). The runs with one AFC a frame
  were not made on release 2.5's RTL, and the one with two 250-cycle episodes was last made on
  release 2.3's, because its episode times are not recorded.
- Logic power in the window is 17.193 mW (2.4: 17.146 mW), within the goal. Over the whole
  workload run it is 15.81 mW (2.4: 15.71), 69.85 mW in total (`make power-run` on the home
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
- The port-register skew is 32.4 ps against the limit of 43.5 ps (2.4: 35.3 ps), and the clock
  skew 55.6 ps against 80 ps (2.4: 55.2 ps).
- The capture test uses random patterns, not ATPG. It compares the captured bits, not the primary
  outputs. At-speed capture is not supported (integration notes, Test mode and scan).
- A frame read as 16 behind that an older frame's acceptance makes 17 behind takes a read and a
  write. A sender within its 16-frame window never sends such a frame; outside it, a later read
  can be refused (history port model, a variant).
- The size is 65,932 placed instances against the plan's first estimate of 50,000 (see the plan,
  section Size). TRIGGER_STAGES is 2, the plan's lowest.
- DRC runs on a sample of 66 of the die's 330 windows.
- The control-symbol type codes are this design's own assignment of the standard's fields and must
  be checked against the UniPro tables.
- The SRAMs have typical-only timing views and black-box layouts, so the timing of paths through
  them, the power and the IR drop are estimates. The IR drop takes the specification's SRAM power,
  which is stated at 1.0 GHz.

Figures below come from the clean sign-off run of release 2.5 (commit 0c61248) and the own
checks on its build (run record Release 2.5), unless the table says otherwise.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| core clock (speed grade) | period <= 1.0 ns; 2.0 goal 0.8695 ns | 0.8695 ns (1.15 GHz), ls_clk 3.478 ns | sign-off goals |
| setup, every mode at SS, 5% OCV, 3% uncertainty | slack >= 0 | +17.4 ps (func_hs and func_ls; 2.4 +20.5), +4.31 ns (scan_shift and scan_capture) | sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.5 ps (FF, every mode; 2.4 +8.4) | sign-off |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack |
| trace and trigger ports (0.45 / 0.4 / 0.55 ns outside) | slack >= 0 | held | sign-off slack |
| clock skew per domain | 80 ps | 55.6 ps (sign-off; 2.4 55.2); at most 51.0 ps (check-clocks) | sign-off, check-clocks |
| port-register skew | 5% of the period (43.5 ps) | 32.4 ps (2.4 35.3) | sign-off |
| insertion, core_clk and ring_clk | 350 ps | 287.2 ps and 184.6 ps, latest sink at SS | check-clocks |
| insertion through the clock muxes | 420 ps | 260.1 ps (wclk_dn), 223.2 ps (wclk_up), 283.8 ps (ls_clk) | check-clocks |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.701 ns (SS), 1.709 ns (TT), 1.713 ns (FF) | check-phases-routed |
| capture cycle on the routed netlist | every compared bit | 4 patterns at SS and FF, 0 mismatches | check-capture |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles in all 96 cases (Rate A, Rate B, func_ls), RTL and routed netlist | check-latency |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| the deskew repairs | each test fails on the release before, passes now | 2.5: fails on ffa7a90 (238 mismatches); 2.4: fails on b5bbe74 (8 mismatches); both pass | bench test=modes (run records Repair 03 and Repair 02) |
| the eight repairs of release 2.3 | each test fails on 2.2, passes now | 8 of 8 | bench (run record Repair 01) |
| back-pressure, one AFC for 16 frames | (specified) | frames whole to 250 cycles at 1.0 GHz and 400 at 1.15 GHz (RTL of 4babdde) | make backpressure |
| SLVT share | <= 35% (aim 25%) | 0.2% (LVT 9.8%; 2.4 4.2% and 5.5%) | check-vt |
| logic power in the traffic window (release 2.2 goal) | <= 17.879 mW (90% of 2.1's 19.866) | 17.193 mW (86.5%; 2.4 17.146); clock network 9.41 mW (estimate) | sign-off goals, power |
| total power in the window | not above 2.1's 73.944 mW | 71.27 mW (estimate; 2.4 71.23) | sign-off power |
| abstract against release 2.1 | identical but for SLVT implants | identical apart from whole-die SLVTN and SLVTP obstructions | check-abstract-2v1 |
| starting utilization | 54% | 54.4% on release 1.2's outline (-0.69% from the formula die) | check-floorplan |
| static IR drop | 3% | 1.40% (estimate) | sign-off |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off |
| outline (locked goal) | at most 32,361 um2, 1.5:1 | 219.13 x 146.07 um = 32,009 um2, pins as in 1.2 | sign-off |
| placed instances | about 50,000 (first estimate) | 65,932 (59,290 after synthesis), over the estimate | sign-off |
| clock gates | (not limited) | 2,763 of up to 7 bits | synthesis |
| spare cells | about 1% | 66 groups, 660 cells and 132 tie cells | place stage |
| coverage and mutants | 90% / 85% and 70% | 97.2% lines, 96.1% branches; 28 of 30, 19 of 20 mutants | sign-off |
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
