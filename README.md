# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.15 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for four modes (func_hs, func_ls,
scan_shift, scan_capture).

<img src="doc/floorplan.png" width="560" alt="floorplan of unipro_lce: macros, units, PLL keep-out and pin sides">

The routed layout of release 2.1 (drawn by `make ship-image` from the build of commit 17fa63c) is in
[doc/layout.png](doc/layout.png).

## Status

Release 2.1 is release 2.0's layout with one functional fix, ECO 03: a frame that is not a replay
at its EOF now also reads its history entry while the write buffer is empty, so that a peer AFC
applied before its verdict no longer lets a corrupted retransmission pass as a clean replay (run
record [runs/eco-03.rst](runs/eco-03.rst)). rtl/ and flow/ stay as release 2.0 built them; the RTL
change, the reference model and case generator changes and the new bench cases are patches in
[eco/](eco/) that make applies to a copy. `make signoff` builds the 2.0 layout, checks its DEF
against eco/start.sha256, and makes ECO 03 on it: the new logic found from the registers and macro
pins that it feeds, the ECO nets routed alone with every other net held, and their wiring spliced
into the 2.0 DEF. Three spare-gate recipes missed setup on the down direction's read path, so the
fix places four cells (an OA21x2, an AO21x2, an INVx1 and a filler) beside the two read-decision
gates: **release 2.1 is not metal-only**. The outline, pins, clock trees, abstract (byte-identical
LEF) and every net but the nine ECO nets are 2.0's, and the wiring changes on M1 to M4 only
(run record [runs/release-2.1.rst](runs/release-2.1.rst)).

Release 2.1's layout and sign-off inputs are those of commit 1d0390f; the commits after it change
documents only. The clean `make signoff THREADS=8` of 1d0390f, build/ empty, rebuilt every stage
(the ECO's final DEF equal to the record run's), passed every own check (14 steps, the bad-input
runs included) and gave SIGNOFF PASS in four modes (30 passed, lock, frozen, goals and record
judged). `make release` on that build gave SIGNOFF PASS (30 passed, record 20 of 20), and CI passed at 1d0390f.
[signoff/pending](signoff/pending) is empty.

- Release 2.0 (commit 8b37ba4, tag v2.0) is the 1.15 GHz grade on a new base layout. `git checkout
  8b37ba4` and `make signoff` there builds and judges it; its rebuild in a clone with an empty build
  folder gave SIGNOFF PASS (28 passed, lock not applicable outside the project's home), and its
  final DEF has the hash in eco/start.sha256.
- Release 1.2 (commit ec768ea) is release 1.0's layout at 1.0 GHz with ECO 01 and ECO 02, release
  1.1 is commit 0c9e9cd and release 1.0 commit fdc7dbb, each built the same way from its own commit.
  The tags name these commits in the repository where they were made; a clone may not carry them.

Closed: setup and hold in func_hs, func_ls, scan_shift and scan_capture at SS, TT and FF with
extracted parasitics and 5% OCV at the 1.15 GHz grade (goal period_core_clk_ns <= 0.8695); the
scan_en net to every SE pin and clock-gate test enable; the PHY input windows and the other port
budgets; skew, insertion, port-register skew and clock slew; slew, load and port buffers;
placement, routing with no violation, DRC and LVS; static IR drop on both rails; equivalence of the
ECO netlist with the patched RTL and its synthesis; the frozen table against the 2.0 layout (ports,
pins, pin order, outline, placement, clock tree, and V4 to M9); gate-level simulation; coverage,
mutants and crossings; the replay check after a peer AFC in both directions, failing on the 2.0
RTL and passing on 2.1; the trigger-latency test on the RTL and the routed netlist; the
clock-switch phase test on the routed netlist at SS, TT and FF; the four-state reset test, the scan
shift through all 8 chains and the capture test; the hand-off views in four modes with their
checks; each own check's bad input, the splice's included; the protocol models, with the 2.1 read
rule passing and the 2.0 rule failing.

Open, none of them a sign-off item:

- Release 2.1 is not metal-only (see above). No spare gate is used; all 66 groups stay free.
- The residual of the new rule: a frame whose EOF meets an occupied write buffer (the cycle after
  any verdict that writes, and while writes queue or replays read) and that a peer AFC makes a
  replay before its verdict is still flagged without replay_mismatch, unless a write of its own
  entry reaches it (interface specification, where requests meet). The bench plays the
  one-cycle-after-a-write form; longer occupancy is reached only by the model.
- The bench cases space the two retransmissions three cycles apart, not two, to leave a margin
  for the AFC; the two-cycle sequence is checked in the reference model's selftest only.
- The frozen table's `layers` key names the layers that are held (V4 to M9), as the sign-off
  command reads it; the layers that change (M1 to M4, V1 to V3) are named in the run record.
- The views and own checks of 2.1 take parasitics extracted from the database read back from the
  spliced DEF, which gives the unchanged clock nets more resistance than 2.0's routing-session
  extraction: check-clocks reads core_clk insertion 304.8 ps against 298.1 ps. Sign-off, which
  extracts both from their DEFs, gives equal clock arrivals.
- scan_capture is not among the locked limits' modes; its entries stand in the sign-off
  configuration only.
- The shortest clock-switch phase is 1.702 ns at SS, 2 ps over the specification's 1.7 ns.
- The 250-cycle back-pressure episode of the directed bench run does not overflow the trace queue
  at 1.15 GHz (100% capture), so that window shows no losses.
- The capture test uses random patterns, not ATPG. It compares the captured bits, not the primary
  outputs. At-speed capture is not supported (integration notes, Test mode and scan).
- A frame read as 16 behind that an older frame's acceptance makes 17 behind takes a read and a
  write. A sender within its 16-frame window never sends such a frame; outside it, a later read
  can be refused (history port model, a variant).
- The size is 65,101 placed instances against the plan's first estimate of 50,000 (see the plan,
  section Size). TRIGGER_STAGES is 2, the plan's lowest.
