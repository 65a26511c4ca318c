unipro_lce design plan
======================

``unipro_lce`` is the UniPro link capture engine of the UFS protocol analyzer. It
watches both directions of a two-lane HS-G4B link through the analyzer PHY,
decodes the data-link layer, rebuilds command packets per CPort, runs a staged
trigger and streams timestamped 128-bit trace records to the trace memory
controller. It is one flat ASAP7 block of 64,661 placed cells (58,310 after
synthesis) and nine SRAM macros, timed with core_clk at 1.15 GHz at SS (0.63 V,
100 C) on one layout in four modes: func_hs, func_ls, scan_shift and scan_capture.

Release 2.0 is this 1.15 GHz grade, on a new base layout. Its function is that of
release 1.2, and it keeps 1.2's outline and pin places. Release 2.1 added a read
rule of the history port by ECO, and release 2.2 is a new base layout with that rule
in its RTL and less logic power, with 2.1's abstract. The releases 1.0 to 1.2 ran
at 1.0 GHz, and each release is built from its own commit.

This plan is the specification of the block, with its floorplan and clocking.
What is seen at the ports and registers is specified in the interface
specification, and chip integration is covered by the integration notes.

We call the host-to-device direction ``dn`` and the device-to-host direction
``up``. Every unit below exists once per direction unless stated.


Data flow
---------

A symbol pair (two 16-bit symbols with their control flags and error bits) is the
unit of work. The core takes one pair per direction per cycle and never stalls
its input.

1. Each lane front end registers the PHY word at the pins (40 bits, valid, lock),
   finds the K28.5 comma in an 80-bit window of the last two valid words, shifts
   the word into code-group alignment and decodes four 8b/10b code groups with
   running disparity per sub-block. Words with valid low are skipped.
2. The deskew unit aligns the two lanes on the start-of-burst marker (up to two
   words of lane skew, counted in valid words) and forms pairs. Lane 0 carries the
   even symbol and lane 1 the odd one, so each word clock edge gives two pairs.
   At a marker pair inside a running burst it pairs nothing from the first lane's
   marker on until the other lane's marker has come, and then starts from both.
   Each lane holds every marker of its delay line until a start takes it, and the
   two lanes' markers pair in order, so a lane's next marker may come before the
   other lane's last one.
3. The elastic buffer (8 entries of two pairs) crosses into core_clk with Gray
   pointers and gives one pair per core cycle. Filler pairs are dropped before the
   write. An entry whose last symbol is an EOF, or whose last pair is an EOF and a
   filler, is held until the next entry is written, so the EOF pair and the pair
   with its CRC leave on consecutive cycles.
4. The data-link decoder delineates frames, with TC1 preempting TC0 and control
   frames preempting either. It keeps three CRC-16 contexts (TC0, TC1, control
   frame), applies the receiver rules below, writes the payload into the frame
   buffer of its TC and issues a frame descriptor at the verdict.
5. The reassembly unit follows the L3 and L4 headers of accepted frames, writes
   message bytes into a command buffer slot taken from a free list and tagged
   with its CPort, and extracts the UPIU header fields of a message's first
   frame for the trigger.
6. The staged trigger matches frame and line-state events from both directions
   against ``TRIGGER_STAGES`` stages and drives the trigger pins.
7. The formatter turns descriptors, payload, command packets, line-state changes
   and trigger marks into 128-bit records. Each direction's engine fetches the
   next item's buffer words while the records of the item before it leave, so it
   can send a record in every cycle. Records go east with valid/ready, and
   through the trace buffer only when they cannot go straight out.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 34 12

   * - module
     - copies
     - clock
     - job
     - cells (estimate)
   * - lce_lane_frontend
     - 4
     - fe_clk_dn, fe_clk_up
     - capture, comma alignment, 8b/10b decode
     - 1,500 each
   * - lce_deskew
     - 2
     - fe_clk
     - lane alignment, symbol pairs
     - 1,000 each
   * - lce_elastic_buffer
     - 2
     - fe_clk to core_clk
     - asynchronous FIFO, 4:1 synchronous in func_ls
     - 1,400 each
   * - lce_clock_switch
     - 2
     - word clock, ls_clk, core_clk
     - glitch-free switch, activity detector, scan override
     - 30 each
   * - lce_line_state
     - 1
     - core_clk
     - bursts, PACP power-mode and gear changes, switch requests
     - 1,500
   * - lce_dl_decoder
     - 2
     - core_clk
     - frames, CRC, sequence numbers, AFC/NAC, history
     - 5,000 each
   * - lce_reassembly
     - 2
     - core_clk
     - L3/L4 headers, CPort segments, UPIU fields
     - 3,500 each
   * - lce_trigger
     - 1
     - core_clk
     - staged matcher and sequencer
     - 1,000 + 2,500 a stage
   * - lce_trace_formatter
     - 1
     - core_clk
     - timestamps, arbitration, loss counts
     - 4,000 with its parts below
   * - lce_fmt_engine
     - 2
     - core_clk
     - descriptor queue, frame and command packet records of one direction
     -
   * - lce_fmt_hold
     - 2
     - core_clk
     - holds of 8 entries for line-state and mark records
     -
   * - lce_fmt_output
     - 1
     - core_clk
     - trace queue, head and skid registers of the east port
     -
   * - lce_ring_node, lce_regs
     - 1
     - ring_clk, core_clk
     - register ring node, registers, counters
     - 2,500

The front end decodes each code group in ``lce_8b10b_decode`` (four per lane),
and the decoder updates its CRC contexts in ``lce_crc16``. SRAMs, clock gates,
clock muxes and synchronizers sit behind the wrappers ``lce_sram_*``,
``lce_clock_gate``, ``lce_clock_mux`` and ``lce_sync``.

Size
~~~~

The estimates above added up to about 46,000 cells with four trigger stages, and
placement, the clock trees and repair were to bring the block near 50,000 placed
instances. Release 2.0 has 58,506 cells after synthesis and 65,098 placed instances
in its final layout, with ``TRIGGER_STAGES`` at 2, the lowest count the plan allows.
Release 2.1 places three more cells and a filler by ECO 03 (65,101), and its patched
RTL synthesizes to 58,575 cells, a netlist used only for the equivalence proof.
Release 2.2, with its power enables and clock gates of up to 7 bits, synthesizes to
58,310 cells and places 64,661; the table below is still release 2.0's.
The registers of stages 2 and up are unmapped. The synthesis log counts 58,515
cells, because it includes the nine macros. In release 1.x, synthesis with four
stages gave about 59,400 cells against 59,316 with two, so the trigger is not where
the estimate fell short.

The table counts both netlists by class. The synthesized netlist is flat, but its
registers keep the hierarchy prefix in their names. Every other logic cell is given
the unit that most of its loads belong to, or failing that, most of its drivers.
Fill and the 4,499 tap cells are not counted, as in sign-off. The counts come from
``scripts/cell_classes.py``, which reruns on any netlist or DEF of the flow and fails
when a cell matches no class or the classes do not add up to the cells read. The
script counts the 132 tie cells of the spare groups with the other tie cells, and the
table moves them to the spare groups::

   python3 scripts/cell_classes.py build/flow/eco/final.def --expect 65098

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - estimate
     - synthesis
     - placed
     - registers
   * - lane front ends (4)
     - 6,000
     - 6,032
     - 6,028
     - 552
   * - deskew (2)
     - 2,000
     - 1,662
     - 1,661
     - 510
   * - elastic buffers (2)
     - 2,800
     - 2,674
     - 2,667
     - 1,424
   * - clock switches, test muxes, reset synchronizers
     - 60
     - 224
     - 218
     - 66
   * - line state
     - 1,500
     - 1,144
     - 1,150
     - 486
   * - data-link decoders (2)
     - 10,000
     - 11,286
     - 11,226
     - 2,874
   * - reassembly (2)
     - 7,000
     - 8,446
     - 8,392
     - 2,724
   * - trigger, two stages
     - 6,000
     - 1,697
     - 1,694
     - 36
   * - formatter without the descriptor queues
     - 4,000
     - 12,015
     - 11,994
     - 3,958
   * - formatter descriptor queues (2)
     -
     - 5,375
     - 5,371
     - 5,120
   * - ring node and registers
     - 2,500
     - 4,468
     - 4,516
     - 1,448
   * - SRAM read registers (9 wrappers)
     -
     - 646
     - 638
     - 571
   * - logic, subtotal
     - 41,860
     - 55,669
     - 55,555
     - 19,769
   * - inferred clock gates
     -
     - 2,835
     - 2,835
     -
   * - scan lockup latches
     -
     -
     - 26
     - 26
   * - scan output gates and buffers
     -
     -
     - 16
     -
   * - scan_en tree buffers
     -
     -
     - 585
     -
   * - hold buffers
     -
     -
     - 1,927
     -
   * - clock tree buffers
     -
     -
     - 721
     -
   * - repair buffers and inverters
     -
     -
     - 2,240
     -
   * - port buffers
     -
     -
     - 198
     -
   * - tie cells
     -
     - 2
     - 203
     -
   * - spare cells with their ties
     -
     -
     - 792
     - 66
   * - total
     -
     - 58,506
     - 65,098
     - 19,861

