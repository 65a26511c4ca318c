Views 01: hand-off views and their checks
=========================================

The hand-off views of route 08 (build/flow, built from the flow of commit 552b5a1 and the RTL of
commit d7487e3) were written by ``make views`` into build/views2, with the view scripts of this
change on top of commit a44fc2a and the flow stages held (``make -o finish``). With three threads
that took 2 min 33 s from an empty folder: a few seconds for the abstract session and about 15 s
for each of the nine timing sessions (three modes at the slow, typical and fast corners).

The kit has one set of extraction rules (rcx_patterns.rules holds a single model), so there is
one RC corner. Sign-off extracts with those rules for SS, TT and FF alike, and the three SPEF
files of its last run are identical. The hand-off therefore has one SPEF. The flow's own extraction
differs from sign-off's only in the cut resistances that sign-off sets first: on ring_in_data[10]
the flow reads 23.74 fF and 2,289 ohm, sign-off 23.72 fF and 2,306 ohm.


Timing models
-------------

Each model was compared with the flat netlist and its SPEF. Both are timed in a stand-in top under
the same boundary constraints, and the slack of every port, setup and hold, is compared.

The first models differed from flat timing by 22 to 30 ps at the outputs in func_hs at SS, for
setup and hold alike, while the PHY inputs and trace_ready agreed within 0.7 ps. The derates were
then only in the file read with the netlist. The model's setup and hold arcs hold the 5% derate,
but its clock-to-output arcs are nominal (trig_out at SS: 567.8 ps late in flat timing and
541.3 ps in the model, a ratio of 1.049). The boundary constraints now keep the 5% derates,
which the stand-in applies to the model's delay arcs as a top would. The checks are not derated
again, and the outputs agree within 0.8 ps.

Three other causes were ruled out:

* The driving cell. Models written with and without ``set_driving_cell`` are identical apart
  from their header, so this router's writer does not count the driver into the arcs. The views
  are still written without it.
* Several corners in one session. The arcs stay the same, but the minimum_period values come from
  the slow corner (core_clk in func_ls at FF: 967.1 ps in place of 518.8 ps), so every model is
  written with one corner loaded. Three modes in one session gave the same arcs as one.
* Operating conditions. The writer gives every model 0.70 V and 25 C. They are set to the
  corner's own (0.63 V and 100 C at SS, 0.77 V and 0 C at FF), which leaves the timing unchanged.

The largest difference of model slack less flat slack, in ps, without the three ports listed
below:

==========  ======  ===========  ==========  ============  ===========
mode        corner  input setup  input hold  output setup  output hold
==========  ======  ===========  ==========  ============  ===========
func_hs     slow    -4.5         +4.4        -0.8          -0.4
func_hs     typ     -4.9         +4.7        -0.7          +0.3
func_hs     fast    -4.4         +3.8        -0.6          +0.3
func_ls     slow    -4.5         +4.4        -0.8          -0.4
func_ls     typ     -4.9         +4.7        -0.7          +0.3
func_ls     fast    -4.4         +3.8        -0.6          +0.3
scan_shift  slow    -4.5         +4.4        -0.8          -0.7
scan_shift  typ     -4.9         +4.7        -0.7          +0.3
scan_shift  fast    -4.4         +3.8        -0.6          +0.3
==========  ======  ===========  ==========  ============  ===========

Three ports are over 5 ps in every mode and corner, and ``make check-liberty`` fails on them::

    check-liberty: func_hs slow: ring_in_data[10] hold differs by +9.7 ps (flat 72.3, model 82.0)
    check-liberty: func_hs slow: ring_in_data[10] setup differs by -10.5 ps (flat 5035.9, model 5025.4)
    check-liberty: func_hs slow: ring_rst_n setup differs by +177.9 ps (flat 962.0, model 1139.9)
    check-liberty: func_hs slow: rst_n setup differs by +180.7 ps (flat 964.2, model 1144.9)

ring_in_data[10] differs by 6.2 to 10.5 ps. Its pin is at (184.8, 146.8) on the north edge, and
its first cell, rebuffer990, stands at (94.7, 145.5), so 24 fF of wire hang on the pin. The
BUFx4 of the constraints drives that net through its resistance in flat timing and as one lumped
pin capacitance in the model, which makes the model's input edge slower. With the drivers taken
out of both sides the difference is 0.0 ps at this port and at every other input, so the model's
arcs are exact and the miss comes from the layout. The port buffering of the flow takes any
buffer on the net for the port buffer, wherever it stands. A buffer at the pin would remove the
miss, and the flow scripts were not changed here.

rst_n and ring_rst_n differ by 105 to 236 ps. Their bound is 1 ns (10 ns in scan_shift) from the
pin to the reset synchronizers with the clock insertion ignored. A Liberty arc always counts from
the clock pin, so the model credits the insertion of the synchronizers' clocks and is
optimistic by it. No model can carry such a bound. The integration notes tell the top to take
the reset bound from the netlist with its SPEF, where rst_n uses 36 ps of it and ring_rst_n
38 ps at SS.


Abstract
--------

The abstract of the previous views target failed the new check with 16 problems. Its supply pins
also lay on M1, M2 and M6 at the die edge, and its obstruction left the keep-out open on the cut
layers V0 to V9. It also closed M8 and M9 over the whole block, so a top could not cross it
between the straps. The abstract is now edited after it is written: M1 to M7 stay closed, the
layers above keep only the block's own blockage over the keep-out, every cut layer gets that
blockage too, and the supply pins keep their M8 and M9 shapes alone::

    check-abstract: 361 signal pins (west 168, east 134, south 25, north 34), keep-out (0 0 30 30), supply on M8 and M9
    check-abstract: PASS


