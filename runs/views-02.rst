Views 02: corner order of the timing models
===========================================

The sign-off command's notes on closing (section asap7, and section Partitions) were corrected
after release 1.2: a block's timing view is to be written in a session of its own for each
corner, since with several corners loaded the fast view takes the slow corner's values and hides
hold misses at the top. This record reads the hand-off views of release 1.2 against that trap
and adds a check for it.

Inputs: the layout of ECO 02 as rebuilt by the clean ``make signoff`` of commit a1b6464 (its
final DEF equal to release 1.2's), the scripts of this change, four threads.


How the views are written
-------------------------

Since views 01 every timing model comes from a session of its own, one mode and one corner: the
views target runs the view script once for each of the twelve pairs with FLOW_CORNER set, and the
library setup then reads that corner's cell libraries alone (the SRAMs' typical view serves every
corner). The constraints are copies without ``set_driving_cell``. Nothing in the flow writes
two corners from one session.


The trap on this layout
-----------------------

``tests/views/mixed_corner_model.tcl`` writes the func_ls model at FF from a session with the
slow and the fast corner loaded, as a flow that writes every corner from one session would. Against
the hand-off's own fast model:

* The clock-to-output arcs are equal: trig_out from core_clk, rising, at the smallest slew and
  load is 245.81 ps in both (441.59 ps in the slow model).
* The minimum periods of all five clocks are the slow corner's: core_clk 962.41 ps in place of
  551.27 ps, ls_clk 1,821.69 in place of 945.40, ring_clk 889.12 in place of 584.55, wclk_dn
  306.15 in place of 197.62 and wclk_up 279.28.

So on this router the arcs survive and the periods do not. check-liberty, which compares the
slack of every port in a stand-in top with flat timing, passes that model (func_ls at FF: every
difference within 0.7 ps), since no port slack depends on a minimum period. That is a gap in the
view checks: a hand-off with such a model would have passed them.


The check
---------

``make check-corner-order`` (scripts/check_corner_order.py) reads the fast, typical and slow
models of each mode and pairs their tables by pin, related pin, timing type, condition and table
kind. At every index point common to the three (the templates' last slew point differs by
corner) it requires fast < typical < slow, for the clock-to-output delays, the clock insertion
(min and max clock-tree path) and the minimum periods. Setup, hold and pulse-width constraints are
not compared, since they need not grow from fast to slow. A missing model, a table that one
corner has and another lacks, an unparsed line or a mode with no table compared stops the check
with exit status 2; an empty folder gave "cannot run: no model ...".

Result on release 1.2's views::

    check-corner-order: func_hs: 630 tables, 17857 index points compared, 0 out of order
    check-corner-order: func_ls: 630 tables, 17857 index points compared, 0 out of order
    check-corner-order: scan_shift: 638 tables, 18016 index points compared, 0 out of order
    check-corner-order: scan_capture: 638 tables, 18016 index points compared, 0 out of order
    check-corner-order: PASS (every table in the order fast < typ < slow)

``make check-corner-order-bad`` puts the mixed-session fast model beside the hand-off's typical
and slow func_ls models. The check must fail with exit status 1 and name core_clk's minimum
period; it failed on the ten minimum-period tables::

    check-corner-order: func_ls: core_clk from core_clk minimum_period fall_constraint at scalar: fast 962.41, typ 695.67, slow 962.41
    ...
    check-corner-order: FAIL (10 tables not in the order fast < typ < slow)
    corner_order_bad: PASS (the check failed as it must)

``make views-checks`` now runs eight steps. On these views, with four threads, it gave "8 passed,
0 failed" in 2 min 24 s; the twelve timing models were written again first, since the thread
count is part of each view stage's command. check-liberty's differences stayed within 0.9 ps and
check-standin's worst slacks were unchanged (setup 118.0 ps at trig_stage[0], func_hs at SS).


What this does not cover
------------------------

* The check judges the order of the corners, not their values: a model written from the wrong
  corner's libraries alone can keep the order. check-liberty compares each model with flat
  timing at its own corner and sees that: with the slow func_ls model put in place of the fast
  one it failed on 36 port groups (trig_out hold +201.4 ps, flat 97.7 against model 299.1).
* Release 1.2's clean run (commit ec768ea) ran six view checks; the check was added after it.
  The clean ``make signoff THREADS=8`` of commit c8d8f02, which rebuilt the layout and the views
  from an empty build folder, ran all eight (8 passed, 0 failed) with the results above and gave
  SIGNOFF PASS (run record Release 1.2).