* The formatter is the largest miss. Its two descriptor queues of 32 entries of 80
  bits are 5,120 flip-flops (see `Trace buffer`_), and the rest of it holds 3,958
  more registers against an estimate of 4,000 cells in all.
* The trigger's stage registers (VALUE, MASK, COUNT and CTRL, 275 bits a stage) and
  the 17 counters of 32 bits sit in the register block, which is why the trigger
  comes in under its estimate and the ring node and registers over theirs.
* Synthesis turns every register enable of 4 bits or more into a clock gate, which
  the estimate left out. Synthesis ties their SE pins low, and the scan swap puts
  scan_en on them, so they need no further cells for test.
* Placement, the clock trees and routing add the hold, clock tree, repair and port
  buffers of the table and 201 tie cells, 5,287 cells in all, against the 4,000 that
  the plan allowed for them. The scan chains are ordered by clock leaf once the trees
  exist, which keeps the hold buffers down (see `Power and test`_).
* The spare groups are about 1% of the instances (see `Spare cells`_).

The block is planned at this size. The first synthesis gave no setting of
``TRIGGER_STAGES`` within 2 to 6 that comes near 50,000 placed instances, so the
plan's figure no longer holds.


Throughput
----------

HS-G4B runs each lane at 11.6608 Gbit/s (Rate B), so the PHY's 40-bit word
clock is 291.52 MHz (249.6 MHz at Rate A). A lane word holds two symbols, so each
direction delivers 2 x 291.52 = 583 M pairs/s. At 1.15 GHz that is
583 / 1150 = 0.507 of the core's one pair per cycle (0.583 at 1.0 GHz), so the core
has 1/0.507 = 1.97 times the link's rate, above the 1.7 times asked for. Every unit
from the elastic buffer to the trigger accepts one pair per direction per cycle with
no stall. The overdrive run plays the word clocks at two core periods (1.739 ns),
which gives exactly one pair per core cycle per direction.

The link's rate is fixed in nanoseconds, so every per-cycle rate below scales with
the core period. At 1.15 GHz the records of Rate B traffic arrive at 1/1.15 of
their rate per cycle at 1.0 GHz, about 13% fewer per cycle, while the trace port,
which takes one record per core cycle, moves 15% more records per nanosecond.

The trace port takes one record per core cycle, and the formatter can send one in
every cycle. The trace side keeps every frame whole while the records that both
directions offer together stay below one a cycle. One direction of Rate B's
shortest data frames (SOF, one data symbol, EOF and CRC, each frame a message)
offers 0.76 a cycle and is carried whole. The same traffic in both directions
offers about 1.5 a cycle, more than the port carries, and the block then loses the
payload of whole frames, which it counts and reports in loss records.


Data-link receiver rules
------------------------

The decoder judges each frame as the link's own receiver does, so the trace shows
what the receiver accepted. The rules below are model-checked (see `Protocol
models`_). Each TC has its own state:

* ``E``, the expected FSN, and a synced flag, cleared by the core reset.
* ``H``, the highest FSN known to have been sent (modulo-32 window).
* A replay window flag, set by a NAC, cleared when an accepted frame or an AFC
  moves ``E`` so that (E - H) mod 32 lies in 1 to 16.

At the end of each data frame (EOF and CRC):

1. CRC bad, or a symbol with a code or disparity error. The frame is not accepted
   (verdict ``crc_err``). If the EOF symbol decoded without a code or disparity
   error, its FSN ``f`` is used: ``H`` becomes max(H, f), and if ``f`` is at or up
   to 15 ahead of ``E``, the entry {TC, f[3:0]} is written with the no-reference
   mark. An ``f`` behind ``E`` writes nothing, because that entry holds the good
   copy. With a corrupted EOF symbol nothing is updated. Frames that follow are
   discarded until the replay arrives.
2. CRC good, not synced. The frame is accepted and sets ``E`` = FSN + 1 and ``H`` =
   FSN. This is the first good frame after reset.
3. CRC good, FSN = ``E``. The frame is accepted, ``E`` advances and ``H`` becomes
   max(H, FSN). Its replay flag is set when the replay window is open and the FSN is
   at or behind ``H``, that is (H - FSN) mod 32 <= 15. Its NAK flag is the entry's NAK bit, taken only if the
   entry is valid and holds the same FSN.
4. CRC good, FSN 1 to 16 behind ``E``. This is a replay of a frame already accepted.
   It is not accepted and does not write the history. It is checked against the
   entry {TC, FSN[3:0]}: ``replay_match`` when the entry is valid and holds the same
   FSN, CRC and length, ``replay_mismatch`` when it differs, and unchecked
   (replay flag only) when the entry is invalid, holds another FSN or carries the
   no-reference mark.
5. CRC good, otherwise (ahead of ``E``). The frame is discarded as a sequence gap,
   ``H`` becomes max(H, FSN) and the entry is written.

An AFC of the opposite direction with a good CRC acknowledges every valid entry of
its TC whose FSN lies in the 16 values up to and including its FSN ``F``. If ``F``
is at or up to 15 ahead of ``E``, the real receiver has taken frames that the
engine missed: ``E`` becomes F + 1, ``H`` becomes max(H, F) and the discard state
ends. An AFC while not synced is ignored. A NAC of the opposite direction with a
good CRC marks every valid entry of this direction that is not acknowledged, and
opens the replay window of both TCs.

Two limits follow from what the engine can know. A retransmission is flagged as a
replay only after a NAC that the engine saw, and only if the engine saw its FSN
before (in a good copy or a clean EOF symbol). A replay after the sender's replay
timer, with no NAC, is therefore accepted unflagged. No new frame is ever flagged
as a replay, provided that a cleanly decoded EOF symbol carries its frame's FSN. A
line error that turns it into another FSN up to 15 ahead flags the new frames up to
that FSN as replays. No frame is accepted twice.

History
~~~~~~~

The history has 32 entries indexed {TC, FSN[3:0]}. UniPro allows at most 16
unacknowledged frames per TC, so this index covers the window without aliasing.
An entry holds 46 bits: accepted (1), FSN (5), CRC (16), length (9) and
timestamp[14:0] (15). A CRC-failed frame is written with length 0x1FF, which no
real frame has, as its no-reference mark.

Beside the macro, each entry has four flip-flops: valid, FSN[4], acknowledged and
NAKed. They are cleared by the core reset, because the SRAM is not. A write sets
valid and FSN[4] and clears the other two. FSN[4] is kept in a flip-flop because an
AFC acknowledges a range of 16 entries in one cycle, and the index alone cannot tell
FSN f from f + 16.


Pipeline and latency
--------------------

Latencies count core cycles from the EOF pair leaving the elastic buffer's output
register. The trigger must fire within 10 cycles, and we plan 8.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - EOF pair leaves the elastic buffer register, history read issued
   * - 1
     - pair with the CRC symbol leaves (or it was the same pair)
   * - 2
     - symbol classification, last CRC update
   * - 3
     - CRC compare, history data registered
   * - 4
     - verdict (CRC, sequence, replay, discard), history write queued
   * - 5
     - frame event built with the CPort and UPIU fields
   * - 6
     - stage match, a masked compare of 128 bits for each source
   * - 7
     - sequencer advance, count and fire
   * - 8
     - trig_out register at the pin

The elastic buffer holds an entry that ends in an EOF until the next entry is
written, so the CRC pair follows in the same or the next cycle in every mode. Without
the hold, the CRC pair of a burst's last frame would follow 3 to 4 cycles later at
Rate A and microseconds later in PWM. A single filler may sit between an EOF in
symbol 0 and its CRC, since only pairs of fillers are dropped, so an entry whose
last pair is an EOF and a filler is held in the same way. ``make check-latency``
sends 0, 1, 2 and 5 fillers between every EOF and its CRC.

History port
~~~~~~~~~~~~

A data frame without payload (SOF, EOF and CRC) takes 1.5 pairs, so in one
direction frame ends can come one and two cycles apart in turn, two in every three
cycles. A single-port macro can then give each frame one access, not a read and a
write, so each frame takes only the one it needs:

* A frame reads its entry at EOF if its FSN is 1 to 16 behind the expected FSN of
  its TC as the registers hold it then, that is, if it is a replay of a frame
  whose verdict is done. From release 2.1 any other frame reads too while the
  write buffer is empty; no retire is pending then, so that read delays nothing.
  A replay of a frame still in flight takes the entry from that frame's verdict
  write (the forwarding below).
* The verdict writes accepted and discarded frames, and the no-reference mark of a
  CRC-failed frame. A replay writes nothing.
* Reads go first. Verdict writes wait in a two-entry write buffer that retires in
  a cycle with no read and answers a read of an entry it holds.
* A read can be issued before the write of an older frame that is still in
  flight (two cycles older, or the write queued in the same cycle). Every verdict
  write therefore also compares its index with the frames that have read but not
  yet reached their verdict (at most two) and replaces their read data.
* The verdict reads the acknowledge flip-flops in its own cycle. An AFC or NAC in
  the same cycle as a verdict write to the same entry applies after the write's
  clear, with the AFC range taken from the FSN being written. The verdict is thus
  ordered before an AFC or NAC of its own cycle.

* A read waits only in the cycle in which a verdict write enters a full buffer.

