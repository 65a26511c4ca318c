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

A second clean ``make signoff THREADS=8`` ran in a new checkout of commit ec768ea in the project's
home, with build/ a new empty folder. The 1.0 start and ECO 01 matched their hashes, ECO 02 rebuilt,
the own checks passed (7 passed, 0 failed), and the sign-off command compared the lock and judged
the record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 282 s
    PASS  slack        93 of 93 items passed, 641 s
    PASS  rtl          7 of 7 items passed, 1024 s
        note: not a full proof: 115 of 60473 compare points rest on 20000 random cycles
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults

The antenna check has no rules for the kit, no committed view is listed for a rebuild comparison,
the block has no hardened sub-block, and no planted fault is listed for the sign-off command; the
own checks' bad inputs (check-capture-bad and the views' bad runs) stand for the last. The figures
of that run are the ECO 02 column of run record ECO 02 and equal runs/signoff.csv (commit
c7662fc). check-capture compared 19,534, 19,687, 19,623 and 19,662 bits in its four patterns at
SS and FF, and check-capture-bad named u_rsm_up.g_delay.data_line[0][20].

On the same build, ``make release`` at commit aff1597 (documents, the layout picture and a report
target after ec768ea) passed the release bars::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` in a fresh clone of commit aff1597, with an empty HOME and no environment but
PATH) passed ci-model, ci-lint, ci-signoff, ci-flow and ci-floorplan-bad (5 passed, 0 failed) in
513 s. The clone lay outside the project's home, so the early sign-off run there found no lock to
compare.

Release 1.1 stays buildable from its commit. ``make signoff THREADS=8`` in a checkout of commit
0c9e9cd (tag v1.1), with an empty build folder of its own, rebuilt the 1.0 start with its recorded
hash and ECO 01, passed its four own check steps and the sign-off command (5 passed, 0 failed) with
``SIGNOFF PASS unipro_lce: 30 passed`` in its three modes, record judged against that commit's
runs/signoff.csv.

After the release, commit 82dba36 gave each make run its own copy of the patched RTL. A third
clean ``make signoff THREADS=8``, of commit a1b6464 in the project's home with build/ a new empty
folder, matched both hashes, passed the own checks (7 passed, 0 failed) and gave ``SIGNOFF PASS
unipro_lce: 30 passed`` with all 147 figures of its report equal to those of the run of ec768ea.
CI passed at the same commit (5 passed, 0 failed, 488 s, empty HOME).

Commit c8d8f02 added a view check, check-corner-order (run record Views 02), which changes no
input of the layout or of sign-off. ``make signoff THREADS=8`` of that commit ran first in a fresh
clone outside the project's home with build/ a new empty folder: both hashes matched, ECO 02 and
the views were rebuilt, the own checks passed (7 passed, 0 failed; views-checks 8 of 8) and the
sign-off command gave ``SIGNOFF PASS unipro_lce: 29 passed`` with lock not applicable there. The
same target then ran in the project's home on that build, where no stage had to be redone: the
own checks passed again (7 passed, 0 failed; views-checks 8 of 8) and the sign-off command
compared the lock and judged frozen (7 of 7) and record (20 of 20)::

    SIGNOFF PASS unipro_lce: 30 passed; not applicable: antenna, rebuilt, levels, faults

146 of the report's 147 figures equal those of the run of ec768ea; the other is the bench's
simulation time (2.73 s against 2.08 s). On that build, four more DRC draws (``signoff run
--only drc --seed N`` for N = 1 to 4, each with its own --out) passed, each on 66 of the die's 330
windows with 0 violations (479 to 513 s each); draws may overlap, so not every window is known to
have been checked. CI passed at c8d8f02 (5 passed, 0 failed, about 9 minutes, empty HOME, no
environment but PATH).
