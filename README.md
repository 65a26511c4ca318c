# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.15 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for four modes (func_hs, func_ls,
scan_shift, scan_capture).

<img src="doc/floorplan.png" width="560" alt="floorplan of unipro_lce: macros, units, PLL keep-out and pin sides">

The routed layout of release 2.2 (drawn by `make ship-image` from the build of commit c0495b9) is in
[doc/layout.png](doc/layout.png).

## Status

Release 2.2 is a new base layout built from rtl/ and flow/ at release 2.1's speed grade, outline,
pins, modes and abstract, and it draws less logic power. It is a drop-in for 2.1: its abstract is
byte-identical to 2.1's (check-abstract-2v1), and every output port shows in every cycle what 2.1's
RTL shows, in all twelve bench runs (check-ports). Release 2.1's read rule of the history port,
made by ECO 03 on the 2.0 layout, now stands in rtl/, the reference model, the case generator and
tests/cases. Logic power (total less the macros) over the traffic window of the workload run falls
from 19.866 to 16.975 mW (85.4%, goal at most 90%), and total power from 73.94 to 71.05 mW (run
records [runs/power-01.rst](runs/power-01.rst) and [runs/release-2.2.rst](runs/release-2.2.rst)).
The saving comes from register enables in the decoders and reassembly units, clock gates of up to
7 bits (2,678 against 2,835), which shrink the clock tree from 721 to 592 buffers, and an LVT to
RVT recovery after routing.