Apart from the reads while the buffer is empty, a frame takes both a read and a write
only when it reads as 16 behind and an older frame's verdict then moves the expected
FSN one further, so that it is discarded (or given the no-reference mark if its CRC
failed), or when a peer AFC moves the expected FSN past it. A sender within its
window sends neither. A read while the buffer is empty takes a cycle in which no
write waits, so no replay's read is held back and the buffer still drains (see
`Protocol models`_).

A peer AFC that is applied after a frame's EOF and before its verdict, and that
moves the expected FSN past that frame, makes it a replay. The link's own AFC for a
frame follows that frame's CRC by far more than the four cycles to the verdict, so
only an AFC that acknowledges an earlier copy of the FSN can do this, and it can
reach any frame that was expected or up to 15 ahead at its EOF. In release 2.0 such
a frame never read, so a corrupted retransmission passed as a clean replay. From
release 2.1 the frame has read at its EOF unless the write buffer then held an
entry, which is the case in the cycle after any verdict that writes and while writes
queue or replays read. Only such a frame, with no write of its own entry reaching
it, is still flagged as a replay without replay_mismatch (interface specification,
Where requests meet).

Release 1.0 read at every EOF and kept a read waiting whenever a verdict was due
with two writes queued. Frames without payload back to back asked for up to four
accesses in three cycles, and reads were then skipped (run record ECO 01). Release
1.1 mended this by ECO, and release 2.0 has that rule in its RTL. Release 2.1 adds
the read while the buffer is empty, by ECO 03 on the 2.0 layout, with the RTL
change as a patch (run record ECO 03), and release 2.2 has that rule in its RTL.

Timestamps are 48 bits, taken from the formatter's core cycle counter. It is 0
until the core's reset synchronizer releases, two rising core_clk edges after rst_n
rises, and adds one at every later edge. One count is one core_clk period, 0.8696 ns
at 1.15 GHz, and the count wraps after 2^48 cycles, about 68 hours. A frame's
timestamp is that of its SOF pair.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - instances
     - macro
     - use
     - port share at Rate B, 1.15 GHz
   * - u_fb_dn_tc0, u_fb_dn_tc1, u_fb_up_tc0, u_fb_up_tc1
     - fakeram_256x64
     - frame payload until its records are out
     - decoder writes 0.25 words per cycle, formatter reads as many
   * - u_cmd_dn, u_cmd_up
     - fakeram7_128x64
     - 8 slots of 16 words from a free list
     - reassembly writes, formatter reads completed packets
   * - u_hist_dn, u_hist_up
     - fakeram_32x46
     - frame history, index {TC, FSN[3:0]}
     - one access per data frame, a read for a replay or a write at the verdict, at
       most two per three cycles
   * - u_trace
     - fakeram_256x128
     - trace queue
     - a queued record costs one write and one read

Every wrapper registers the macro's ``rd_out`` once, so a read costs two cycles.
The typical-only macro view gives 218 ps clock-to-output before its 10% derate,
which leaves too little of the cycle for logic behind it. The kit ships a Liberty
view of fakeram7_128x64 but only an empty Verilog stub, so the project has its own
simulation models of all four macros, with a write that replaces the old word.

Frame buffers
~~~~~~~~~~~~~

A pair carries 4 payload bytes, and a 64-bit word holds 8, so the decoder writes a
word every second pair. At 0.507 pairs per cycle that is 0.25 words per cycle, and
the formatter reads as many, which is 0.51 of one port (0.58 at 1.0 GHz). Decoder
writes win the port and the formatter reads in the free cycles. A full frame of 288
bytes takes 36 words, so a buffer of 256 words holds seven. At SOF the decoder
admits a frame only if its buffer has 36 free words and its direction's descriptor
queue has room (see `Trace buffer`_). Otherwise it refuses the frame's whole
payload and counts it (``fb_drop``), and the header record comes with bit [96] set
and no payload. No queued descriptor can then point at overwritten payload. The
refusal is kept out of the frame flags, so that back-pressure never changes a
trigger event, and flag [0] means only that a frame over 288 bytes was cut.

Trace buffer
~~~~~~~~~~~~

A frame gives one header record and ceil(length/16) payload records, and a
completed message gives one command packet record and ceil(length/16) payload
records. At Rate B a direction moves 2 x 0.507 = 1.014 symbols per cycle.

* Long frames. A 288-byte frame with its AFC in the same direction takes 150
  symbols, or 148 cycles, and gives 19 frame records, so both directions make 0.26
  records per cycle. If every such frame also ends a message, its command packet
  (truncated at 128 bytes) adds 9 records and the total is 0.38.
* Short UPIUs. A 32-byte command UPIU in one frame has 34 payload bytes, so the
  frame with its AFC takes 23 symbols, or 22.7 cycles. It gives 4 frame records
  and 3 command packet records, which is 0.309 records per cycle per direction and
  0.62 for both.

The single-port queue carries at most 0.5 records per cycle once it holds
anything, since every record costs a write and a read. When records enter at rate
r while a backlog waits, 1 - 2r of the port is left to drain it, provided that the
queue is read in every cycle in which it is not written. The short-UPIU case (0.62)
is over 0.5, so a queue that took every record would never drain after
back-pressure.

The east port has four output registers, the head register at the pins and three
skid registers behind it. A queue read takes two cycles (macro and wrapper
register), so a read can issue in every cycle only if the output registers have
room for it and for the two reads in flight. The queue port works as follows:

* A read issues in every cycle in which the queue holds a record and the output
  registers have that room. Reads come before writes, and a write is taken only in
  a cycle with no read.
* The queue is bypassed while it is empty (nothing stored and no read in flight)
  and fewer than four output registers are full.
* The port is stalled when all four output registers are full, and the queue's
  port then only takes writes.

The formatter treats the two phases of an episode apart:

* While the port is stalled, every kind of record enters the queue, frames
  included.
* While the queue drains, no frame is started. Frames wait in their frame buffers
  and their direction's descriptor queue, and only command packet, line-state,
  mark and loss records enter the queue. A frame that has started is always served
  to its last record, because the command packets queued behind it hold command
  slots.
* Line-state and mark records go ahead of the round robin, so their holds of 8
  entries wait for at most one frame. Their grants leave the turn of the round
  robin alone.

The queue then drains at 1 - 2r with r the rate of the records that still enter:

* 0.47 records per cycle for short UPIUs (r = 0.26),
* 0.76 for long frames that each end a message (r = 0.12),
* nearly 1 for long frames inside long messages.

The short-UPIU case sets the depth of the descriptor queue. With trace_ready low
for 250 cycles, the queue takes about 0.62 x 250 = 155 records and then needs
about 155 / 0.47 = 330 cycles to drain. A direction ends a frame every 22.7
cycles, so about 15 frames of each direction wait for the drain. Each direction
has a descriptor queue of 32 entries, and a frame is admitted at SOF only while
at most 27 are queued. Up to three admitted frames can lie between their SOF and
their verdict (a TC0 frame preempted by two TC1 frames), and the room signal is
registered, which lets one more through, so an admitted frame always finds an
entry. The 15 waiting frames hold 5 words each, 75 of a frame buffer's 256
words, so the frame buffers are not the limit. This depth is what keeps
capture_pct at 100 through the workload's 250-cycle episode. The queue was sized
at 1.0 GHz, where the same episode left about 23 frames waiting.

The depth assumes one AFC per data frame. An AFC may acknowledge up to 16 frames,
and with such AFCs a frame and its share of an AFC take 20.2 symbols, or 19.9
cycles. The short-UPIU traffic then makes 0.70 records per cycle, with r = 0.30,
so the queue drains at 0.40. The same episode queues about 0.70 x 250 = 175
records, the drain takes about 175 / 0.40 = 440 cycles, and about 22 frames of
each direction wait, fewer than the 27 that are admitted. The estimate reaches 27
waiting frames at an episode of about 300 cycles, and from about 365 cycles this
traffic also fills the trace queue's 256 records.

The bench (test=directed) plays this traffic, 96 frames in each direction around
each episode, and prints the share of frames that keep their payload
(bench_afc16_capture_pct_10, _40 and _250 in sign-off). ``make backpressure`` plays
each episode in a case of its own at a given core period and also counts the
command packets lost. On the RTL of release 2.4 every frame stays whole at 10, 40
and 250 cycles at 1.0 GHz and 1.15 GHz, and at 400 cycles at 1.15 GHz, so the
estimate errs on the safe side. Command packets are lost from 250 cycles on (6 at
1.15 GHz, 12 at 1.0 GHz), because messages wait for slots while their packets stay
queued. With one AFC a frame, one 250-cycle episode loses no packet at 1.15 GHz and
4 at 1.0 GHz, and two such episodes lost 16 at 1.0 GHz on the RTL of release 2.3.
The interface specification (section Order and back-pressure) states these figures
as the tolerance. Longer
episodes were not measured on this RTL, because the case generator refuses an
episode whose frame admission it cannot predict.

When the queue is full the formatter stops reading frame buffers, and frames that
find no room at SOF lose their payload. A loss record with the counts follows once
the queue is empty and no loss of any kind has happened for 64 cycles, or at once
when a count reaches 0x8000, so that sustained overload still reports its losses.
The interface specification (section Losses) gives the exact rule and how each
lost frame is counted.

