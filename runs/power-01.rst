Power 01: logic power at the 1.15 GHz grade, census and recovery
==================================================================

Releases 2.0 and 2.1 closed timing at 1.15 GHz and left power alone. Release 2.2 is a new base
layout from rtl/ and flow/ with the same outline, pins, abstract and port behaviour, built to draw
at most 90% of 2.1's logic power (total less the macros) over the traffic of the workload run.

Window
------

The workload run lasts 3,363 ns, and about a third of it is reset, register-ring reads and the
drain after the last word. Power is therefore judged over the traffic window, from the first PHY
word to the last record that leaves the block. A probe bound into the RTL run of the locked bench
and workload case (``make check-power-window``) gives both times::

    window: first PHY word at 80.475 ns, last of 1046 records leaves at 2372.055 ns

The sign-off configuration sets ``[power] from_ns = 80`` and ``to_ns = 2373``, rounded out to whole
nanoseconds (2,293 ns). The check fails when the configured window is more than 1 ns off either
time, and ``check-power-window-bad`` shows it refusing a window from 100 ns.

Baseline
--------

The 2.1 layout is the build of commit 1d0390f (release 2.1's layout inputs; 09a3c5a changes only
documents), measured with ``signoff run --only power`` in a checkout of 09a3c5a, each in its own
--out: once with the window added to its configuration, once as committed (whole run). Power is at
TT in func_hs with core_clk at 869.5 ps.

==========================  ==========  ==========
figure (mW)                 window      whole run
==========================  ==========  ==========
total (power_mw)            73.944      72.635
macros (macro_power_mw)     54.078      54.047
logic (total less macros)   19.866      18.589
clock network               10.494      10.430
sequential                   6.926       6.473
combinational                2.446       1.685
leakage (in the above)       1.183       1.183
==========================  ==========  ==========

The goal in the sign-off configuration is logic_power_mw = power_mw - macro_power_mw at most
17.879 mW, 90% of 19.866 mW.

Census of 2.1
-------------

``scripts/power_census.py`` reads the final netlist and a sign-off power run (instance table,
activity, figures) and stops when a sum disagrees with the run's figures. In the window:

* The clock network draws 10.49 mW, 53% of the logic: 721 tree buffers 8.78 mW and 2,839 clock
  gates 1.70 mW. Levels 7 and 8 below the port hold 613 buffers and 2,697 gates and draw 9.55 mW.
  The tree's power follows its load: 2,580 gate clock pins and about 4,000 ungated flops on
  core_clk, each sink costing about 1.15 uW of tree power.
* Registers: 19,835 flops. 15,419 sit behind 2,835 synthesized gates of 4 to 7 flops (5.4 on
  average), 851 are ungated with a recirculating multiplexer and 3,499 load every cycle (4.03 mW).
  994 of those are the lane front ends and deskew, which stay ungated. An ungated SDFHx1 draws
  1.18 uW, a gated one 0.11 uW, a gate about 0.58 uW.
* Gates: 524 enable nets carry 2,787 gates (15,152 flops), each net within one unit, so most
  enables are split over several gates. Mean enable duty 5.8%; 462 gates never open; 104 gates
  (586 flops) open more than 75% of the window, 52 of them on the decoders' restart queue ends,
  whose enable was always on, and 44 on the trace output and skid registers.
* Units: u_formatter 2.28 mW, u_dec_dn 1.85, u_dec_up 1.80, u_rsm 0.77 each, u_regs 0.71.
* Domains: core_clk 16.27 mW, the word clocks 0.56 and 0.52 mW, ring_clk 0.05, ls_clk 0.02.
* Leakage: 1.160 of the 1.183 mW is the macros; the standard cells leak 0.023 mW at TT (7,202
  LVT, 57,899 RVT, no SLVT).
* Macros: each draws 3.22 to 3.25 mW from its Liberty view, plus the specification's per-macro
  figure (1, 3 or 5 mW). Their clocks stay ungated; none of the measures touches them.

Measures
--------

The estimates were made from the census before the layout was built: a sink taken off the ungated
tree saves about 1.15 uW of tree power, a removed gate its own 0.58 uW, and a flop that moves from
every cycle behind a gate of duty d about 1.07 x (1 - d) uW.

==  ==========================================================  ==========  ====================
id  measure                                                     estimate    measured (window)
==  ==========================================================  ==========  ====================
M1  power enables in the decoders and reassembly (RTL)          1.6 mW      with M2: see Result
M2  enables split into ICGx2 gates of up to 7 bits              0.6 mW
M3  trace output and skid registers on multiplexers             +0.05 mW    -0.19 mW, withdrawn
M4  LVT to RVT recovery after routing                           0.002 mW    0.012 mW (layout A)
==  ==========================================================  ==========  ====================

