Release 1.1
===========

Release 1.1 of ``unipro_lce`` is commit 0c9e9cd (tag v1.1): the layout of release 1.0 with the
functional ECO of run record ECO 01, which makes the history port serve one access per frame. The
release was made in a clean checkout of 0c9e9cd, with ``build/`` empty at the start:

* ``make signoff THREADS=8`` built the 1.0 layout in build/start, whose final DEF matched
  eco/start.sha256, resynthesized the patched RTL, ran the ECO, wrote the hand-off views from the
  ECO layout, ran every own check on it and ended with the sign-off command (37 minutes in all).
  The ECO's final DEF has the same SHA-256 as ECO 01's (150c7724...)::

      start: build/start/final.def matches eco/start.sha256
      signoff: check-latency-routed passed
      signoff: checks-routed passed
      signoff: check-floorplan-routed passed
      signoff: views-checks passed
      PASS  frozen       7 of 7 items passed
      PASS  record       20 of 20 items passed
      SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults
      signoff: sign-off command passed
      5 passed, 0 failed

* ``make release`` then applied the release bars to the same layout::

      SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen and record are judged in this run, unlike at release 1.0: frozen compares the ECO layout
with the rebuilt 1.0 start, and record compares the figures with runs/signoff.csv as ``make
record`` wrote them (commit 8d9cc1d). The not-applicable items are: no antenna rules in the kit,
no rebuilt view, no hardened block below this level and no listed fault.

CI (``.ci/run`` with an empty HOME, in a fresh clone beside the locked limits) passed at this
commit: 5 passed, 0 failed, in 9.4 minutes.

Sign-off figures
----------------

======================================  ==============================  ==============================
figure                                  release 1.0                     release 1.1
======================================  ==============================  ==============================
setup slack, worst mode at SS           +90.1 ps; +4.33 ns scan_shift   +46.7 ps; +4.33 ns scan_shift
hold slack, worst corner (FF)           +9.8 ps                         +9.7 ps
clock skew, latency, slew               61.9 ps, 279.0 ps, 25.6 ps      61.8 ps, 279.0 ps, 25.6 ps
static IR drop, VDD and VSS             1.17%, 1.27%, estimate          1.18%, 1.27%, estimate
DRC, LVS, router violations             0, pass, 0                      0, pass, 0
die                                     219.13 x 146.07 um              219.13 x 146.07 um
cells after synthesis, placed           59,316, 64,947                  58,377, 65,521
ECO: added, removed, resized, moved     (none)                          750, 176, 8, 0
nets routed again by the ECO            (none)                          1,424
power at the workload (TT)              66.5 mW, estimate               66.6 mW, estimate
coverage, lines and branches            96.8%, 95.1%                    97.2%, 96.0%
mutants                                 29 of 30, 19 of 20              29 of 30, 19 of 20
======================================  ==============================  ==============================

equiv proves the ECO netlist equal to the resynthesized one with no undecided point. rtl rests 115
of 60,473 compare points on random cycles (u_dec_*.fr_pack), the same list as at release 1.0.

Own checks
----------

All on the ECO layout and netlist of this run:

* check-latency: 8 cycles in all 96 cases, on the patched RTL and on the ECO netlist.
* check-phases-routed: shortest phase 1.701, 1.706 and 1.712 ns at SS, TT and FF.
* check-scan-routed: all 8 chains (2,468 and 2,469 flops) shift 256 bits right;
  check-xprop-routed: no control output unknown after reset, RTL and netlist.
* check-clocks: 45 passed, core_clk latest arrival 292.7 ps; check-vt: no SLVT.
* check-floorplan-routed: starting utilization 54.0% from the start's floorplan, every macro
  supply pin with at least 5 vias, 8 chains.
* views-checks: 6 of 6, models within 0.8 ps of flat timing, abstract and stand-in pass.

Open items
----------

These stand in the README and none is a sign-off item: a replay left unchecked when a peer AFC
moves the expected FSN past the frame between its EOF and its verdict; a refused read from a frame
16 FSNs behind an accepted frame in flight, which a sender within its window never sends; the
worst setup paths running through the ECO's logic (+46.7 ps); the size over the plan's first
estimate; two mutant survivors unreachable within the specification; the 16-frame AFC
back-pressure limit; DRC on a sample of windows; the SRAM estimates; and the control-symbol codes.
