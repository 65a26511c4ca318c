# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.0 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for four modes (func_hs, func_ls,
scan_shift, scan_capture).

<img src="doc/floorplan.png" width="560" alt="floorplan of unipro_lce: macros, units, PLL keep-out and pin sides">

The routed layout of release 1.2 (run ECO 02, drawn by `make eco-image`) is in [doc/layout.png](doc/layout.png).

## Status

Release 1.2 is commit ec768ea (tag v1.2). It completes the test mode: a fourth mode,
scan_capture, in sign-off and in the hand-off views, with scan_en free and timed to every SE pin;
ECO 02 on the release 1.1 layout, which replaces the scan_en net's repair tree with a balanced
tree of 586 buffers in 5 levels and moves the word clock onto the faster input pin of each
clock-switch cell; an own capture test (`make check-capture`, with `check-capture-bad`); and the
integration notes' test section rewritten (run records [runs/capture-01.rst](runs/capture-01.rst)
and [runs/eco-02.rst](runs/eco-02.rst)). Later commits add run records, notes, the layout
picture and a report target (`make report-clock-nets`), and give each make run its own copy of
the patched RTL. None of them changes an input of the layout or of sign-off: the clean `make
signoff` of commit a1b6464 gave every sign-off figure of the release run unchanged. Commit c8d8f02
adds a view check, the corner order of the timing models ([runs/views-02.rst](runs/views-02.rst)).
`make signoff THREADS=8` of that commit, from an empty build folder, passed every own check
(views-checks 8 of 8) and gave SIGNOFF PASS in four modes (30 passed in the project's home, lock,
frozen and record judged), with the release run's figures.

`make signoff` builds 1.0, ECO 01 (checked against `eco/eco01.sha256`) and ECO 02 in build/eco2.
The clean `make signoff THREADS=8` of commit ec768ea, build/ empty, passed every own check (7 of
7) and gave SIGNOFF PASS in four modes (30 passed, lock, frozen and record judged); an earlier
clean run of commit c7662fc gave the same figures. `make release` passed the release bars (commit
aff1597) and CI passed (commits aff1597, a1b6464 and c8d8f02) ([runs/release-1.2.rst](runs/release-1.2.rst)). [signoff/pending](signoff/pending) is
empty. The locked limits name three modes, so scan_capture's clock and port entries stand in the
sign-off configuration (see the plan).

- Release 1.1 (commit 0c9e9cd, tag v1.1) is release 1.0's layout with a functional ECO that fixes
  skipped history reads: data frames without payload that follow each other closely made the
  decoder skip the history reads of later frames, so their replays went unchecked. The fix is a
  patch of the RTL in [eco/](eco/), laid onto the routed 1.0 database by `make eco` (run record
  [runs/eco-01.rst](runs/eco-01.rst)). `git checkout v1.1` and `make signoff` there builds and
  judges it.
- Release 1.0 (commit fdc7dbb, tag v1.0): `git checkout v1.0` and `make signoff` there; `make
  start` at this commit builds the same layout without judging it (its DEF's SHA-256 is in
  `eco/start.sha256`).
- `rtl/` and the flow stay at 1.0 (RTL frozen at commit fe3ef7b): changes go through the ECO
  stages with patches in eco/.

Closed: setup and hold in func_hs, func_ls, scan_shift and scan_capture at SS, TT and FF with
extracted parasitics and 5% OCV; the scan_en net to every SE pin and clock-gate test enable; the
PHY input windows and the other port budgets; skew, insertion and clock slew; slew, load and port
buffers; placement, routing with no violation, DRC and LVS; static IR drop on both rails; the
frozen layout of release 1.1 (ports, pins, pin order, outline, placement, clock tree);
equivalence with the resynthesized netlist and with the patched RTL; gate-level simulation;
coverage, mutants and crossings; the trigger-latency test on the RTL and the ECO netlist; the
clock-switch phase test on the routed netlist at SS, TT and FF; the four-state reset test, the
scan shift through all 8 chains and the capture test; the hand-off views in four modes with their
checks against flat timing, the DEF and the GDS, and a top-level stand-in; the protocol models,
including the history port with frames without payload.

Open, none of them a sign-off item:

- scan_capture is not among the locked limits' modes; its entries stand in the sign-off
  configuration only.
- The capture test uses random patterns, not ATPG. It compares the captured bits, not the primary
  outputs, and its simulator reports timing checks without making outputs unknown. At-speed
  capture is not supported (integration notes, Test mode and scan).
- A peer AFC applied between a frame's EOF and its verdict that moves the expected FSN past the
  frame leaves that replay unchecked (interface specification, where requests meet). The link's
  own AFC for a frame comes far later; only an AFC for an earlier copy of the FSN can do this. The
  history port model reaches the case; no bench run builds it.
- A frame read as 16 behind that an older frame's acceptance makes 17 behind takes a read and a
  write. A sender within its 16-frame window never sends such a frame; outside it, a later read
  can be refused (history port model, a variant).
- The worst setup paths run through the history port's logic into the history macros' address
  pins (+48.2 ps, against +90.1 ps at 1.0). Setup is met with the specification's margins.
- The size is 65,092 placed instances against the plan's first estimate of 50,000. The
  formatter's descriptor queues (5,120 flip-flops) and the 2,835 inferred clock gates were not in
  the estimate (see the plan, section Size). TRIGGER_STAGES is 2, the plan's lowest.
