unipro_lce design review
========================

The design plan was reviewed against the requirements before any design work,
and the later changes to the architecture were reviewed again. Each finding is a
failing case worked through the plan, and the plan now carries its fix or states
the limit. The findings of the protocol models are listed in the design plan,
section Protocol models.

A case that a run covers only in part says so in the last column. A run that does
not pass yet stands, with its figure, in the bench's pending list.


Review of the plan
------------------

Rows R1 to R12 are the findings of the first review, and C1 to C3 are cases that
were checked and found sound. L1 to L6 are later cases, found by reading the plan
and not by running anything.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Back-to-back 4- or 5-symbol data frames at one pair per cycle (or at Rate B
       with TC1 preemption) put the next frame's history read in the cycle of the
       previous verdict's write, on a single-port macro.
     - high
     - Reads first. Verdict writes wait in a two-entry write buffer that retires
       in a cycle with no read and answers reads of its entries. The protocol
       model added the update of reads in flight.
     - ``murphi/history_pipeline.m``, ``bench test=replays`` (EOF pairs two and
       four cycles apart at one pair a cycle), ``bench test=overdrive``,
       ``bench test=workload`` (TC1 preemption next to the EOF)
   * - R2
     - An EOF as the last symbol of an elastic buffer entry puts the CRC in the
       next entry, 3 to 4 cycles later at Rate A and microseconds later in PWM,
       so the trigger took 10 to 11 cycles from the EOF pair.
     - high
     - The elastic buffer holds an entry ending in EOF until the next entry is
       written. The bound counts from the EOF pair and is planned at 8 cycles.
     - ``make check-latency`` (all four EOF positions at Rate A, Rate B and in
       func_ls, on the RTL and the stitched netlist), ``bench test=trigger``
       (latency at the pins), ``bench test=directed`` (at one pair a cycle, an
       EOF followed by a clean filler and by a filler with a code violation as
       the last pair of a word. Only the clean filler holds the entry, so the
       trigger of the other comes exactly one cycle earlier.)
   * - R3
     - 64-bit payload records made 0.59 records per cycle at Rate B in both
       directions, over the 0.5 a single-port trace buffer carries once anything
       is queued, and it filled in 1.4 us.
     - high
     - A header record and 16-byte payload records, about 0.30 records per cycle
       with full-size frames.
     - ``bench test=workload`` (capture_pct = 100)
   * - R4
     - With trace_ready low for 2 us the frame buffers kept wrapping while
       descriptors waited, and records carried another frame's bytes with no loss
       mark.
     - high
     - Admission at SOF for a full-size frame, whole-frame drops counted, the
       formatter stops when the queue is full, a loss record when space returns.
     - ``bench test=backpressure`` (the frames-dropped counts are checked
       against the frames that arrive without payload or not at all)
   * - R5
     - A front-end soft reset with the write pointer at 5 set the Gray pointer to
       0, and the core saw 11 entries and replayed stale pairs.
     - high
     - The soft reset clears lane and deskew state and blocks writes, and leaves
       the pointers. rst_n releases the front ends after the core.
     - ``bench test=resets`` (soft reset of each direction in mid-traffic, the
       other direction checked, and again after a core reset with the write
       pointer at 5, 6, 15 and at 0 after a wrap, each value set by the number
       of words sent before the reset)
   * - R6
     - ring_rst_n alone after one write left the request and answer toggles out of
       step. The core repeated the write, and the first read after reset returned
       a stale answer with no error.
     - high
     - Either reset clears both ends of the handshake, and the ring node treats
       the core as in reset until the handshake is idle.
     - ``bench test=resets`` (ring reset in mid-traffic, then a read, and ring
       resets after a single write, followed in the first ring cycle served by
       a read of another register and by a write to the same one, so that a
       stale answer or a repeated write shows), ``bench test=ring`` (accesses in
       the first ring cycles after a core reset)
   * - R7
     - A NAC in mid-message with two frames in flight (a dropped CRC-failed frame,
       an in-flight good frame, then the replays) rebuilt segments 1 and 3 and
       fired the trigger on wrong UPIU fields.
     - high
     - Receiver rules: accept only a good frame with the expected FSN, discard
       after an error until the replay. A good frame up to 16 behind is a
       replay.
     - ``murphi/dl_messages.m``, ``bench test=errors`` (NAC in mid-message with
       two frames in flight)
   * - R8
     - An AFC inside a TC0 data frame used the TC0 CRC register, losing the data
       CRC, or reached the acknowledge state unchecked.
     - high
     - A third CRC context for control frames, and the acknowledge state changes
       only after the control frame's CRC passes.
     - ``bench test=errors`` (AFC and NAC inside TC0 and TC1 frames, a corrupted
       AFC)
   * - R9
     - Two 32-byte command UPIUs on one CPort at Rate B: the second overwrote the
       first's slot within 3 to 7 cycles while the formatter was busy.
     - high
     - Slots from a free list per direction, tagged with the CPort, freed after
       the formatter reads them. With no free slot the packet is marked lost.
     - ``bench test=slots``, ``bench test=workload`` (six command UPIUs on one
       CPort back to back, with trace_ready low)
   * - R10
     - The PHY stopped the word clock right after the last valid word, and the
       last frame's CRC stayed in the front end until the next burst.
     - high
     - The PHY gives at least 4 word-clock edges after a burst's last word, and
       the front end has at most 3 stages from the pins to the buffer write.
     - every bench run (the PHY model stops the clock 4 edges after the last
       word), ``bench test=smoke``
   * - R11
     - Rate B's 1.715 ns half period leaves 15 ps for duty-cycle distortion, and a
       few picoseconds per cell through the mux, gates and OR push a phase under
       1.7 ns.
     - medium
     - A 15 ps budget through the test mux and the switch at SS, latch-based
       branch gates, phases measured on the routed netlist at the switch output.
     - ``make check-phases-routed``, on the routed netlist with its extracted
       parasitics at SS, TT and FF. The shortest phase of the final layout is
       listed in the README for each corner; route 11 gave 1.701, 1.706 and
       1.712 ns.
   * - R12
     - A separate macro clock tree needed five hold buffers on each of 686 macro
       input pins (3,400 cells), and a 280 um reach to the north-east corner on
       low metal exceeded 350 ps.
     - medium
     - SRAM clock pins on the register tree, core_clk and ring_clk trunks on
       M6/M7.
     - placed and routed runs (runs/)
   * - C1
     - trig_out at 0.55 ns with 20 fF, timed against the clock at the pin.
     - none
     - Port budgets count from the mean clock arrival, which leaves about 0.25 ns
       with an RVT x4 flop at the pin.
     - placed and routed runs (runs/)
   * - C2
     - fakeram7_128x64 appeared to have no view.
     - none
     - The kit has its Liberty view, and only its Verilog model is an empty stub,
       so the project writes its own simulation model.
     - every bench run that carries command packets, ``bench test=slots``
   * - C3
     - The switch's state out of reset, and a word clock restarting during an
       exit.
     - none
     - The switch leaves reset on ls_clk, and its latch-based gates pass no short
       pulse.
     - ``bench test=modes``, ``make check-phases``
   * - L1
     - After a core reset during HS traffic, capture never resumes. The switch
       leaves reset on ls_clk and waits for PACP frames that do not come.
     - high
     - The activity rule selects the word branch whenever the word clock runs.
     - ``bench test=resets`` (core reset in mid-traffic, then bursts with no
       PACP frame), ``bench test=modes``
   * - L2
     - One bit error at the analyzer's own receiver mislabels the next 31 good
       frames as sequence gaps.
     - high
     - An opposite-direction AFC with a good CRC at or past the expected number
       moves it. After reset the first good frame sets it.
     - ``murphi/dl_messages.m``, ``bench test=errors`` (bit error seen by the
       analyzer alone, then the receiver's AFC)
   * - L3
     - The replay of a corrupted frame is accepted as new and never marked, and
       the NAK mark lands on an old entry.
     - high
     - Track the highest FSN sent, mark retransmissions after a NAC as replays
       even when accepted, and write history entries for rejected frames.
     - ``murphi/dl_messages.m``, ``murphi/history_pipeline.m``,
       ``bench test=replays``, ``bench test=errors``, ``bench test=directed``
       (at one pair a cycle, a NAC swept across the verdict of a retransmitted
       frame in 48 steps of one symbol. Each step must give the records of one
       order whole, NAC before the verdict or with and after it, and the order
       may change only once along the sweep.)
   * - L4
     - Unfinished messages keep their command slots until none are left.
     - high
     - An open slot is freed when a frame of its TC comes after a sequence gap,
       on a link restart, and when its opening frame is rejected.
     - ``bench test=slots`` (opening frames rejected by CRC and by sequence,
       slots exhausted and freed), ``bench test=directed`` (eight open messages
       freed by a sequence gap and all slots taken again, and a link restart
       by a lane of either direction losing lock between two segments of a
       message, whose last segment then opens a message of its own)
   * - L5
     - The direct clear of the word enable can cut a restarting clock pulse.
     - high
     - The PHY's shortest gap between bursts is 64 ns, longer than the 20 ns
       exit, and the clear is issued only in its window.
     - ``bench test=modes`` (restart right after the exit),
       ``make check-phases-routed`` (the word clock restarts from 8 ns to
       39.5 ns after the stop, on the routed netlist at SS, TT and FF; no
       phase under 1.7 ns at route 11).
   * - L6
     - After back-pressure, short frames at Rate B overload the single-port trace
       queue (0.71 records per cycle against 0.5).
     - high
     - While the queue drains, frames wait in their frame buffers and only
       command packet and small records enter it. While the port is stalled,
       frames enter too. The descriptor queue holds 32 frames per direction.
     - ``bench test=workload`` (32-byte command UPIUs at Rate B with trace_ready
       low for 250 cycles, capture_pct = 100), ``bench test=backpressure``


Review of the later changes
---------------------------

The second review covered these changes, worked by hand from the plan's rates and
confirmed by reading the RTL, without running anything:

* frames entering the trace queue while the port is stalled, with descriptor
  queues of 32 entries per direction,
* the loss-record rule,
* the cut of a trace item at a core reset,
* the clock gates that synthesis infers,
* two trigger stages in place of four.

Rates are at Rate B, with 32-byte command UPIUs in both directions and trace_ready
low for 250 cycles unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - The trace queue was read at most every second cycle, so it drained at
       0.5 - r instead of 1 - 2r. The drain took about 900 cycles instead of 450,
       and about 17 frames per direction were refused.
     - high
     - Three skid registers behind the head register, so a read issues in every
       cycle.
     - ``bench test=workload`` (the short-UPIU episode),
       ``bench test=backpressure``
   * - S2
     - The descriptor depth assumes one AFC per data frame. With AFCs that each
       cover up to 16 frames, 38 frames of a direction wait against the 27 that
       are admitted.
     - medium
     - None. The interface specification states the measured limit of the
       back-pressure tolerance.
     - ``bench test=directed`` (32-byte command UPIUs both ways at Rate B with
       one AFC for 16 frames and trace_ready low for 10, 40 and 250 cycles,
       ``FIGURE afc16_capture_pct_*``, losses checked against the loss
       records). Frames lost their payload after only 10 cycles at some points
       of the traffic, and 250 cycles kept 62.5% of the frames whole, far below
       the estimate above.
   * - S3
     - A refused frame set flag [0], which the trigger event carries. A stage set
       to catch over-length frames fired under back-pressure alone.
     - medium
     - The refusal goes in header bit [96], outside the trigger event. Flag [0]
       means only a frame over 288 bytes that was cut.
     - ``bench test=backpressure``, ``bench test=overdrive`` (bit [96] checked)
   * - S4
     - A refused 288-byte frame and an over-length frame gave the same header,
       followed by 0 and by 18 payload records, so a reader of the stored trace
       lost its alignment.
     - medium
     - Header bit [96], as for S3.
     - the same runs
   * - S5
     - A core reset after a header and 4 of its 18 payload records. A reader takes
       the next 14 records as payload, and no record in the stream can repair
       it.
     - medium
     - None in band. The interface requires the trace memory controller to close
       its stream whenever rst_n is asserted, and lists what a core reset
       discards.
     - ``bench test=resets`` (one cut item)
   * - S6
     - rst_n falling just before a core_clk edge reached trace_valid after that
       edge, so trace_valid fell one edge later than specified.
     - medium
     - The specification now has trace_valid low from the third core_clk edge
       after rst_n falls.
     - ``bench test=resets`` (trace_valid low during the reset). The exact edge
       is not checked.
   * - S7
     - Two trigger stages do not bring the block near 50,000 cells, and the
       specification still said four.
     - medium
     - Specification updated. Two is the lowest count the plan allows, and the
       measured size (59,316 cells after synthesis, 64,947 placed at route 11)
       is recorded against the figure.
     - ``bench test=trigger`` (a two-stage sequence)
   * - S8
     - A TC0 frame preempted by two TC1 frames, with the registered room signal,
       took the queue from the 29-entry admission limit to 33 descriptors, so an
       admitted frame lost its descriptor.
     - low
     - Admission only while at most 27 descriptors are queued.
     - ``bench test=directed`` (the trace queue filled while the port is
       stalled, then dn frames far apart. The frame that finds 27 descriptors
       queued is admitted, those that find 28 to 31 give their header alone,
       and the rest no record, checked against fb_drop and the loss record.)
   * - S9
     - The RTL restarted the 64-cycle loss window on any loss, and the
       specification only on frame losses. A packet lost late in the window gave
       one loss record in the RTL and two in the reference model.
     - low
     - The specification now restarts the window on any loss.
     - ``bench test=backpressure``, ``bench test=overdrive`` (the bench checks
       at least 64 cycles between loss records)
   * - S10
     - Under sustained overload no loss record was written until the overload
       ended, and the counts saturated.
     - low
     - A loss record at once when any count reaches 0x8000.
     - ``bench test=directed`` (one-word frames both ways at one pair a cycle
       with trace_ready low for 35,000 cycles. The loss record whose
       frames-dropped count passed 0x8000 must come while the losses go on,
       and the counts must match the frames missing or without payload.)


Review of the release 1.1 ECO
-----------------------------

The plan of the functional ECO that fixes the skipped history reads was reviewed
against the repository at release 1.0. E1 to E5 are its findings, N1 to N4 the
smaller ones, and F1 a case that the first form of the fix failed, found by the
bench and the history port model while the fix was made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - Back-to-back data frames without payload (SOF, EOF, CRC: 1.5 pairs) ask
       the single-port history for two reads and two writes every three cycles.
       The two-entry write buffer fills and reads are then skipped, so replays go
       unchecked. The history port budget assumed at least two pairs a frame.
     - high
     - Only a frame that is 1 to 16 behind the expected FSN at its EOF reads. A
       replay of a frame still in flight takes that frame's verdict write by
       forwarding. One access per frame (plan, section History port).
     - ``bench test=replays`` (frames without payload at one pair a cycle; 60
       replays missed replay_mismatch on the 1.0 RTL), the history port model
       with 1.5-pair spacing (the 1.0 rule fails it)
   * - F1
     - With the read rule of E1 but the 1.0 guard, which held a read back
       whenever a verdict was due with two writes queued, new frames turning at
       once into replays still lost reads: the guard also stopped for a replay's
       verdict, which writes nothing.
     - high
     - A read waits only when a verdict write enters a full buffer.
     - ``bench test=replays`` (new frames, then replays without payload), the
       history port model's variant with the 1.0 guard (fails)
   * - E2
     - The fix drives the history macro's ce, we and addr through no register.
       Copying only the changed registers' cones leaves the old gates on the
       macro pins, so the layout keeps the 1.0 rule and equivalence fails on the
       macro inputs.
     - high
     - The changed endpoints come from comparing the two synthesized netlists:
       register inputs, macro input pins and output ports. New logic drives the
       head of each endpoint's buffer chain, so the SRAM-input hold buffers stay.
     - sign-off equiv and rtl on the ECO netlist; gate-level runs of the bench
       on it
   * - E3
     - With the fix in rtl/, the flow would lay out the fixed RTL and the 1.0
       start could not be rebuilt. 1.0 was built at 8 threads (the default is 4)
       and only a prefix of its DEF hash was on record.
     - high
     - rtl/ and the flow stay at 1.0 and the fix is a patch in eco/. make start
       builds at 8 threads and compares the full SHA-256 of the DEF.
     - ``make start`` in the clean ``make signoff`` (hash equal; a changed hash
       stops it)
   * - E4
     - One build folder for start, resynthesis and ECO would let the own checks
       and views read the 1.0 layout while frozen reads the ECO's.
     - high
     - Folders build/start, build/resynth and build/eco. The configuration, the
       own checks, the views and their checks read build/eco.
     - the clean ``make signoff`` of release 1.1 with frozen judged
   * - E5
     - Resynthesized cones bring flops without scan and clock gates with a tied
       test enable, which would not shift, change a tree or break clock slew.
     - high
     - The patch adds no register and no clock gate. The 36 start gates of the
       changed registers keep their place and test enable and take the new enable
       logic.
     - frozen clock_tree, check-scan-routed and check-clocks on the ECO layout
   * - N1
     - An ECO that removes every filler counts as removing start cells.
     - low
     - Only the fillers under new cells are removed, and those left free are put
       back under their own names.
     - frozen placement
   * - N2
     - make signoff counted the sign-off command as passed on exit 0, which
       SIGNOFF OPEN and PARTIAL also give.
     - low
     - Only a SIGNOFF PASS verdict line counts.
     - an OPEN verdict counted as failed (run record ECO 01)
   * - N3
     - make signoff wrote the figures on every run, so the record check was
       never judged.
     - low
     - make signoff judges the record. make record writes it, only for a change
       meant to move the figures.
     - the record check in the clean ``make signoff`` of release 1.1
   * - N4
     - The bench already has the twelve runs that the sign-off command allows, so
       a new run for the cases of E1 would be refused.
     - low
     - The cases are four more phases of the replays run.
     - ``bench test=replays``


Review of the release 1.2 test mode
-----------------------------------

The first plan of release 1.2, a scan capture mode closed by a hold ECO, was
reviewed against the repository at release 1.1, and each finding was checked
against the kit's Liberty, the constraints, the Makefile and the flow. C1 to C5
below are its findings and are not the checked cases C1 to C3 of the first review.
Beside them, rst_n and ring_rst_n are now held high during the capture, as in the
shift, since their hold check is cut in every mode (integration notes, section
Test mode and scan).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - The plan held that the capture paths between the former clock domains
       were never timed, and planned a hold ECO for them. SDFHx1 has
       unconditional setup and hold arcs on D beside the two conditioned on SE
       low, so scan_shift, with scan_en held at 1, already times every D path on
       the test-mode trees. The ECO would have found nothing, and the
       integration notes would have kept an untrue statement. What no mode timed
       was scan_en itself, which case analysis held in all three.
     - high
     - A mode scan_capture with test_mode held and scan_en free, its D-path
       slacks compared with those of scan_shift, and the scan_en net read
       before any ECO. Nine SE pins on the port buffer's own net missed hold, so
       ECO 02 rebuilds the tree. The integration notes (section Test mode and
       scan) now say what is timed.
     - the path report of the 1.1 layout in scan_shift and scan_capture at SS
       and FF (run record Capture 01), scan_capture in sign-off at SS, TT and FF
   * - C2
     - Both bad inputs proposed for the capture test needed hold misses or ECO
       cells that would not exist, so the test could not fail without an ECO.
       The simulator hook annotated max delays only, so an early-data hold miss
       would not show.
     - high
     - A bad input that needs no ECO: one named capture flop's clock-pin delay
       raised above its hold slack in the FF delay file. The simulator hook
       takes min delays, and the check runs with max delays at SS and min
       delays at FF.
     - ``make check-capture`` (SS max, FF min), ``make check-capture-bad`` (must
       fail and name the flop)
   * - C3
     - The SRAM models give X after an edge with ce low and fill with X on a
       write to an unknown address. From an X start the capture compare is then
       X against X at every register that a macro feeds, so it is either
       vacuous or always failing.
     - high
     - The run with delays and the zero-delay run start from the same random
       state. Bits unknown in the zero-delay run are not compared and are
       counted per pattern. Timing at the macro pins rests on sign-off timing.
     - ``make check-capture`` (its output gives the uncompared bits of each
       pattern)
   * - C4
     - The plan let a class that could not be closed stay pending while the
       release went on, but any pending row gives SIGNOFF OPEN, on which make
       signoff, make record and make release all fail.
     - medium
     - A pending class means that release 1.2 is not signed off. It is released
       only after three different, well-founded attempts, with the release
       record written from that run.
     - the release run's verdict line (run record Release 1.2)
   * - C5
     - Repairing in four modes with ECO 01's mechanics puts scan_capture into the
       mode list of ``flow/settings.tcl``, which the 1.0 flow and every ECO 01
       stage read. make start then repairs in four modes, its DEF no longer
       matches its recorded hash, and the rebuild stops.
     - high
     - The list in ``flow/settings.tcl`` stays at three modes. scan_capture
       enters the sign-off configuration, the mode reports, the hand-off views
       and the stages of ECO 02, which take their own list. make eco2 checks
       ECO 01's DEF against its recorded hash.
     - the start and ECO 01 hashes matched in the clean ``make signoff`` of
       release 1.2


Review of the release 2.0 speed-grade plan
------------------------------------------

Rows S1 to S6 are the findings of the review of the plan for the 1.15 GHz grade
on a new base layout, read against the release 1.2 repository. Nothing was run
for the review itself; each row names the run or test that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - Spare groups with a scan flop and a clock gate, fixed and don't-touch,
       before the clock trees: a don't-touch flop stops the tree builder, spare
       scan flops on no chain fail the scan and floorplan checks, and spares
       created before stitching would be chained.
     - high
     - Spare flops are plain DFFHQN cells with tied clock pins and no
       don't-touch, created after stitching (``flow/spares.tcl``), with no
       spare clock gate. Both checks accept only plain ``spare_`` flops with a
       tied clock.
     - the clock tree stage lists the sinks of every clock and stops on a spare
       flop; ``make check-scan-bad`` and ``make check-floorplan-bad`` take a
       real flop off its chain and must fail naming it
   * - S2
     - The bench counts back-pressure windows in core cycles, but the model and
       the case generator placed them at 1 ns a cycle. At 869.5 ps the
       250-cycle episode would fall between two measurement windows and read
       100% without testing anything.
     - high
     - The model and the generator take the core period, tests/cases is
       regenerated at 869.5 ps, and the generator refuses an episode that lies
       outside its measurement window.
     - ``make cases-bad`` (must refuse a moved episode); the back-pressure
       figures of 2.0 beside 1.2's in run record Release 2.0
   * - S3
     - The phase test fixed the core period at 1.0 ns and told the branch by a
       high phase over 1.86 ns. At 3,478 ps every ls_clk phase is about
       1.74 ns, so ls phases would count as word-clock entries.
     - medium
     - The periods come from the test's arguments (by default the design
       description), the branch from the enables of the switch's two clock
       gates, and the 1.7 ns bar applies to every phase width.
     - ``make check-phases-routed`` at SS, TT and FF, and ``make
       check-phases-bad`` (ls_clk phases of 1.68 ns, must fail on them alone)
   * - S4
     - With only target_ns set and +period_ns among the plusargs, no bench run
       would apply each clock's period and the bench and power workload would
       run at 1.0 GHz.
     - medium
     - period_ns and target_ns are both 0.8695 (core_clk) and 3.478 (ls_clk)
       in design.json, with no +period_ns in the plusargs.
     - the bench check of the clean sign-off, with every clock's period applied
   * - S5
     - Keeping the 1.2 outline holds the start's cells within about 11,556 to
       11,901 um2, and synthesis at 869.5 ps adds area.
     - medium
     - The floorplan keeps the 1.2 outline only while it lies within 1% of the
       utilization's die, and derives it again otherwise, pins on the same
       sides in the same order. The locked cap comes first.
     - the start's utilization and die in run record Speed 01 and in the
       sign-off figures (die_area_um2, goals)
   * - S6
     - trig_out had +100.3 ps at 1.0 GHz and trace_ready to the skid counter
       +94.2 ps; at 869.5 ps both would miss by about 30 ps with little logic
       in them.
     - medium
     - Read first where their time goes; the repair with LVT and then SLVT
       closes both without an RTL change, and the trace port's protocol is
       unchanged.
     - their slacks at SS in run record Speed 01 and at sign-off (run record
       Release 2.0)