* M1 gives 2 x 398 flops that loaded every cycle their stage's valid as enable (first stage,
  payload, stage C, verdict, reassembly line, b-stage bytes, late flush), and the restart queue
  ends (2 x 152 flops) an enable that is not always on. Synthesis: 2,990 gates for 16,306 bits,
  +25 um2 against 2.1.
* M2: merging every enable of 2.1 into one gate would remove 563 um2 of cells, four times what the
  fixed outline's window allows (+216 / -130 um2 at 2.1, check-floorplan). Synthesis splits an
  enable's registers by a bit limit; 7 is the largest that stays inside the window without other
  changes: 2,678 gates for 16,402 bits, cells 10,237.5 um2 at the floorplan against 10,245.4 for
  2.1 (+0.29% from the formula). With 8 the cells fell 166 to 181 um2 (+1.2 to +1.3%) and the
  outline would have been derived again. The gates are ICGx2, the size that repair gave 82% of
  2.1's gates.
* M3 and layout A: the rule drops a gate for a recirculating multiplexer only where it costs more
  than it saves, which for 6 to 8 flops is a duty above about 75%. The trace output register and
  slot 0 of the skid buffer (duty 0.91) qualify. Layout A (commit 48234e0) had 8-bit gates and
  the trace output and skid registers on multiplexers, which added the area that 8-bit gates
  remove (cells -118.7 um2, +0.94%). It met timing and the goal (logic 16.118 mW in the window
  before M4, 16.106 after), but the synthesis exception names whole registers, so slots 1 and 2
  of the skid buffer (256 idle flops) lost their gates too. Their flops drew 0.767 mW against
  0.425 mW plus 0.155 mW of gates in 2.1, a loss of about 0.19 mW, and with trace_ready on 512
  multiplexer selects the timing models' trace_ready setup came 10.0 ps under flat timing at SS
  (check-liberty, limit 5 ps; 2.1: 0.5 ps). M3 was withdrawn and the split set to 7.
* M4 swaps LVT cells with more than 40 ps of setup slack at SS to RVT. On the released layout it
  swapped 1,927 cells (LVT share 15.2 to 12.2% of cells), logic leakage 0.0247 to 0.0226 mW at TT;
  flow setup at SS went from +30.6 to +12.6 ps. On layout A it saved 0.012 mW in the window.
* Not made: coarse gates for idle units. Inside the window every unit with clock power works in
  about half the cycles (pairs at Rate B). u_regs is idle, but its gates never open, and a coarse
  gate above them would take about 0.1 mW off the tree: left for a later release.

The measures were not measured one by one. A layout with M1 alone (2.1's synthesis settings)
stopped at the scan-enable stage on an inverter that placement repair had put on scan_en; the
stage was mended later (it now traces inverter pairs) but that layout was not built again.

Result
------

Release 2.2's layout (built from commit c0495b9, build/flow/vt), the power group of the record
run in the window and ``make power-run`` over the whole run:

==========================  ========  ========  ========  ========  ========  ========
figure (mW)                 2.1 win   2.2 win   2.2/2.1   2.1 run   2.2 run   2.2/2.1
==========================  ========  ========  ========  ========  ========  ========
total                       73.944    71.052    96.1%     72.635    69.688    95.9%
macros                      54.078    54.077              54.047    54.046
logic                       19.866    16.975    85.4%     18.589    15.642    84.1%
clock network               10.494     9.239    88.0%     10.430     9.134    87.6%
sequential                   6.926     5.363    77.4%      6.473     4.871    75.3%
combinational                2.446     2.373    97.0%      1.685     1.638    97.2%
leakage                      1.183     1.184               1.183     1.184
==========================  ========  ========  ========  ========  ========  ========

The goal (17.879 mW) is met with 0.90 mW to spare, the whole-run logic power falls by 2.95 mW and
total power falls in both. Census of 2.2 in the window: the clock tree fell from 721 buffers
(8.78 mW) to 592 (7.60 mW); 2,682 gates (2,678 synthesized) draw 1.63 mW against 1.70; the
decoders fell from 1.85 and 1.80 mW to 1.26 and 1.22 mW, the reassembly units from 0.77 to 0.70
and 0.67 mW, u_regs from 0.71 to 0.45 mW (its counters' upper bits now sit behind gates on their
carry) and u_formatter from 2.28 to 2.16 mW. Flops loaded every cycle: 3,499 to 2,640; mean gate
duty 4.7%. Layout A (8-bit gates, M3) reached 16.106 mW: 0.87 mW of the gap is the 627 gates that
the 7-bit split keeps.

What failed or went unchecked
-----------------------------

* M3 lost power and broke check-liberty on layout A (above) and was withdrawn.
* The estimate for M2 left out that it also changes the word-clock trees (103 gates in each word
  domain against 119), which the phase and clock checks judge: both pass.
* The per-measure split of M1 and M2 was not measured.
* Power is at TT with activity from a simulation without delays, so glitches are not counted; the
  macro figures are estimates (typical-only views).
