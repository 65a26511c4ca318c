Release 1.2: scan_capture, the scan_en tree of ECO 02 and the capture test
==========================================================================

Release 1.2 is the layout of ECO 02 (run record ECO 02) on the release 1.1 layout, judged in four
modes (func_hs, func_ls, scan_shift, scan_capture).

Runs
----

- Clean ``make signoff THREADS=8`` in a fresh clone of commit c7662fc, build/ a new empty folder:
  the 1.0 start matched eco/start.sha256, ECO 01's DEF matched eco/eco01.sha256, ECO 02 and the
  twelve timing models were built, and the own checks passed (check-latency-routed, checks-routed,
  check-capture, check-capture-bad, check-floorplan-routed, views-checks), then::

      SIGNOFF PASS unipro_lce: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      signoff: sign-off command passed
      7 passed, 0 failed

  The clone lay outside the project's home, where the sign-off command finds no lock to compare,
  so lock was not applicable there. ``make record`` in the project's home, on the same files,
  compared the lock and passed (SIGNOFF PASS, 29 passed).
- ``make release`` in that clone, after pulling the commits up to 509b2bf (documents only)::

      PASS  record       20 of 20 items passed
      SIGNOFF PASS unipro_lce: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

- CI: ``.ci/run`` in a fresh clone of commit 14a53dd with an empty HOME: ci-model, ci-lint,
  ci-signoff, ci-flow and ci-floorplan-bad passed (5 passed, 0 failed).

The figures are those of run record ECO 02 and runs/signoff.csv (commit c7662fc).