Review of the release 2.1 ECO plan
----------------------------------

Rows M1 to M5 are the findings of the review of the plan for the replay check after a peer AFC
on the 2.0 layout, read against the release 2.0 repository. Nothing was run for the review
itself; each row names the run or test that covers it now (run record ECO 03).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - M1
     - The plan read only for frames expected at their EOF. A frame up to 15
       ahead at its EOF (F4' after F3' fails at the analyzer alone) is made a
       replay by a peer AFC before its verdict and never reads.
     - high
     - Every non-replay EOF reads while the write buffer is empty, which
       displaces no retire; the residual (an EOF meeting an occupied buffer)
       is stated in the interface specification, Where requests meet.
     - the replays run of the bench, both directions (``make eco-bench-2v0``
       fails on RTL 2.0, the 2.1 bench passes), and the history port model
       with the 2.1 rule (``make model``)
   * - M2
     - Incremental routing on the routed database moved far more nets than
       were touched (clock nets among them) in ECO 01 and ECO 02, and the
       frozen table would then cover every layer.
     - high
     - The ECO nets are routed alone in a scratch session with every other
       net held as special wiring, and spliced into the patched DEF; a net
       that only gains a load keeps its wiring and gains a branch. The frozen
       table holds V4 to M9.
     - the splice report (9 ECO nets changed, 0 others), ``make
       eco-splice-bad`` (a rerouted clock leaf net stops the splice), ``make
       report-clock-nets`` against 2.0 and ``make check-phases-routed`` on the
       ECO layout
   * - M3
     - The case could not be built from an RTL and bench patch alone: the
       generator refused verdicts near a peer AFC and raced only a NAC, and
       the port model allowed and covered the unchecked replay.
     - medium
     - The generator races the AFC against the verdict with the outcome of
       each side, aimed at the middle of its window; the model's allowance
       and cover are narrowed to the residual, and a variant with the 2.0 rule
       must fail.
     - ``make model`` (history_port passes, history_port_2v0 stops on its
       data assertion), ``make eco-cases-check``, and the bench case on RTL
       2.0 and 2.1 and in the gate-level runs of sign-off
   * - M4
     - Spare gates and their tie nets are don't-touch, and the database
       refuses to connect or disconnect their pins.
     - medium
     - The ECO script clears the mark on the spares that it takes and their
       group's tie net, makes the change, and marks the tie net and the gates
       left on it again.
     - the ECO stage's log (``build/eco03/netlist.log``): each spare taken and
       re-marked in the three spare-gate recipes; the shipped recipe takes
       none, and 594 spare gates are free and marked
   * - M5
     - A rule that knows whether the entry holds a good copy needs the entry
       state at the EOF address, about 62 AOI22 or OAI22 a direction against
       66 of each in the block.
     - medium
     - Not taken. The chosen rule is one OR of the old decision with the
       frame end and an empty buffer, one gate a direction (two to three
       spare gates in the spare recipes).
     - run record ECO 03, Rule and model