- Mutant survivors: one in each set of the sign-off draw (29 of 30 and 19 of 20 caught), each
  unreachable by any input within the specification, listed in the plan with reasons.
- Back-pressure tolerance with AFCs that acknowledge 16 frames: 98.4% capture with trace_ready low
  for 10 cycles, 97.4% for 40 and 62.5% for 250 (bench test=directed). The interface
  specification states it as a limit.
- DRC runs on a sample of 66 of the die's 330 windows. On the 1.2 layout (run of commit c8d8f02)
  four more draws (seeds 1 to 4) passed as well; draws may overlap, so not every window is known
  to have been checked.
- The control-symbol type codes are this design's own assignment of the standard's fields and must
  be checked against the UniPro tables.
- The SRAMs have typical-only timing views and black-box layouts, so the timing of paths through
  them, the power and the IR drop are estimates.

Figures below come from the clean `make signoff` of commit ec768ea (run ECO 02's layout),
unless the table says otherwise.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| setup, every mode at SS, 5% OCV, 3% uncertainty | slack >= 0 | +48.2 ps (func_hs and func_ls), +4.33 ns (scan_shift and scan_capture) | sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps (FF, every mode) | sign-off |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack |
| clock skew per domain | 80 ps | 60.7 ps (sign-off); at most 38.6 ps per functional domain, 55.3 ps in scan_shift (check-clocks) | sign-off, check-clocks |
| insertion, core_clk and ring_clk | 350 ps | 292.7 ps and 193.7 ps | check-clocks |
| insertion through the clock muxes | 420 ps | 265.1 ps (wclk_dn), 225.5 ps (wclk_up), 295.6 ps (ls_clk) | check-clocks |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.702 ns (SS), 1.709 ns (TT), 1.712 ns (FF), routed netlist with delays from propagated clocks | check-phases-routed |
| scan_en to the SE pins in scan_capture (scan port budget) | slack >= 0 | hold +265.9 ps (SS), +153.0 ps (FF); 586 buffers in 5 levels, slew at most 243 ps (SS) | report-capture, sign-off |
| capture cycle on the routed netlist | every compared bit | 4 patterns at SS and FF, 19,534 to 19,687 bits compared each, 0 mismatches | check-capture |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles in all 96 cases (Rate A, Rate B, func_ls, 0 to 5 fillers before the CRC), patched RTL and ECO netlist | check-latency |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| replays checked, frames without payload at one pair a cycle | every one | every one (60 missed on the 1.0 RTL) | bench test=replays, RTL and ECO netlist |
| SLVT share | <= 35% | 0% | check-vt |
| starting utilization | 54% | 54.0% by the plan's formula | check-floorplan (the start's floorplan) |
| static IR drop per rail | 3% | 1.18% VDD, 1.27% VSS (estimate) | sign-off |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off |
| outline (locked goal) | at most 32,361 um2, 1.5:1 | 219.13 x 146.07 um = 32,009 um2 | sign-off |
| placed instances | about 50,000 (first estimate) | 65,092 (58,377 after synthesis), over the estimate | sign-off |
| power at the workload | (not limited) | 66.6 mW, estimate | sign-off |
| coverage and mutants | 90% / 85% and 70% | 97.2% lines, 96.0% branches; 29 of 30, 19 of 20 | sign-off |
| hand-off views, four modes | checked | models within 0.9 ps of flat timing, fast < typical < slow in every delay and period, abstract and stand-in pass | views-checks |

## Build and test

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, and on the patched RTL lint, the sign-off groups lock,
design, bench, coverage and mutants, the flow through global placement with its equivalence
proof, early sign-off and floorplan check; then the floorplan check against its planted faults. It ends with a line of
passed and failed steps. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | model-checks the link protocol and the history port (outside CI, about 10 minutes) |
| `make synth`, `floorplan`, `gp`, `place` | the flow through detailed placement |
| `make cts`, `route`, `finish` | clock trees, routing and the GDS of the flow's own layout |
| `make start` | the 1.0 layout in build/start, checked against the SHA-256 of its DEF |
| `make eco-rtl`, `resynth`, `eco` | the patched RTL, its synthesis and the functional ECO on the start, in build/eco |
| `make eco2` | the scan_en tree and clock-switch pins of ECO 02 on the ECO 01 layout, in build/eco2 |
| `make views`, `eco-repair` | the hand-off views of the released layout in four modes at three corners; a repair-only round on the flow's own layout |
| `make checks`, `make checks-routed` | the own checks on the netlist and on the routed layout |
| `make check-capture`, `check-capture-bad` | load, capture and unload on the routed netlist with SS and FF delays; the same with one flop's clock made late, which must fail |
| `make views-checks` | the hand-off views against flat timing, the DEF and the GDS, and a top-level stand-in; the corner order of the timing models ([runs/views-02.rst](runs/views-02.rst)) |
| `make report-paths`, `make report-hold` | the worst paths of the last sign-off run, the hold buffers by class |
| `make report-capture`, `report-clock-nets` | scan_capture against scan_shift and the scan_en net; the clock nets that ECO 02 rewired, with the arrival change at their sinks |
| `make floorplan-picture`, `eco-image` | draw `doc/floorplan.png` from the flow's final DEF and `doc/layout.png` from the released layout's |
| `make signoff` | every stage from a clean checkout to the released layout and its views, the own checks, then the sign-off command; only SIGNOFF PASS counts |
| `make record` | the sign-off command with its figures written to runs/signoff.csv, for a change meant to move them |
| `make release` | the sign-off command's release bars on that layout |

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