Command buffers
~~~~~~~~~~~~~~~

A message start takes a free slot. A slot is freed when the formatter has read the
packet out. An open slot is also freed on a link restart, when the frame that
opened it is rejected, and when an accepted frame of its TC does not carry the last
accepted FSN + 1. A link restart is a core reset or the front-end soft reset of the
slot's direction, and while that CTRL bit is 1 no message opens. A burst end, a
lock fall or a lane's alignment loss is not a link restart, and the decoder keeps
its sequence state across all of them. The short headers do not show where a
message starts, so a gap in the sequence is the only sign that the rest of an open
message was lost. With no free slot the packet is marked lost in its record and
counted (``cmd_lost``). Reassembly writes win the port, and the formatter reads in
the free cycles.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 27 20 12 26

   * - clock
     - source
     - period
     - setup uncertainty
     - clocks
   * - core_clk
     - chip PLL
     - 869.5 ps (1.15 GHz)
     - 30 ps
     - decoders, reassembly, trigger, formatter, registers, buffer read sides
   * - ls_clk
     - chip PLL, 1:4 of core_clk, rising edges aligned
     - 3,478 ps (287.5 MHz), high for the first 1,739 ps
     - 120 ps
     - front ends in func_ls, switch control
   * - wclk_dn, wclk_up
     - PHY, asynchronous, stopped low between bursts
     - 3,430.3 ps (Rate A 4,006 ps)
     - 102.9 ps
     - front ends in func_hs
   * - ring_clk
     - register ring, asynchronous
     - 10 ns
     - 300 ps
     - ring node
   * - core_clk in scan_shift and scan_capture
     - tester
     - 10 ns
     - 300 ps
     - every register

Hold uncertainty is 8 ps on every clock. The derates are 5% early and late on cells
and nets, and 10% on the SRAMs' own delays, because the macros have a typical view
only. Release 1.x ran core_clk at 1.0 ns and ls_clk at 4.0 ns, with the same
uncertainties, and the other clocks are unchanged.

No clock is generated inside the block. Test muxes on ls_clk, wclk_dn, wclk_up and
ring_clk select core_clk when ``test_mode`` is high, so every register shifts and
captures from the core_clk pin in scan.

.. list-table::
   :header-rows: 1
   :widths: 14 24 34 28

   * - mode
     - clocks
     - case analysis
     - PHY window at the pin
   * - func_hs (main)
     - all five, switches pass wclk_*
     - test_mode 0, scan_en 0, ls enables 0
     - 1.6 ns before to 0.45 ns after wclk
   * - func_ls
     - all five, switches pass ls_clk
     - test_mode 0, scan_en 0, word enables 0
     - 2.0 ns before to 0.4 ns after ls_clk
   * - scan_shift
     - core_clk at 10 ns only
     - test_mode 1, scan_en 1
     - none
   * - scan_capture
     - core_clk at 10 ns only
     - test_mode 1, scan_en free
     - none

scan_shift and scan_capture are the two halves of a stuck-at pattern. The capture
is one core_clk cycle with scan_en low, and its D paths are already timed in
scan_shift, because the scan flop's unconditional setup and hold arcs on D stay
live with scan_en at 1. scan_capture leaves scan_en free, with the scan ports'
budget of a fifth of the period, so that its net to every SE pin is timed for the
change from shift to capture and back. test_mode is held at 1 in both, and the
tester holds rst_n and ring_rst_n high. Every domain captures on the same 10 ns
edge, so the capture is for stuck-at patterns only.

The specification's locked limits name only func_hs, func_ls and scan_shift, so the
sign-off configuration gives scan_capture a clock entry of its own (core_clk at
10 ns, 8 ps hold and 300 ps setup uncertainty) and extends the port entry of
scan_shift to it. The capture's clock, uncertainty and budgets equal the shift's
because the tester applies both at 10 ns. The flow repairs in all four modes.
Release 1.x kept scan_capture out of the flow's mode list, so that the 1.0 layout
and ECO 01 rebuilt to the SHA-256 of their DEFs, and timed it only in the stages of
ECO 02, the reports and sign-off.

Speed grade
~~~~~~~~~~~

Release 2.0 runs core_clk at 1.15 GHz. Because ls_clk is a quarter of core_clk, the
core's rate sets two limits:

* Above 4 x 291.52 = 1,166 MHz, ls_clk would run faster than the Rate B word clock,
  and the front ends would see shorter phases in func_ls than in func_hs.
* Above 4 / (2 x 1.7 ns) = 1,176 MHz, the ls_clk half period would fall under the
  1.7 ns phase bar.

1.15 GHz is the fastest round figure under the first limit. ls_clk then has
1.739 ns phases, which leaves 39 ps over the bar for duty-cycle distortion, against
15 ps for the Rate B word clock. core_clk is constrained at 869.5 ps, a little under
1/1.15 GHz (869.57 ps). Its setup uncertainty stays at 30 ps, the least that the
specification allows, which is 3.45% of the period. ls_clk keeps 120 ps (3.45%),
the word and ring clocks keep 3% of their periods, and the crossing and reset
bounds follow the core period (see `Crossings`_).

Clock switch
~~~~~~~~~~~~

Each direction's front-end clock comes from a switch with two branches, each gated
by a latch-based clock gate whose enable is synchronized in its own clock's domain,
and an OR. Case analysis holds the enable of the branch that a mode does not use at
0 (``u_gate_word/u_icg/ENA`` or ``u_gate_ls/u_icg/ENA``), so the constraints name
only the five port clocks. The other enable is left free, because a gate whose
enable is held at 1 passes no rising edge in timing analysis and its registers
would go untimed. Out of reset the switch selects ls_clk, because the link
starts in PWM-G1.

The switch follows the word clock itself, not the power-mode frames. A toggle
register in the word domain is synchronized into the core, and two toggles within
16 core cycles mean the word clock runs. The switch then selects the word branch.
After 16 core cycles without a toggle it returns to ls_clk. PACP power-mode frames
only update the status and the line-state records. Because of this rule, capture
resumes after a core reset during HS traffic, when no PACP frame will come.

* Leaving the word clock. The stopped word clock sits low and its gate's latch is
  transparent, so the core clears the word enable directly, once, between 16 and 17
  core cycles after the last edge it saw. The output stays low. The ls enable is
  then set through a synchronizer in the ls domain.
* Entering the word clock. The core clears the ls enable (synchronized in the ls
  domain), waits until the ls branch is seen off, and then sets the word enable
  through a two-flop synchronizer in the word domain.

The word enable is cleared at most 20 core cycles (17.4 ns) after the last
word-clock edge at the switch input, which includes the synchronizer into the core,
and the first ls_clk pulse follows within 3 ls_clk periods, 27.8 ns after that edge
(20 ns and 32 ns at 1.0 GHz). The PHY's shortest gap between bursts is 64 ns, so the
word clock cannot restart while the direct clear is pending. An enable that changes
while a clock is high waits for its low phase, so a restart right after an exit
gives no short pulse.

The entry takes two word edges for the activity detector plus up to 3 core cycles
for its synchronizer, up to 3 ls_clk periods for the ls enable and 3 core cycles
for its acknowledge, and three word edges for the word enable. The first
word-branch pulse comes at most 29 ns after the first word-clock edge (31 ns at
1.0 GHz), within 10 edges at Rate B, so the PHY gives 16 locked edges before the
first start-of-burst marker.

A change of the switch's clock ends the direction's burst. The line state ends its
burst in the cycle in which it sees the change, and its record order puts the burst
end ahead of the clock record. The deskew drops its own burst flag when the change
reaches it through a two-flop synchronizer in the front-end domain, at the third
edge of the new branch at the latest. On entry that is within 12 word edges, before
the first start-of-burst marker. On exit it is within 6 ls_clk periods (21 ns),
long before the word clock may restart, so the next marker pair gives a new burst
start.

Rate B's half period is 1.715 ns, and no phase may be shorter than 1.7 ns, so
duty-cycle distortion from the pin through the test mux and the switch must stay
under 15 ps at SS. ls_clk's half period of 1.739 ns leaves 39 ps on its branch.
The test mux takes its functional clock on pin A2, and the switch's OR takes the
word clock on pin B, because on those pins the falling delay lies nearer the rising
one. Release 1.2 set this pin order by ECO 02, and the RTL has carried it since
release 2.0.

The phase test measures at the switch output on the routed netlist with its
extracted delays. It takes the clock periods from the design description, tells the
running branch by the switch's gate enables, and holds phase widths alone to the
1.7 ns bar.


Resets
------