Stand-in top
------------

The stand-in reads the abstract, one model and its boundary constraints, wires every pin to a top
port of the same name, and times every boundary path. Every check for which the model has an arc
must be timed, and must be met. The model has no arc for test_mode and scan_en (held by case
analysis), for the hold of the resets (false paths) or for the clocks unused in scan_shift. All
checks were timed and met:

==========  ======  ====================  ============================
mode        corner  worst setup (ps)      worst hold (ps)
==========  ======  ====================  ============================
func_hs     slow    100.3 trig_out        57.2 scan_in[4]
func_hs     typ     198.3 trig_out        37.6 ring_in_data[7]
func_hs     fast    255.1 trig_out        24.7 ring_in_data[7]
func_ls     slow    100.3 trig_out        57.2 scan_in[4]
func_ls     typ     198.3 trig_out        37.6 ring_in_data[7]
func_ls     fast    255.1 trig_out        24.7 ring_in_data[7]
scan_shift  slow    7311.4 scan_out[7]    42.6 ring_in_data[8]
scan_shift  typ     7439.8 scan_out[7]    26.1 ring_in_data[7]
scan_shift  fast    7510.7 scan_out[7]    16.5 ring_in_data[7]
==========  ======  ====================  ============================


Bad inputs and run times
------------------------

Each check was seen to fail on a bad input, kept as a make target. The times are those of the
target with the views built (about 4 s of it goes to finding the views' inputs unchanged), on
three threads.

======================  ======  ==============================================================
target                  time    result
======================  ======  ==============================================================
check-abstract          10 s    passes
check-liberty           17 s    fails at ring_in_data[10], rst_n and ring_rst_n (listed above)
check-standin           5 s     passes
check-abstract-bad      9 s     fails as it must: a pin moved to the east edge, a pin on M5,
                                a pin in the keep-out, M3 open over the keep-out, a missing
                                M9 strap (10 problems)
check-liberty-bad       18 s    fails as it must: a model written with ideal clocks differs by
                                up to 298 ps (40 problems)
check-standin-bad       5 s     fails as it must: the source constraints (a sourced helper,
                                pins inside the block), a trigger budget of 900 ps, which
                                trig_out misses by 151.7 ps at TT, and constraints without
                                the input delay of trace_ready
======================  ======  ==============================================================

The checks were run again on a later rebuild of build/flow from the working tree, which has no
commit. The abstract and the stand-in passed, and the model check failed on the same two causes:
rst_n and ring_rst_n, and four ring inputs whose first buffer stands far from the pin
(ring_in_data[1], [2], [9] and ring_in_strobe). Every other port was within 4.8 ps. On that
layout the scan outputs are held low outside test mode, so in func_hs and func_ls neither the
flat block nor the model times them, and the model marks them constant.


Port budgets
------------

The constraints match every budget of the interface specification (section Ports): the PHY
windows (1.8303 ns and 0.45 ns against the word clock in func_hs, 2.0 ns and 0.4 ns against
ls_clk in func_ls), trace_ready 0.45 ns, trace_data and trace_valid 0.40 ns with 10 fF,
trig_out and trig_stage 0.55 ns with 20 fF, the ring ports 4.5 ns with 10 fF and the BUFx4
driver. The specification states no scan port budgets and no budget for the functional ports in
scan_shift. The constraints set a fifth of the core_clk period (0.2 ns, and 2.0 ns in
scan_shift) and 2.0 ns, which the integration notes and the sign-off configuration carry. It
states no minimum delays either, and the constraints use 0 from the mean clock arrival for
trace, trigger and ring ports. Rate A (4.006 ns) is not constrained, since Rate B is the tighter.


Not checked
-----------

* The abstract was not placed or routed at a top, and the GDS and the netlist with supply
  connections went through no DRC or LVS of their own beyond the block's sign-off.
* The models' pin limits (maximum transition and capacitance) and power data were not compared.
* The typical models rest on the TT libraries with the 5% derates of the constraints. Every
  figure that involves the SRAMs is an estimate at every corner, since they have a typical view
  only.


Release layout
--------------

On route 11 (commit 692c5c2, built from a clean checkout by ``make signoff``), where every input
has a buffer within 10 um of its pin and the model check lists the resets' bound instead of
comparing it, all six view checks passed. The largest difference of model slack less flat slack,
in ps, in every mode and corner:

==========  ======  ===========  ==========  ============  ===========
mode        corner  input setup  input hold  output setup  output hold
==========  ======  ===========  ==========  ============  ===========
func_hs     slow    +0.3         -0.4        -0.8          -0.5
func_hs     typ     +0.3         -0.4        -0.8          +0.3
func_hs     fast    +0.3         -0.4        -0.7          +0.3
func_ls     slow    +0.3         -0.4        -0.8          -0.5
func_ls     typ     +0.3         -0.4        -0.8          +0.3
func_ls     fast    +0.3         -0.4        -0.7          +0.3
scan_shift  slow    +0.3         -0.4        -0.8          -0.7
scan_shift  typ     +0.3         -0.4        -0.8          +0.3
scan_shift  fast    +0.3         -0.4        -0.7          +0.3
==========  ======  ===========  ==========  ============  ===========

The resets' model setup differs from flat timing by 98 to 243 ps, as described above, and is
listed by the check and not compared. The stand-in top met every boundary path from the views
alone, with 119.1 ps of setup slack at worst (trig_stage[0], func_hs at SS) and 29.8 ps of hold
(ring_in_data[8], scan_shift at FF). The abstract check found 361 signal pins in agreement with
the DEF and the GDS. Each bad-input target failed as it must.