Review of the release 2.2 power recovery plan
---------------------------------------------

Rows P1 to P5 are the findings of the review of the plan for a power recovery at the 1.15 GHz
grade on a new base layout with release 2.1's abstract, read against the release 2.1 repository.
Nothing was run for the review itself; each row names the run or test that covers it now (run
records Power 01 and Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - P1
     - With no power window, power is averaged over the whole workload run, a third of which is
       reset, register-ring reads and drain; gating idle units would meet the goal on that tail.
     - high
     - Power is judged from the first PHY word to the last record leaving the block (80 to
       2373 ns), 2.1 is measured again in that window as the baseline (19.866 mW of logic), and
       the goal is 90% of it; the whole-run figure is reported beside it.
     - the sign-off power group on 2.1 (build of 1d0390f) and on 2.2, both with that window, and
       over the whole run (``make power-run``); ``make check-power-window`` and its bad input
   * - P2
     - trace_data reloads every cycle while trace_valid is low and the bench reads it only while
       valid, so a stuck-on enable there would survive the mutants while the bench is locked.
     - high
     - New enables only on registers whose value reaches no port or macro pin in any cycle; port
       registers keep 2.1's behaviour.
     - ``make check-ports`` (every output against 2.1's RTL, four-state, all twelve runs);
       ``signoff run --only bench,mutants`` with the default draw and seeds 1 and 2
   * - P3
     - The deskew pair register loads on every word of a burst and the delay-line symbols cannot
       take an enable; new gates in the front-end trees move their insertion and the switch's
       load, with 2 ps of phase margin at SS.
     - medium
     - Lane front ends and deskew get no enable; switch, test-mux and root-buffer cells keep their
       places and sizes. The 7-bit split does change the elastic buffers' write-side gates in the
       word-clock trees (103 gates each against 119).
     - check-phases-routed at SS, TT and FF; check-clocks insertion for the word clocks and ls_clk
   * - P4
     - A gate above an SRAM clock adds logic power while its saving lands in macro power, and
       moves the macro clock pins off the arrival of their drivers on paths with +31.5 ps at SS.
     - medium
     - SRAM clocks are not gated.
     - the census row per macro (run record Power 01); the macro-pin paths in ``make
       report-paths`` keep their class
   * - P5
     - With the outline fixed, the floorplan check leaves about +216 / -130 um2 of cell area;
       retiring 800 to 1,000 small gates for multiplexers, or merging every enable into one gate
       (-563 um2), fails it.
     - medium
     - Merging bounded by the window: ICGx2 gates of up to 7 bits (2,678 against 2,835), cells
       -7.9 um2, die +0.29% from the formula. A first layout with 8-bit gates needed multiplexers
       on the trace registers to stay inside (+0.94%); they cost power and were withdrawn.
     - check-floorplan on the 2.2 floorplan (check-floorplan-routed in make signoff, and CI's
       floorplan check)

Faults in the release 2.2 RTL
-----------------------------

Rows F1 to F8 are faults of release 2.2's RTL on input that the specification allows, found
after its release. Each row names the test that failed on release 2.2 and passes now (run record
Repair 01). F3 replaces the link restart by lock loss of row L4, and F1 and F2 put enables and
gates on front-end registers that row P3 had left without.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test
   * - F1
     - A start-of-burst marker in the first three valid words of a lane is missed (alignment
       needed two consecutive valid words, and the deskew needed every delay-line slot valid),
       and the whole burst is lost.
     - high
     - Alignment from a comma in any valid word, the comma word decoded from the comma on, the
       burst entered on the marker pair.
     - ``bench test=modes`` (SOB at bits 80/84 and 40/40, Rate B and ls_clk)
   * - F2
     - One word with valid low inside a burst ends the burst and cuts the frame in flight.
     - high
     - Valid low pauses a lane. A burst ends on a lane's alignment loss or a change of the
       switch's clock, and the deskew's delay lines advance per valid word (gated).
     - ``bench test=modes`` (one invalid word inside a frame on both clocks, valid in about
       half the words on ls_clk); check-phases-routed with the new front-end gates
   * - F3
     - Every burst end that lowers lock frees the open messages, so a message split over two
       bursts loses its first segments unmarked.
     - high
     - The link restart is the direction's front-end soft reset (and the core reset).
     - ``bench test=directed`` (one message over two HS bursts; the restart by soft reset)
   * - F4
     - Rejected frames with short headers carry bit 42, CPort and the other reassembly fields
       into their trigger events and match a stage.
     - medium
     - The fields come only from frames taken into a message.
     - ``bench test=trigger`` (replay, CRC error and sequence gap on CPort 9)
   * - F5
     - One direction of Rate B's shortest frames loses payload at 0.76 records a cycle, because
       the formatter fetches an item only after the one before has left.
     - high
     - The engine fetches the next item while the records of the current one leave, one record
       a cycle, in 70 units of synthesis area.
     - ``bench test=slots`` (120 one-symbol frames, every frame whole); ``make backpressure``
   * - F6
     - The running disparity is taken per code group, so a code group in the other column's
       form with two unbalanced sub-blocks fails the clean frame after it.
     - medium
     - The disparity is taken after each 6-bit and 4-bit sub-block.
     - ``bench test=errors`` (D.0.0 and D.31.4 in the other column's form, then the
       retransmission)
   * - F7
     - A request straddling the release of ring_rst_n misframes the node: a data word is taken
       as a header.
     - high
     - The node counts strobed words through the reset and drops the whole of a request whose
       header it dropped.
     - ``bench test=ring`` (header in ring cycle 1 or 2 after the release)
   * - F8
     - A short rst_n or ring_rst_n pulse leaves one end of the ring handshake holding a request
       that the other performs again.
     - high
     - The core end leaves reset only after the ring end is seen out of reset.
     - ``bench test=resets`` (pulses of 0.3, 1, 3 and 5 ns)

Review of the release 2.3 repairs
---------------------------------

Rows V1 to V9 are the findings of a review of the plan, interface specification and integration
notes as release 2.3 changes them, read without the RTL or the bench. Nothing was run for the
review. Five findings are closed by statements in the interface specification. Four describe
behaviour that release 2.2 had as well, outside the repairs, and stay open (README).
Row V10 was found while writing a test for a surviving mutant, and stays open too.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - V1
     - An open message survives an alignment loss during which exactly 32 frames of its TC go
       unseen, and the next frame, whose FSN is the last accepted + 1, continues it.
     - medium
     - None. The FSN is 5 bits wide, so no rule of the decoder or the reassembly can tell 32
       lost frames from none; before 2.3 a burst end freed the message, now only a link
       restart does. Open.
     - none
   * - V2
     - After a soft reset, the continuation of a freed message opens a message of its own,
       whose command packet and UPIU fields come from the middle of the message.
     - medium
     - None in this release. Short headers do not mark a message start, and 2.2 did the same
       after its link restart. Open.
     - ``bench test=directed`` (restart by soft reset, last segment alone)
   * - V3
     - A soft reset or lock fall between an EOF entry and its CRC entry leaves the EOF held in
       the elastic buffer until the next burst's first entry.
     - medium
     - None in this release; the hold rule is release 2.2's. Open.
     - none
   * - V4
     - Realignment after an alignment loss with lock held high was not stated.
     - medium
     - Stated: the lane takes its alignment from the next K28.5 in a valid word.
     - interface specification, PHY interface
   * - V5
     - The two-word limit on one lane running ahead, and the lane from which the 4 run-out
       edges count, were not among the PHY obligations.
     - medium
     - Both are PHY obligations, counted from the last valid word of either lane, and the
       lanes' valid bits fall apart by their skew.
     - interface specification, PHY interface
   * - V6
     - The trigger event of a frame whose message found no free slot was not stated, and could
       have made back-pressure change trigger events.
     - medium
     - Stated: such a frame is reassembled all the same (its event fields and UPIU bytes are
       set), and a continuation after a sequence gap is not.
     - interface specification, Trigger (no bench case plays a slotless message with a
       trigger stage on it)
   * - V7
     - The stated slot rules predict no lost command packet in the back-pressure runs, but the
       runs lose 6 to 18.
     - medium
     - None in this release. When the engine frees a slot against the records still queued is
       not stated exactly enough to predict cmd_lost. Open.
     - ``make backpressure`` (the counts)
   * - V8
     - "One disparity error" for a code group in the other column's form is wrong where a line
       error changed the group and the sender's disparity did not follow.
     - low
     - Stated: the first unbalanced sub-block after it is then a second disparity error.
     - interface specification, Symbols and frames
   * - V9
     - A ring run of fewer than three strobed words (a request cut by an upstream reset) has
       no stated outcome at node 5, and the timestamp origin can be three edges after rst_n.
     - low
     - The timestamp origin now names the third edge. The short run stays open.
     - none
   * - V10
     - A start-of-burst marker whose second byte has a disparity error has no stated outcome.
       The RTL takes it as a marker and counts the error in code_err, and the reference model
       takes it as no marker. Found while testing mutant 0 of the default draw, which only this
       input can reach.
     - low
     - Open. The interface specification must state the case before the RTL or the model
       changes, and mutant 0 then gets its test.
     - none
