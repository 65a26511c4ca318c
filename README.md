# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.0 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for three modes (func_hs, func_ls,
scan_shift).

<img src="doc/floorplan.png" width="560" alt="floorplan of unipro_lce: macros, units, PLL keep-out and pin sides">

The routed layout is in [doc/layout.png](doc/layout.png).

## Status

The block is **signed off** and released as 1.0. `make signoff` from a clean checkout of commit
692c5c2 (run route 11 in [runs/](runs/)) built every stage to the GDS and the hand-off views,
passed every own check and the view checks, and gave SIGNOFF PASS. Release 1.0 is commit
fdc7dbb, which differs from it only in the testbench and its cases, the reference model and
documents. Its clean `make signoff` built the same layout (an identical final DEF), again gave
SIGNOFF PASS, and `make release` passed the release bars
([runs/release-1.0.rst](runs/release-1.0.rst)). [signoff/pending](signoff/pending) is empty.

- Closed: setup and hold in func_hs, func_ls and scan_shift at SS, TT and FF with extracted
  parasitics and 5% OCV; the PHY input windows and the other port budgets; skew, insertion and
  clock slew; slew, load and port buffers; placement, routing with no violation, DRC and LVS;
  static IR drop on both rails; equivalence with the RTL; gate-level simulation; coverage,
  mutants and crossings; the trigger-latency test on the RTL and the netlist; the clock-switch
  phase test on the routed netlist at SS, TT and FF; the four-state reset test and the scan shift
  through all 8 chains on the stitched and the routed netlist; the hand-off views with their
  checks against flat timing, the DEF and the GDS, and a top-level stand-in.
- Open, none of them a sign-off item:
  - The size is 64,947 placed instances against the plan's first estimate of 50,000. The
    formatter's descriptor queues (5,120 flip-flops) and the 2,835 inferred clock gates were not
    in the estimate (see the plan, section Size). TRIGGER_STAGES is 2, the plan's lowest.
  - Mutant survivors: one in each set of the sign-off draw (29 of 30 and 19 of 20 caught), each
    unreachable by any input within the specification, listed in the plan with reasons.
  - Back-pressure tolerance with AFCs that acknowledge 16 frames: 98.4% capture with trace_ready
    low for 10 cycles, 97.4% for 40 and 62.5% for 250 (bench test=directed). The interface
    specification states it as a limit.
  - DRC runs on a sample of 66 of the die's 330 windows. The default draw and four more
    (seeds 1 to 4) passed on the release layout; draws may overlap, so not every window is
    known to have been checked.
  - Two data frames without payload that end on consecutive cycles on one direction: the
    decoder can then skip the history read of the second (when its write buffer is full with a
    verdict due), so a replay of that frame gets no mismatch check (interface specification,
    where requests meet). No run builds the case.
  - The control-symbol type codes are this design's own assignment of the standard's fields and
    must be checked against the UniPro tables.
- The SRAMs have typical-only timing views and black-box layouts, so the timing of paths through
  them, the power and the IR drop are estimates.
- The RTL is frozen at commit fe3ef7b: later changes go through the ECO stage with a patch in
  eco/.

Figures below come from run route 11 (commit 692c5c2), whose layout release 1.0 rebuilt
unchanged, unless the table says otherwise.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| setup, all three modes at SS, 5% OCV, 3% uncertainty | slack >= 0 | +90.1 ps (func_hs and func_ls), +4.33 ns (scan_shift) | sign-off, route 11 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps (FF) | sign-off, route 11 |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack, route 11 |
| clock skew per domain | 80 ps | 61.9 ps (sign-off); at most 40.2 ps per functional domain, 57.6 ps in scan_shift (check-clocks) | route 11 |
| insertion, core_clk and ring_clk | 350 ps | 289.0 ps and 193.6 ps | check-clocks, route 11 |
| insertion through the clock muxes | 420 ps | 263.1 ps (wclk_dn), 223.8 ps (wclk_up), 297.2 ps (ls_clk) | check-clocks, route 11 |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.701 ns (SS), 1.706 ns (TT), 1.712 ns (FF), routed netlist with extracted delays | check-phases-routed, route 11 |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles in all 96 cases (Rate A, Rate B, func_ls, 0 to 5 fillers before the CRC), RTL and netlist | check-latency, route 11 |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| SLVT share | <= 35% | 0% (RVT 89.6%, LVT 10.4%) | check-vt, route 11 |
| starting utilization | 54% | 54.0% by the plan's formula | check-floorplan |
| static IR drop per rail | 3% | 1.17% VDD, 1.27% VSS (estimate) | sign-off, route 11 |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off, route 11 |
| outline (locked goal) | at most 32,361 um2, 1.5:1 | 219.13 x 146.07 um = 32,009 um2 | sign-off, route 11 |
| placed instances | about 50,000 (first estimate) | 64,947 (59,316 after synthesis), over the estimate | sign-off, route 11 |
| power at the workload | (not limited) | 66.5 mW, estimate | sign-off, route 11 |
| coverage and mutants | 90% / 85% and 70% | 96.8% lines, 95.1% branches; 29 of 30, 19 of 20 | sign-off, release 1.0 (fdc7dbb) |
| hand-off views | checked | models within 0.8 ps of flat timing, abstract and stand-in pass | views-checks, route 11 |

## Build and test

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, lint, the sign-off groups lock, design, bench, coverage
and mutants, the flow through global placement with its equivalence proof, early sign-off and
floorplan check, and the floorplan check against its planted faults. It ends with a line of
passed and failed steps. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | model-checks the link protocol (outside CI, about 6 minutes) |
| `make synth`, `floorplan`, `gp`, `place` | the flow through detailed placement |
| `make cts`, `route`, `finish`, `eco`, `views` | clock trees, routing, GDS, the ECO round and the hand-off views |
| `make checks`, `make checks-routed` | the own checks on the netlist and on the routed layout |
| `make views-checks` | the hand-off views against flat timing, the DEF and the GDS, and a top-level stand-in |
| `make report-paths`, `make report-hold` | the worst paths of the last sign-off run, the hold buffers by class |
| `make floorplan-picture` | draws `doc/floorplan.png` from the final DEF |
| `make signoff` | every stage from a clean checkout to the GDS and the views, the own checks, then the sign-off command |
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