``rst_n`` resets the core, the ls_clk domain and both front-end domains.
``ring_rst_n`` resets the ring node alone. Each domain has its own synchronizer with
asynchronous assertion and synchronous release (two stages), so a domain whose
clock is stopped still enters reset. The front-end synchronizers take the core
domain's synchronized reset as their input, so the front ends leave reset after the
core. Flip-flops have synchronous resets from these synchronized signals, because
the ASAP7 scan flop has no reset pin.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset alone
     - effect
   * - rst_n
     - Core, ls and front-end logic return to their reset state. Registers take
       their reset values, counters clear, the trigger returns to stage 0, not
       fired. History valid and acknowledge flip-flops clear, and the SRAM
       contents stay but are no longer used. The switches select ls_clk. PHY words
       are ignored. The trace port stops at once, and trace_valid is low from the
       third core_clk edge after rst_n falls. The path from rst_n through the
       synchronizer to the registers is bounded to one cycle and not timed against
       the clock, so the first two edges may miss the reset. The item in flight (a
       header with its payload records) can be cut after any of its records, and
       it is lost and counted nowhere. The reset also discards the trace queue,
       the descriptor and command packet queues and the line-state and mark holds.
       A cut item cannot be marked in the record stream, because a reader takes
       every record after a header as payload, so the interface requires the trace
       memory controller to close its stream whenever rst_n is asserted. The ring
       node answers every request for this node with the error flag until the core
       is out of reset and the handshake is idle. A read whose header has already
       left without the error flag still carries its answer, because the node
       copies the answer into the ring domain as the header leaves. The ring keeps
       forwarding words.
   * - ring_rst_n
     - The ring node clears its delay line and drives ring_out_strobe low, so
       the words inside it are lost. Both ends of the ring-to-core handshake
       clear. The core keeps capturing, and its registers keep their values. An
       access that was in the node when the reset came may or may not have been
       performed, and it returns no answer.
   * - soft reset (CTRL bit, per direction)
     - Lane and deskew state clear and elastic buffer writes stop. The Gray
       pointers stay, so the buffer drains into the decoder. A frame cut by the
       soft reset is closed by the next SOF of its TC and reported with the
       code_err flag, not accepted. It is the direction's link restart, so its
       reassembly frees the open messages while the bit is 1. The other
       direction is undisturbed.


Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - crossing
     - from, to
     - method
   * - elastic buffer pointers
     - fe_clk, core_clk
     - Gray code, each bit through lce_sync
   * - elastic buffer data
     - fe_clk, core_clk
     - held from the write until the pointer reaches the read side
   * - switch enables and acknowledge
     - core_clk, word clock, ls_clk
     - lce_sync in the destination domain
   * - activity toggle
     - word clock, core_clk
     - lce_sync
   * - ring request and answer
     - ring_clk, core_clk
     - toggle through lce_sync, held address, data and answer
   * - resets
     - pins, every domain
     - lce_sync in reset mode
   * - soft resets, status bits
     - core_clk, fe_clk and back
     - lce_sync, quasi-static
   * - switch clock to the deskew
     - core_clk, fe_clk
     - lce_sync, a level that changes once at each switch

In func_hs these paths are bounded with ``set_max_delay`` of one core period
(869.5 ps) and have no hold check. The paths from rst_n and ring_rst_n to their
synchronizers have the same bound. The constraints take it from their one core
period setting, so it follows the speed grade. In func_ls the front ends run on
ls_clk, which is related to core_clk, so the elastic buffer paths are timed as
ordinary 4:1 paths, while the word-clock, ring and reset paths keep the bound.


Floorplan
---------

The outline is a 1.5:1 rectangle, wide. Its area is the standard-cell area after
scan plus the macro area, divided by the starting utilization of 0.54, plus 900 um2
for the PLL keep-out. The macros add up to 5,072 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - 2,809
   * - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - 722
   * - fakeram_32x46
     - 2
     - 6.08 x 11.2
     - 136
   * - fakeram_256x128
     - 1
     - 16.72 x 84.0
     - 1,404

The plan assumed about 7,600 um2 of cells, which gave 24,400 um2. The first
synthesis gave 10,210 um2 of standard cells, and with the 1,688 um2 of the scan swap
it set the outline at 220.32 x 146.88 um (32,361 um2), which is now the
specification's limit on the die. Release 1.2 synthesized to 10,279 um2, and its
scan swap, which moves tied clock-gate enables to scan_en instead of adding an OR
gate, added 1,440 um2. That gave (10,279 + 1,440 + 5,072) / 0.54 + 900 = 31,994 um2,
or 219.132 x 146.070 um (32,009 um2) on the placement grid at 1.5:1.

Release 2.0 keeps that outline and the place of every pin, taken from the 1.2
layout (``flow/pins_1.2.tsv``), so that the block drops into the same place at the
top level. The macros keep their places on it. The floorplan script computes the
die from the netlist as above and keeps the 1.2 outline only while it lies within
1% of that die. This holds for standard cells after the scan swap between about
11,556 and 11,901 um2, where (11,556 + 5,072) / 0.54 + 900 = 31,693 um2 and
(11,901 + 5,072) / 0.54 + 900 = 32,332 um2. Above or below it, the script derives
the outline again from 54% at 1.5:1 and places the pins on the same sides in the
same order. Release 2.0 synthesizes to 10,245 um2 of standard cells and the scan
swap adds 1,440 um2, which puts the formula die at 31,932 um2, 0.24% under the kept
outline (32,009 um2). The project's own check measures utilization the same way.

::

   y=145 +-----+------------------------------------------------+--------+
         | phy |  FE dn   [fb_dn_tc0][fb_dn_tc1][cmd_dn][hist]   ring pins|
         | dn  |  deskew    decoder dn, reassembly dn            | trace  |
    west |     |  EB        line state    trigger               |  pins  | east
         | phy |  FE up     decoder up, reassembly up  formatter | output |
         | up  |  deskew  [fb_up_tc0][fb_up_tc1][cmd_up][hist]  |[u_trace]
    y=30 +-----+  switches                                       |        |
         | PLL | clock pins, resets, scan                         |        |
    y=0  +-----+-------------------------------------------------+--------+
        x=0   30                                                       218

* Data runs west to east, dn in the north half and up in the south half, mirrored
  about the centre line. The trigger and the line-state tracker sit on that line
  between the two decoders.
* The keep-out (0,0)-(30,30) holds no cells and no metal of the block. The switches
  and test muxes are placed against its east side next to the clock pins, and the
  front-end trees start there.
* PHY pins are on the west edge above the keep-out, the ring pins on the north edge,
  and clocks, resets and scan pins on the south edge beside the keep-out.
* The dn macros are flush with the north edge and the up macros flush with the south
  edge (mirrored), with their pin edges facing west into 10 um channels.
* u_trace is flush with the south-east corner, pins facing west to the formatter.
  The output stage and the trace and trigger pins are above it on the east edge, so
  the output flops sit within 10 um of their pins.
* Signals use M1 to M7. Power uses M1/M2 rails, M5/M6 straps, and M8/M9 straps that
  serve as the block's supply pins, with nothing on M7 but via stacks.

Spare cells
~~~~~~~~~~~

Spare groups for metal-only changes are placed on a square grid over the core,
about one cell in a hundred. A group holds two NAND2, two NOR2 and two inverters, a
buffer, an AOI22, an OAI22 and a flop, all RVT x1 or x2, with two tie cells, in two
rows around its grid point. The groups keep clear of the keep-out, the macros and
their channels, a band along the west edge as wide as the keep-out, where the lane
front ends sit, and a port buffer's reach from every edge.

* Every spare instance is named ``spare_*``, and the scan and floorplan checks know
  the prefix.
* The groups go in at placement, after the chains are stitched, so the stitched
  netlist that the equivalence proof reads holds the design alone.
* The flop is a plain DFFHQNx1 with its clock and data tied low, so neither the
  stitching nor the clock trees take it. It is left free of don't-touch, which
  would stop the tree builder. The gates and the ties are don't-touch.
* There is no spare clock gate.

Power grid
~~~~~~~~~~

The chip feeds the block at its M9 straps, so every drop from there down to the cell
rails and the memory pins counts against the block's 3% (21 mV at 0.7 V). We aim at
2.5% or less, because the memory powers are fixed figures while the workload's
activity moves from run to run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 30

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails on the row boundaries
   * - M5
     - north-south
     - 0.12
     - 5.4
     - core straps
   * - M6
     - east-west
     - 0.288
     - 5.4
     - core straps
   * - M5 over memories
     - north-south
     - 0.216
     - 1.08
     - memory straps
   * - M8
     - east-west
     - 1.6
     - 10.8
     - supply pins
   * - M9
     - north-south
     - 1.6
     - 10.8
     - supply pins, feed points

Pitches are per net, and VDD and VSS straps alternate. M7 carries no straps, only
the stacks from M5 to M8. Those stacks have at most three rows of cuts at 0.08 um,
because their M6 landing must stay within the M6 width table, and the M8 to M9
arrays have a cut pitch of 0.114 um.

Every memory carries VDD and VSS as M4 straps, 0.096 um wide, across its full width,
one of each net every 0.768 um (14 VDD and 15 VSS on a 32x46 memory). The core M5
straps cross a memory wherever their pitch happens to fall, which gave a 32x46
memory one via on each supply pin. The memories therefore have a grid of their own:

* M5 straps of 0.216 um every 1.08 um per net, the first centred 0.7 um in from the
  pin edge, clear of the signal pins.
* A via from each strap to every M4 strap of its net that it crosses, and a stack of
  3 x 2 cuts a level up to every M8 strap above. The two columns stand 0.128 um
  apart, so that the M7 landing is 0.16 um wide, a width of the M7 width table.
  Three columns at 0.08 um make it 0.192 um, which the deck rejects (M7.W.3).