Release 2.2's layout and sign-off inputs are those of commit f715301 (the layout was built from
c0495b9, 3925e08 adds its record figures and f715301 changes only a bad-input test); the commits
after it change documents only. `make record` on the build of that layout gave SIGNOFF PASS in four
modes (28 passed, lock and goals judged, the logic power goal among them), and `make release` on
the same build gave SIGNOFF PASS (29 passed, record judged). The clean `make signoff THREADS=8` of
f715301, in a fresh clone beside the home (so that lock is judged) with an empty build folder,
rebuilt every stage (its final DEF equal to the record build's, SHA-256 dcaf23b1...), passed all 15
own check steps, the bad inputs included, and gave SIGNOFF PASS in four modes (29 passed; lock,
goals and record judged); the recovery changed no clock net (report-clock-nets). CI (.ci/run in a fresh
clone with an empty HOME) passed at 6e96cea (5 passed, 0 failed, 11 minutes).
[signoff/pending](signoff/pending) is empty.

- Release 2.1 (commit 09a3c5a, tag v2.1) is release 2.0's layout with ECO 03. `git checkout
  09a3c5a` and `make signoff` there builds the 2.0 layout, makes ECO 03 on it and judges it; its
  rebuild in a clone with an empty build folder in this release gave SIGNOFF PASS (29 passed, lock
  not applicable outside the project's home, record 20 of 20) and passed its 14 own check steps.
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
crossings; the abstract against 2.1's; every port against 2.1's RTL; the replay check after a peer
AFC in both directions; the trigger-latency test on the RTL and the routed netlist; the
clock-switch phase test on the routed netlist at SS, TT and FF; the four-state reset test, the scan
shift through all 8 chains and the capture test; the hand-off views in four modes with their
checks; each own check's bad input; the protocol models, with the 2.1 read rule passing and the
2.0 rule failing.

Open, none of them a sign-off item:

- Mutant 93 of the sign-off draw survives: the down decoder's first-stage enable stuck at 0 for
  the timestamp register stops the record timestamps, which the locked bench does not compare. Its
  test waits until the bench lock is lifted. With seeds 1 and 2 the draws catch 25 and 22 of 30
  (bar 26 for the sign-off draw), with the same survivors as release 2.1's RTL.
- The power measures were measured together, not one by one; a layout with the RTL enables alone
  stopped at the scan-enable stage and was not built again. A first layout with 8-bit gates and
  the trace output registers on multiplexers lost 0.19 mW on those registers and moved the timing
  models 10 ps off flat timing on trace_ready, and was withdrawn (run record Power 01).
- No coarse clock gates: about 0.1 mW more could come off the tree above the register bank's
  gates, which never open in the window.
- The leakage recovery saves little at TT (logic leakage 0.025 mW; the macros leak 1.16 mW).
- The residual of the 2.1 read rule: a frame whose EOF meets an occupied write buffer and that a
  peer AFC makes a replay before its verdict is still flagged without replay_mismatch, unless a
  write of its own entry reaches it (interface specification, where requests meet). The bench
  plays the one-cycle-after-a-write form and spaces the two retransmissions three cycles apart; the
  two-cycle sequence is checked in the reference model's self-test only.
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
- The size is 64,661 placed instances against the plan's first estimate of 50,000 (see the plan,
  section Size). TRIGGER_STAGES is 2, the plan's lowest.
- DRC runs on a sample of 66 of the die's 330 windows.
- The control-symbol type codes are this design's own assignment of the standard's fields and must
  be checked against the UniPro tables.
- The SRAMs have typical-only timing views and black-box layouts, so the timing of paths through
  them, the power and the IR drop are estimates. The IR drop takes the specification's SRAM power,
  which is stated at 1.0 GHz.

Figures below come from the record run of release 2.2's layout and the own checks on its build,
unless the table says otherwise.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| core clock (speed grade) | period <= 1.0 ns; 2.0 goal 0.8695 ns | 0.8695 ns (1.15 GHz), ls_clk 3.478 ns | sign-off goals |
| setup, every mode at SS, 5% OCV, 3% uncertainty | slack >= 0 | +18.4 ps (func_hs and func_ls; 2.1 +26.7), +4.30 ns (scan_shift and scan_capture) | sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.7 ps (FF, every mode; 2.1 +10.5) | sign-off |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack |
| trace and trigger ports (0.45 / 0.4 / 0.55 ns outside) | slack >= 0 | held | sign-off slack |
| clock skew per domain | 80 ps | 53.2 ps (sign-off); at most 42.7 ps (check-clocks) | sign-off, check-clocks |
| port-register skew | 5% of the period (43.5 ps) | 26.5 ps | sign-off |
| insertion, core_clk and ring_clk | 350 ps | 283.5 ps and 188.0 ps (2.1: 304.8 and 202.4) | check-clocks |
| insertion through the clock muxes | 420 ps | 262.9 ps (wclk_dn), 217.3 ps (wclk_up), 275.3 ps (ls_clk) | check-clocks |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.702 ns (SS), 1.708 ns (TT), 1.713 ns (FF) | check-phases-routed |
| capture cycle on the routed netlist | every compared bit | 4 patterns at SS and FF, 0 mismatches | check-capture |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles in all 96 cases (Rate A, Rate B, func_ls), RTL and routed netlist | check-latency |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| SLVT share | <= 35% (aim 25%) | 0% (LVT 12.5%) | check-vt |
| logic power in the traffic window (release 2.2 goal) | <= 17.879 mW (90% of 2.1's 19.866) | 16.975 mW (85.4%); clock network 9.24, registers 5.36, other logic 2.37 mW (estimate) | sign-off goals, power |
| logic power over the whole workload run | below 2.1's 18.589 mW | 15.642 mW (84.1%); total 69.688 mW against 72.635 (estimate) | make power-run |
| total power in the window | not above 2.1's 73.944 mW | 71.052 mW (estimate) | sign-off power |
| ports against release 2.1 | every output, every cycle | 12 runs, 0 mismatches | check-ports |
| abstract against release 2.1 | byte-identical | identical (SHA-256 18d1cf46...) | check-abstract-2v1 |
| starting utilization | 54% | 53.8% on release 1.2's outline (+0.29% from the formula die) | check-floorplan |
| static IR drop per rail | 3% | 1.29% VDD, 1.40% VSS (estimate) | sign-off |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off |
| outline (locked goal) | at most 32,361 um2, 1.5:1 | 219.13 x 146.07 um = 32,009 um2, pins as in 1.2 | sign-off |
| placed instances | about 50,000 (first estimate) | 64,661 (58,310 after synthesis), over the estimate | sign-off |
| clock gates | (not limited) | 2,678 of up to 7 bits (2.1: 2,835) | synthesis, power census |
| spare cells | about 1% | 66 groups, 660 cells and 132 tie cells | place stage |
| coverage and mutants | 90% / 85% and 70% | 97.2% lines, 96.1% branches; 29 of 30, 18 of 20 | sign-off |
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
| `make model` | model-checks the link protocol and the history port, with the 2.0 read rule that must fail (outside CI, about 7 minutes at 4 threads) |
| `make synth`, `floorplan`, `gp`, `place`, `scan-enable` | the flow through detailed placement and the scan_en tree |
| `make cts`, `route`, `finish`, `eco-repair`, `vt-recover` | clock trees, routing, the GDS, the ECO stage, and the leakage recovery that gives the layout that ships (build/flow/vt) |
| `make timing`, `report-classes` | the placed layout's slack by mode; setup by class of logic and the port paths |
| `make views` | the hand-off views of the released layout in four modes at three corners |
| `make checks`, `make checks-routed` | the own checks on the netlist and on the routed layout |
| `make check-capture`, `check-capture-bad` | load, capture and unload on the routed netlist with SS and FF delays; the same with one flop's clock made late, which must fail |
| `make check-ports`, `check-ports-bad` | every output of the RTL against release 2.1's, in every bench run; the same with the trace output register changed, which must fail |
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