- Mutant survivors: one in each set of the sign-off draw (29 of 30 and 19 of 20 caught), the same
  two as in 1.x and 2.0, each unreachable by any input within the specification.
- DRC runs on a sample of 66 of the die's 330 windows; the ECO's finish stage checks the design
  rules over every ECO net's area.
- The control-symbol type codes are this design's own assignment of the standard's fields and must
  be checked against the UniPro tables.
- The SRAMs have typical-only timing views and black-box layouts, so the timing of paths through
  them, the power and the IR drop are estimates. The IR drop takes the specification's SRAM power,
  which is stated at 1.0 GHz.

Figures below come from the sign-off run of commit 17fa63c, whose layout and figures the clean run
of 1d0390f repeats, and the own checks on its build, unless the table says otherwise.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| core clock (speed grade) | period <= 1.0 ns; 2.0 goal 0.8695 ns | 0.8695 ns (1.15 GHz), ls_clk 3.478 ns | sign-off goals |
| setup, every mode at SS, 5% OCV, 3% uncertainty | slack >= 0 | +26.7 ps (func_hs and func_ls), +4.33 ns (scan_shift and scan_capture) | sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.5 ps (FF, every mode) | sign-off |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack |
| trace and trigger ports (0.45 / 0.4 / 0.55 ns outside) | slack >= 0 | trig_out +83.4 ps, trace_ready +38.5 ps (SS) | sign-off |
| clock skew per domain | 80 ps | 42.3 ps (sign-off); at most 38.6 ps (check-clocks) | sign-off, check-clocks |
| port-register skew | 5% of the period (43.5 ps) | 22.7 ps | sign-off |
| insertion, core_clk and ring_clk | 350 ps | 304.8 ps and 202.4 ps | check-clocks |
| insertion through the clock muxes | 420 ps | 256.4 ps (wclk_dn), 220.7 ps (wclk_up), 287.2 ps (ls_clk) | check-clocks |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.702 ns (SS), 1.708 ns (TT), 1.711 ns (FF); ls_clk phases at least 1.729 ns | check-phases-routed |
| scan_en to the SE pins in scan_capture (scan port budget) | slack >= 0 | hold +271.2 ps (SS), +149.7 ps (FF); 585 buffers in 4 levels below a port buffer | sign-off |
| capture cycle on the routed netlist | every compared bit | 4 patterns at SS and FF, 19,598 to 19,751 bits compared each, 0 mismatches | check-capture |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles in all 96 cases (Rate A, Rate B, func_ls), RTL and routed netlist | check-latency |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| SLVT share | <= 35% (aim 25%) | 0% (LVT 11.1%) | check-vt |
| replay check after a peer AFC (release 2.1) | every replay with a reference compared, but the stated residual | bench replays run passes on 2.1 and fails on the 2.0 RTL in both directions; history port model passes, its 2.0 variant fails | bench, eco-bench-2v0, make model |
| ECO 03 against the 2.0 layout | frozen | 3 cells added (and a filler), 0 moved or removed, 9 nets rerouted, 0 other nets and 0 clock nets changed, V4 to M9 unchanged, LEF identical | sign-off frozen, splice, report-clock-nets |
| starting utilization | 54% | 53.9% on release 1.2's outline (+0.24% from the formula die) | check-floorplan |
| static IR drop per rail | 3% | 1.29% VDD, 1.40% VSS (estimate) | sign-off |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off |
| outline (locked goal) | at most 32,361 um2, 1.5:1 | 219.13 x 146.07 um = 32,009 um2, pins as in 1.2 | sign-off |
| placed instances | about 50,000 (first estimate) | 65,101 (58,575 after synthesis of the patched RTL), over the estimate | sign-off |
| spare cells | about 1% | 66 groups, 660 cells and 132 tie cells, none used by ECO 03 | place stage, ECO stage |
| power at the workload | (not limited) | 72.6 mW, estimate | sign-off |
| coverage and mutants | 90% / 85% and 70% | 97.2% lines, 96.0% branches; 29 of 30, 19 of 20 | sign-off |
| hand-off views, four modes | checked | models against flat timing, fast < typical < slow, abstract and stand-in pass | views-checks |