* No halo, so the core straps run up to the memory edge and the rails beside it keep
  their vias.

A 32x46 memory then has five vias on each supply pin and a 16.72 um memory fifteen.
The floorplan check requires at least four on every supply pin of every memory.

The memories dominate the drop. A 32x46 memory draws the specification's 1 mW plus
the power of its Liberty view at the workload's activity, 4.2 mW in all in the
sign-off run, which is 1.43 mA on each rail for every milliwatt. It is crossed by one
M8 strap of each net, so that current climbs five stacks of 6 cuts a level. At 11.8
ohm a V5 cut and 8.2 ohm a V6 or V7 cut, that is 0.94 ohm, or 1.3 mV for every
milliwatt, and the M5 straps and the pins add about 3 mV. Sign-off reads 9.1 mV
(VDD) and 9.8 mV (VSS) at the history memories, 1.3% and 1.4% of 0.7 V and the
worst points of the block on both rails, where the one core strap and its three
stacks of 3 cuts had given 29.6 mV (route 08). The history memories stay flush with
their edges: a 32x46 memory is crossed by one M8 strap of each net wherever it
stands, and moving it 5.4 or 10.8 um in from the edge changed the estimated drop by
less than 0.3 mV.


Timing budgets
--------------

PHY capture
~~~~~~~~~~~

Data is stable at the pins from 1.6 ns before to 0.45 ns after the rising word
clock edge (2.0 ns before and 0.4 ns after ls_clk in func_ls). The first register
stage captures every PHY input, with nothing else on the pin. With the capture
flop's clock arrival L, the data path d, 5% OCV and 8 ps hold uncertainty, the
hold slack at SS is::

   slack = W - 1.05 L - 0.008 - t_hold + 0.95 d

where W is the hold window (0.45 ns in func_hs, 0.40 ns in func_ls). The DFFHQNx1
hold time at SS is at most 16 ps over the slews here.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - front-end tree L
     - d needed, func_hs
     - d needed, func_ls
   * - 0.38 ns (aim)
     - none
     - 24 ps
   * - 0.42 ns (limit)
     - 16 ps
     - 68 ps

Setup has plenty in both modes. In func_hs data arrives 3.4303 - 1.6 = 1.830 ns
after the launching edge, which leaves the first stage 1.6 ns less 102.9 ps of
uncertainty. In func_ls the constraints keep the 2.0 ns -max that the
specification's limits ask for. At the 3.478 ns ls_clk period the window itself
would give 3.478 - 2.0 = 1.478 ns, so the constraint is stricter than the PHY and
leaves the first stage 1.478 ns less 120 ps. At 1.0 GHz the two were equal.

We aim at 0.38 ns for the front-end trees and 0.33 ns for core_clk (limit 0.35 ns),
which keeps their offset at the func_ls crossings near 50 ps.

Core paths
~~~~~~~~~~

One cycle of 869.5 ps less 30 ps setup uncertainty, 5% derates, clock-to-output
and setup leaves about 0.73 ns for logic and wire at SS, about 10 to 13 simple gate
levels. The cycle is 130.5 ps shorter than release 1.x's 1.0 ns, which takes
130.5 / 1.05 = 124 ps from the logic's 0.85 ns. A 64-bit compare or a 16-bit adder
fits in one cycle. A 128-bit masked compare with its AND reduction gets a stage of
its own.

* An SRAM read gives data 0.24 ns after the clock with derate and needs 55 ps
  setup. The wrapper register takes the data, so the read costs two cycles.
* The CRC is a one-cycle loop per TC over one or two symbols, about six XOR levels
  and two mux levels. Its selects (TC, symbol count, init) come from registers.
* The trigger's stage match (cycle 6) and sequencer (cycle 7) each take a cycle,
  and trig_out is driven by a register at the pin.

Ports
~~~~~

The port budgets are listed in the interface specification (section Ports). They
count from the mean clock arrival of the port's registers, not from the clock at
the pin. They keep their picoseconds at 1.15 GHz, so the time left inside the block
is the period less the budget and the 30 ps setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 32 20 24 24

   * - ports
     - budget
     - inside, 1.0 ns
     - inside, 869.5 ps
   * - trig_out, trig_stage
     - output 550 ps
     - 420 ps
     - 289.5 ps
   * - trace_ready
     - input 450 ps
     - 520 ps
     - 389.5 ps
   * - trace_data, trace_valid
     - output 400 ps
     - 570 ps
     - 439.5 ps
   * - ring_*
     - 4.5 ns on ring_clk
     - 5.2 ns
     - 5.2 ns

The tightest is trig_out with 20 fF. An RVT x4 flop that drives the pin from within
10 um left about 0.25 ns of the 420 ps, and leaves about 0.12 ns of the 289.5 ps.
The paths to trig_out and from trace_ready to the skid counter hold little logic.
Their time goes to the clock arrival at the east edge against the mean, the
distance to the pin, the output buffer and the Vt, and each of these is mended at
its cause. The protocol of the trace port stays as specified.

Clock trees
~~~~~~~~~~~

Skew is at most 80 ps per domain. The registers on port paths must lie within 5%
of the period of their mean clock arrival at every corner, which is the sign-off
bar for ASAP7: 43.5 ps at 869.5 ps (50 ps at 1.0 ns). Insertion is at most 350 ps
for core_clk and ring_clk, and 420 ps from the pin to the flop through the muxes for
the front-end clocks. core_clk and ring_clk reach the north-east corner, about
280 um from their pins, on M6/M7 trunks. The SRAM clock pins hang on the register
tree at the arrival of the flops that drive them, so their inputs need few hold
buffers.


Power and test
--------------

* Static IR drop is at most 3% per rail at the workload's power, with the macros at
  3 mW (256x64, 128x64), 5 mW (256x128) and 1 mW (32x46). Feed points model the
  chip's connection to the M9 straps. The drops of the levels of a hierarchy add,
  so the 3% is claimed for the block's own grid alone, from its M9 straps to the
  cells. The chip level budgets its own grid, up to those straps, on top of it.
* SLVT cells are at most 35% of cells, and we aim under 25%. RVT is the base.
  Synthesis maps to RVT and LVT. Setup repair runs first with LVT allowed, and only
  the paths that still miss are repaired again with SLVT (``flow/vt.tcl``). SLVT is
  barred everywhere else, and hold buffers are RVT only. The clock trees use LVT
  buffers. The 2.0 layout needed no SLVT cell: it has 88.9% RVT and 11.1% LVT
  cells (check-vt).
* Synthesis turns every register enable of 4 bits or more into ICGx2 clock gates
  of up to 7 bits each (release 2.2; see Power recovery below). This gates the
  configuration banks, the decoder and reassembly registers and the record
  staging, as planned. Synthesis ties the gates' SE pins low, and
  the scan swap puts scan_en on them, so every gated register shifts. A gate whose
  SE carried part of an enable would get an OR with scan_en instead. The clock
  switches' own gates bring their test enable with them.
* Scan uses muxed-D flops (SDFH, so chains invert), 8 chains balanced within 10%,
  lockup latches where a chain changes tree, and no chain ends on a synchronizer's
  first stage. Flops are swapped after the floorplan and stitched by location after
  global placement. Once the clock trees are built, the flops inside each run of a
  chain on one tree are gathered by the leaf that clocks them, which keeps most
  shift paths inside one leaf and saves hold buffers. Each scan output is the end
  of its chain ANDed with test_mode, so it is 0 in the functional modes. The flops
  of the reset synchronizers have an asynchronous reset and no scan twin, so they
  stay out of the chains.
* scan_en drives 22,429 SE pins (19,751 scan flops and 2,678 clock gates in 2.2) and is
  timed only in scan_capture, since every other mode holds it by case analysis.
  Repair builds its net as a fanout tree with SE pins on every level, which missed
  hold in scan_capture at the pins next to the port buffer. A flow stage after
  placement (``flow/scan_enable.tcl``) therefore replaces that tree with one built
  from the sinks' positions. The pins are halved by place nine times, and the groups
  of levels 0, 3, 6 and 9 each get a buffer at the centre of their sinks (1 BUFx12f,
  8 BUFx8, 64 BUFx6f and 512 BUFx4f leaves, each with a 512th of the pins), so every
  SE pin is four buffers below the port buffer. Release 1.2 built the same tree by
  ECO 02.


Power recovery
~~~~~~~~~~~~~~

Release 2.2 keeps the function, the outline, the pins and the abstract of release 2.1 and draws
less power in its logic. Power is judged at TT in func_hs over the traffic window of the locked
workload run: from the first PHY word (80.5 ns) to the last record that leaves the block
(2372.1 ns), set as 80 to 2373 ns in the sign-off configuration and found again by
``make check-power-window``. Logic power (total less the macros) in that window must be at most
90% of release 2.1's 19.866 mW, that is 17.879 mW. Total power and the whole-run logic power must
not rise. Run record Power 01 holds the census behind the rules below.

