# unipro_lce: UniPro link capture engine

`unipro_lce` is the capture engine of a UFS protocol analyzer. It watches both directions of a
two-lane HS-G4B UniPro link through the analyzer PHY, aligns and decodes the 8b/10b lanes,
crosses them into a 1.0 GHz core, checks the data-link layer (CRC, sequence numbers, AFC and NAC
frames, replays against a 32-entry history), rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory controller. It is one
flat ASAP7 block with nine SRAM macros, laid out once for three modes (func_hs, func_ls,
scan_shift).

<img src="doc/layout.png" width="480" alt="routed layout of unipro_lce">

## Status

The block is **not signed off**. The full sign-off run on the final layout passes every
check but static IR drop, which misses the 3% limit on VDD at the two history macros (see the
table). That miss stands in [signoff/pending](signoff/pending), so the verdict is SIGNOFF OPEN, and
ECOs, hand-off views and releases go on from this layout.

- Closed: setup and hold in func_hs, func_ls and scan_shift at SS, TT and FF with extracted
  parasitics and 5% OCV; the PHY input windows and the other port budgets; skew, insertion and
  clock slew; slew, load and port buffers; placement, routing with no violation, DRC and LVS;
  equivalence with the synthesized netlist and the RTL; gate-level simulation; coverage, mutants
  and crossings; the clock-switch phase test on the routed netlist with extracted delays; the
  trigger-latency test on the RTL and the netlist; scan shift through all 8 chains.
- Open: static IR drop on VDD (4.23% against 3%); the four-state reset test on the netlist, where
  scan_out[1:0] stays unknown in functional mode because chains 0 and 1 end on flops without a
  reset; the size, which is 71,000 placed instances against the plan's 50,000 (the descriptor
  queues and the inferred clock gates were not in the plan's estimate), with TRIGGER_STAGES at 2,
  the plan's lowest.
- The RTL is frozen: later changes go through the ECO stage with a patch in eco/.

Figures below come from commit 552b5a1 (run route 08 in [runs/](runs/)). The
SRAMs have typical-only timing views and black-box layouts, so the timing of paths through them,
the power and the IR drop are estimates.

## Targets and results

| target (requirements) | limit | measured | from |
|---|---|---|---|
| setup, all three modes at SS, 5% OCV, 3% uncertainty | slack >= 0 | +42.9 ps (func_hs and func_ls), +4.32 ns (scan_shift) | sign-off, route 08 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.0 ps (FF) | sign-off, route 08 |
| PHY input windows (1.6 ns before, 0.45 ns after; func_ls 2.0 / 0.4) | held | held in func_hs and func_ls | sign-off slack, route 08 |
| clock skew per domain | 80 ps | 56.0 ps (sign-off); at most 38.7 ps per functional domain, 52.5 ps in scan_shift (check-clocks) | route 08 |
| insertion, core_clk and ring_clk | 350 ps | 288.2 ps and 200.1 ps | check-clocks, route 08 |
| insertion through the clock muxes | 420 ps | 256.4 ps (wclk_dn), 222.6 ps (wclk_up), 288.2 ps (ls_clk) | check-clocks, route 08 |
| clock-switch phases, both ways and from a stopped word clock | >= 1.7 ns | 1.701 ns (routed netlist, extracted delays) | check-phases, route 08 |
| trigger after the EOF pair leaves its elastic buffer | <= 10 cycles | 8 cycles (RTL and netlist, Rate A, Rate B, func_ls) | check-latency |
| capture at Rate B, both directions | 100% | 100% | bench test=workload |
| SLVT share | <= 35% | 0% (RVT 87.2%, LVT 12.8%) | check-vt, route 08 |
| starting utilization | 54% | 53.9% by the plan's formula | check-floorplan |
| static IR drop per rail | 3% | 4.23% VDD, 3.26% VSS | sign-off, route 08 (miss) |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off, route 08 |
| placed instances | about 50,000 | 71,110 (58,329 after synthesis) | sign-off, route 08 |
| outline | 1.5:1 | 220.32 x 146.88 um | floorplan |
| power at the workload | (not limited) | 66.4 mW, estimate | sign-off, route 08 |
| coverage and mutants | 90% / 85% and 70% | 96.8% lines, 94.6% branches; 26 of 30, 15 of 20 | sign-off |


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
| `make signoff` | every stage from a clean checkout to the GDS, the own checks, then the sign-off command |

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