## Build and test

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests (release 2.0's and the patched copy's), the case
generator's bad input and the patched cases against the patched generator, lint, the sign-off
groups lock, design, bench, coverage and mutants, the flow through placement with its equivalence
proof, early sign-off and floorplan check, then the floorplan check against its planted faults.
It ends with a line of passed and failed steps. Other targets:

| target | what it does |
|---|---|
| `make cases`, `cases-bad` | regenerates `tests/cases/` from the reference model at the core period; the generator refusing a misplaced episode |
| `make model` | model-checks the link protocol and the history port, with the 2.0 read rule that must fail (outside CI, about 7 minutes at 4 threads) |
| `make synth`, `floorplan`, `gp`, `place`, `scan-enable` | the flow through detailed placement and the scan_en tree |
| `make cts`, `route`, `finish`, `eco-repair` | clock trees, routing, the GDS, and the ECO stage that gives the 2.0 layout (build/flow/eco) |
| `make eco-design`, `eco-resynth`, `eco03` | the patched copy of the RTL, model, generator and cases; its synthesis for the equivalence proof; ECO 03 on the 2.0 layout, the layout that ships (build/eco03) |
| `make eco-cases-check`, `eco-splice-bad`, `eco-bench-2v0`, `eco-frozen` | the patched cases against the patched generator; the splice stopping on a rerouted clock net; the new cases failing on the 2.0 RTL; the frozen table from the splice report |
| `make timing`, `report-classes` | the placed layout's slack by mode; setup by class of logic and the port paths |
| `make views` | the hand-off views of the released layout in four modes at three corners |
| `make checks`, `make checks-routed` | the own checks on the netlist and on the routed layout |
| `make check-capture`, `check-capture-bad` | load, capture and unload on the routed netlist with SS and FF delays; the same with one flop's clock made late, which must fail |
| `make check-latency-bad`, `check-phases-bad`, `check-scan-bad`, `check-floorplan-bad` | each own check on a bad input, which must fail for the planted reason |
| `make views-checks` | the hand-off views against flat timing, the DEF and the GDS, a top-level stand-in, and the corner order of the timing models |
| `make report-paths`, `make report-hold`, `report-capture` | the worst paths of the last sign-off run, the hold buffers by class, scan_capture against scan_shift |
| `make floorplan-picture`, `ship-image` | draw `doc/floorplan.png` and `doc/layout.png` |
| `make signoff` | every stage from a clean checkout to the released layout and its views, the own checks, then the sign-off command; only SIGNOFF PASS counts |
| `make record` | the sign-off command with its figures written to runs/signoff.csv, for a change meant to move them |
| `make release` | the sign-off command's release bars on that layout |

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
| [eco/](eco/) | the release 2.1 patches (RTL, reference model and generator, replay cases) and the ECO 03 scripts |
| [murphi/README.rst](murphi/README.rst) | the protocol models and what they leave out |