The clock network drew half of 2.1's logic power, and its tree's power follows its load: each
sink on the ungated tree (a gate's clock pin or an ungated flop) costs about 1.15 uW, a gate
0.58 uW of its own, and a flop that is clocked every cycle 1.18 uW against 0.11 uW behind a gate.
The rules:

* A register that loads every cycle and whose value nothing reads without its stage's valid
  takes that valid as its enable, where no port and no macro pin changes in any cycle. This
  covers the decoders' first stage, payload and write address, stage C and verdict registers and
  the restart queue ends, and the reassembly line, b-stage bytes and late flush. The enables come
  from registers; the CRC loop keeps its structure. Most decoder groups also load in reset, so
  they leave it known. Registers without reset that gain an enable (b-stage bytes, late flush)
  hold an unknown value until their first valid, which reaches no port. Port registers keep
  their behaviour. Release 2.2 compared every output with release 2.1's RTL, four-state, at every
  edge and change, in every bench run (``make check-ports`` at its commit).
* An enable's registers are split into gates of at most 7 bits, the most that keeps the cell
  area at the floorplan within 1% of the outline's formula (check-floorplan). With 7, cells fall
  7.9 um2 against release 2.1 and the die stands 0.29% above the formula; with 8 they fell 166 to
  181 um2 and the outline would have been derived again. The gates are ICGx2, the size that
  repair gave 82% of release 2.1's gates.
* A gate would be replaced by a recirculating multiplexer only where it costs more than it
  saves, which for 6 to 8 flops means an enable duty above about 75% in the window. In 2.1 that
  was only the trace output register and slot 0 of the skid buffer (duty 0.91). A layout with
  them on multiplexers lost power and moved the timing models off flat timing on trace_ready
  (run record Power 01), so every gate stays.
* No gate on the lane front ends' pin and word registers, which load on every word of a burst.
  The previous-word register of each lane and the deskew delay lines load only on valid words,
  and synthesis gates them like any other enable. No gate on the SRAM clocks, whose chip
  enables already limit access and whose pins must stay at the arrival of the flops that drive
  them. No coarse gates: within the window every unit with clock power works in about half the
  cycles.
* After the ECO round, LVT cells with more than 40 ps of setup slack at SS in every mode go back
  to RVT of the same footprint (``flow/vt_recover.tcl``), with the clock network, the clock
  switches and test muxes, dont_touch cells and spares left out. 40 ps is the 95th percentile of
  the delay a swap adds at SS plus the flow's distance from sign-off.

The clock trees are built as before. The builder sizes each cell by its load, places the gates
with their flops, and drives only gate clock pins and ungated flops from the ungated tree. The
clock switches, test muxes and root buffers keep their places and sizes.

==============  =======  =====================  ===============  =====================
unit            flops    gated (2.1 / 2.2)      gates            loaded every cycle
==============  =======  =====================  ===============  =====================
u_dec_dn, _up   1,437    687 / 1,012            124 / 161        643 / 328
u_rsm_dn, _up   1,362    1,110 / 1,183          255 / 258        206 / 133
u_formatter     9,078    8,846 / 8,841          1,539 / 1,343    104 / 97
u_regs          1,184    718 / 910              134 / 143        226 / 143
u_eb_dn, _up    712      640 / 640              114 / 98         17 / 17
u_line_state    486      250 / 250              46 / 41          223 / 227
all             19,835   15,419 / 16,402        2,835 / 2,678    3,499 / 2,640
==============  =======  =====================  ===============  =====================

The counts come from ``scripts/power_census.py`` on the two final netlists (2.2: the layout of
run record Release 2.2). Flops that are ungated and recirculate are the rest (851 in 2.1, 727 in
2.2). In u_regs synthesis now gates the upper bits of the event counters on their carry.

Protocol models
---------------

The link's acknowledge, NAC and replay rules and the decoder's history pipeline
are model-checked in Murphi, and the decoder follows the rules as they stand after
the models' findings. The models are in ``murphi/`` and run with ``make model``
(outside CI).

``dl_messages.m``
   One direction's data frames and the opposite direction's AFC and NAC frames,
   run with one TC and again with two.
   The CRC of each frame is good or bad independently at the engine and at the real
   receiver, and a bad frame's EOF symbol may be readable or not. The sender keeps
   a window of unacknowledged frames, replays them after a NAC or its replay timer,
   and the engine may be reset once in mid-traffic. A message that a state does not
   expect is an error. The checks: each accepted frame is the sender's next frame
   (data), no frame is accepted twice (order), no new frame is flagged as a
   replay, every retransmission after a NAC that the engine saw is flagged, a NAK
   flag always belongs to a frame that was unacknowledged at a NAC (ownership of
   the entry's marks), a true replay never reports a mismatch, and from every state
   all frames can still be delivered and the engine's expected number can return
   to the receiver's (deadlock).
``history_pipeline.m``
   The decoder's history port of release 1.0 cycle by cycle: the read at EOF, the
   verdict four cycles later, the two-entry write buffer that retires in cycles with no read and
   forwards to reads of its entries, and AFC/NAC updates of the acknowledge
   flip-flops in any cycle. Frame ends come two cycles apart at the closest, with no
   stall of the input. The checks: every verdict sees the latest write of its entry
   (data), the buffer never overflows, the flip-flops equal a model that orders
   the verdict before an AFC or NAC of the same cycle, and the buffer always drains
   (deadlock).
``history_port.m``
   The history port of release 1.1 and later, cycle by cycle, with frames without
   payload whose ends come one or two cycles apart, but never one cycle apart twice
   in a row. A frame reads at EOF only if it is a replay against the expected FSN that
   the register holds then. Every EOF starts a track, every verdict write forwards
   to each track of its entry, and the write buffer holds a read back only when a
   verdict write enters it full. A CRC-failed frame with a clean EOF symbol writes
   the no-reference mark. Peer AFCs come in any cycle. The sender keeps to its
   window: an AFC never acknowledges beyond the frames in flight, and no frame
   comes 16 FSNs from a frame in flight. The checks: no read is refused, the buffer
   never overflows, every replay whose entry holds a good copy has the entry's
   latest write at its verdict, and the buffer always drains. The one exception to
   the data check is a replay that a peer AFC moved behind ``E`` after an EOF that
   met an occupied write buffer, and a cover property shows that it occurs. With the
   release 2.0 rule (no read while the buffer is empty) the data check fails.

Findings
~~~~~~~~

All three models pass with the rules of this document. Earlier wordings of the
rules failed, and each counterexample of the first two models is a testbench case
in the ``replays`` run, with a core reset before each. The two bypass cases run
with the dn word clock at two core periods, so that the EOF pairs of the two frames
leave the elastic buffer two and four cycles apart. In the table, F is a data frame
of TC0 with minimum payload and the FSN given, and AFC and NAC are frames of the
opposite direction with a good CRC.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - rule that failed
     - counterexample
     - rule now
   * - A CRC-failed frame was taken to carry FSN ``E``, and raised ``H`` to it.
     - F31 good, NAC, F31 again with bad CRC, F0 good. F0 was flagged as a replay
       although it is new.
     - Only a clean EOF symbol gives the FSN of a CRC-failed frame.
   * - Accepted retransmissions were flagged for FSN in (E at the NAC, H].
     - F31 good, F0 bad CRC, NAC, F31 bad CRC, F0 good. F0 was not flagged.
     - Flag when the window is open and FSN is at or behind ``H``.
   * - The entry of a CRC-failed frame served as a replay reference.
     - F31 good, F0 bad CRC, AFC(0), F31 bad CRC, F0 good. The replay F0 reported
       a mismatch.
     - No-reference mark (length 0x1FF), replay unchecked.
   * - NAC marks and replay checks used entries that were never written.
     - Reset, F31 good, NAC, F0 good. F0 was reported NAKed from a stale mark.
     - Valid flip-flop per entry, cleared by the core reset.
   * - An AFC that moved ``E`` closed the replay window.
     - F31 good, F0 bad CRC, F1 bad CRC, NAC, AFC(0), F1 good. F1 was not flagged.
     - The window closes only when ``E`` passes ``H``.
   * - Write-buffer forwarding at read time only.
     - Two frames on one entry with their EOF pairs 2 (or 4) cycles apart. The
       second read the entry before the first's write and used stale data.
     - Verdict writes update the reads in flight.
   * - A verdict write's clear won over an AFC or NAC set of the same cycle.
     - NAC in the cycle of a verdict write. The new entry lost its NAK mark.
     - The set applies after the clear. The bench places the NAC well before
       and well after the verdict only, so the cycles around it are checked by
       the pipeline model alone.

The history port model's rows count FSNs modulo 8 and use frames without payload,
and the cycles are those of the frame ends.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - rule that failed
     - counterexample
     - rule now
   * - Read at every EOF, and a read waits whenever a verdict is due with two
       writes queued (release 1.0).
     - F3, F4, F4, F4, F4, F3 at cycles 1, 2, 4, 5, 7 and 8, each F4 with a bad
       CRC. The second F3's read is refused after its good copy left the buffer,
       so the replay is unchecked.
     - Only a replay against the registered ``E`` reads, and a read waits only
       when a verdict write enters a full buffer.
   * - The 1.1 read rule with the 1.0 guard.
     - F1, F2, F3, F0, F0, F0 at cycles 1, 2, 4, 5, 7 and 8. The third F0 is
       refused beside the verdict of the first F0, which writes nothing.
     - The guard looks at the verdict's write.
   * - Forwarding only to frames that read.
     - F1, F1 after reset, at cycles 1 and 2. The second is a replay of a frame
       in flight and has no data.
     - Every EOF starts a track, and each verdict write forwards to every track
       of its entry.

A frame read as 16 behind is 17 behind once an older frame in flight is accepted,
so it is discarded, or given the no-reference mark if its CRC failed, and it takes
a read and a write. With frames without payload back to back this refuses a later
read. It needs a frame 16 FSNs from an accepted frame in flight, which a sender
within its window never sends. Within the window no frame takes more than one
access, and ``make model`` keeps variants without each window assumption to show
the refused read.

The run figures, with the two-TC runs that were cut at the five-minute limit, are
in the notes of the protocol models, section Runs.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The message model runs with one TC and three frames, and with two TCs of one
  frame each. Two TCs with more than one frame each ran past five minutes, so a
  NAC with several frames of both TCs outstanding is not checked.
* The sender window is 2 (1 with two TCs) instead of 16, so FSN aliasing at 16 and
  32 is not exercised.
* Frames are atomic in the message model, so preemption of a frame by another TC or
  a control frame is not modelled.
* A frame lost whole (its SOF hit) is not modelled, and a frame with a bad CRC is
  always seen as a frame. A clean EOF symbol is assumed to carry the right FSN.
* CRC, length and payload are a content number, and the frame buffers and
  reassembly are not modelled.
* In the message model the AFC and NAC are atomic events in link order. Their
  timing against the verdict is covered by the cycle model, which has two entries
  and records only whether the data is the latest write.
* The history port model has one TC, FSNs modulo 8 with 4 entries, no wait of s2
  for the CRC pair, no restarted frames, no NAC and no core reset in mid-traffic.
  It records only whether data is the latest write of an entry.
* AFCs and frames that break the sender window are checked only in the two
  variants that show the refused read.


Verification
------------

A Python reference model produces the trace records and trigger times for each
stimulus, from this specification, and writes each run as a case file in
``tests/cases``. The self-checking top-level testbench is written from the
specification, independently of the RTL, and plays these runs
(``bench test=NAME``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - smoke
     - a few frames each way, records and one trigger
   * - workload
     - both directions at Rate B, back-to-back frames with preemption and
       trace_ready low for 250 cycles, printing ``FIGURE capture_pct``, which must
       be 100
   * - overdrive
     - word clocks at two core periods, minimum frames back to back, nothing lost
       in decoding or triggering, trace losses counted
   * - errors
     - CRC errors, code violations, sequence gaps, a bit error seen by the
       analyzer alone followed by the receiver's AFC, a NAC in mid-message, AFC
       and NAC inside data frames, a corrupted AFC
   * - modes
     - clock switches both ways, from a stopped word clock, restart right after an
       exit
   * - resets
     - each reset alone in mid-traffic, with an access in the first cycle after it
   * - ring
     - register accesses, errors, accesses during and after resets
   * - backpressure
     - trace_ready low for 1.8 us (2,069 cycles) under long frames, refused
       payloads and loss records, with the frames-dropped counts checked against
       the missing payloads
   * - slots
     - message starts rejected by CRC or sequence, command slots exhausted and
       freed
   * - trigger
     - two-stage sequences over frame and line-state events, counts, re-arm,
       latency at the pins
   * - replays
     - the protocol model counterexamples, with a core reset before each
   * - directed
     - the cases written for mutants, and trace_ready low for 10, 40 and 250 cycles
       under AFCs that acknowledge 16 frames, printing the capture of each

The PHY model stops the word clock 4 edges after a burst's last word. Two sources
that match one stage in the same cycle are not played, because the reference model
cannot place events to the cycle.

The testbench counts the trace_ready low episodes in core cycles, and the reference
model and the case generator take the core period, so the cases are generated for
869.5 ps and the episodes fall inside their measurement windows. The generator
refuses a case whose episode lies outside its window, and ``tests/cases_bad``
shows it refusing one. The testbench's 1 ps time step plays the core period as
870 ps, so the overdrive word clocks run at 1,740 ps.

The project's own checks beside the sign-off command are:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - content
   * - ``make check-latency``
     - trigger latency over all four EOF positions at Rate A, Rate B and in
       func_ls, on the RTL and the stitched netlist
   * - ``make check-xprop``
     - no control output unknown after reset in a four-state simulation
   * - ``make check-scan``
     - a pattern shifted through every chain of the stitched and the placed
       netlist
   * - ``make check-phases``
     - no clock phase under 1.7 ns at the switch outputs, both ways, from a
       stopped word clock and with restarts after the exit
   * - ``make check-floorplan``
     - utilization, keep-out, pin sides, macro orientation, chains and routing
       layers

The phase check takes its delays from the placed layout until the routed
parasitics are passed to it, and its figures are estimates until then.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The bench runs were judged by the sign-off command's mutant and coverage checks
(``signoff run --only mutants`` and ``--only coverage``) on the RTL of commit
04c66a5, before release 1.0. The figures below are from the 1.x RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - bar
   * - mutants caught, drawn over all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, drawn in control logic
     - 15 of 20
     - 14 of 20
   * - line coverage
     - 96.8%
     - 90%
   * - branch coverage
     - 94.6%
     - 90%

The runs of that commit left the first eight mutants below alive, and the runs
on the RTL with the hold of an EOF pair followed by a filler (commit fe3ef7b) left
the last one and again two of the first eight. Each has a case in the ``directed``
run, and two survive for the reasons given. On the RTL of commit fe3ef7b the same
draw now catches 29 of 30 mutants over all modules and 19 of 20 in control logic.
On the repaired RTL of releases 2.3 and 2.4 the draw catches 28 of 30 and 19 of 20. The
last three rows below came with the per-sub-block disparity and the alignment in
the first valid word.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - mutant
     - draw
     - case and result
   * - first stage of a read-pointer synchronizer bit in u_eb_up, stuck at 0
     - all
     - survives. It moves the write side's view of the read pointer by one
       entry, which matters only when that view reaches the 8 entries of the
       buffer. At one pair a cycle (overdrive run) the write side sees at most
       4, and the PHY delivers at most 0.51 pairs a cycle at 1.15 GHz, so no
       input within this specification fills the buffer.
   * - one lane's aligned bit inverted in lanes_aligned of u_deskew_up
     - all
     - killed in 1.x. The signal went with the repairs of release 2.3, in which a
       lock loss no longer frees an open slot.
   * - slot_trunc[4] of u_rsm_dn, stuck at 0
     - all
     - killed, so not redundant. A message cut at 128 bytes ends with a segment
       that adds no bytes, and only the slot's mark then carries the
       truncation.
   * - a constant bit in the logic of fr_near in u_dec_dn
     - all
     - killed by frames of both TCs that start on each symbol of a word and
       frames around the 288-byte limit
   * - read-data register enable of u_hist_up, stuck at 1
     - control
     - survives since commit fe3ef7b. The register differs only when a verdict
       takes the history data two or more cycles after the read, which needs a
       good frame whose CRC pair leaves two or more cycles after its EOF pair.
       Only fillers may stand between an EOF and its CRC, and a filler with a
       code error fails the frame. In a good frame the entry that ends in the
       EOF, or in the EOF and a filler, is therefore held, and the CRC pair
       leaves in the cycle after the EOF pair. Before that commit it was killed
       by replays with a filler between the EOF and the CRC.
   * - CRC select s1_crc_now of u_dec_dn, inverted
     - control
     - killed by a filler between an EOF that ends a word and its CRC, with the
       next frame right behind the CRC. The held EOF pair, the CRC pair and the
       next pair leave on three consecutive cycles, and the CRC must be taken
       from the middle one.
   * - word-activity detector (edge_seen) of u_switch_up, stuck at 1
     - control
     - killed by a single word-clock edge inside a PWM burst
   * - comma search at one bit position, in u_fe_up0 and in u_fe_up1 (two
       mutants)
     - control
     - killed by relocks on a lead-in with a single comma, at every bit
       position of the search window
   * - code error test of the filler check in the hold rule of u_eb_dn, stuck
       at 1
     - all
     - killed at one pair a cycle by an EOF and a filler with a code violation
       as the last pair of a word, with the CRC in the next word. That filler
       does not hold the entry, so the trigger must come exactly one cycle
       earlier than for the same frame end with a clean filler.
   * - the 6b block 111000 in the disparity of a decoder of u_fe_dn1, one
       constant bit inverted
     - all
     - killed in the ``errors`` run by D.7.1 sent in the other column after a
       neutral symbol, on both symbol slots of each lane word, where code_err
       must count each one
   * - comma search at one bit position in u_fe_dn1, stuck at 1
     - control
     - killed by a relock of dn lane 1 on a lead-in whose only comma is its
       filler
   * - the disparity set by the code group before group 2 of u_fe_dn0, when the
       disparity is not yet known (disp_bad), stuck at 0
     - all
     - survives. It matters only in the word in which the lane aligns, with the
       comma in the third code group, and shows at the ports only if the next
       code group is the second byte of a start-of-burst marker with a
       disparity error. The interface specification does not say whether such a
       marker counts (design review, row V10).
