unipro_lce interface specification
==================================

The block receives both directions of a two-lane UniPro link from the analyzer
PHY, reports what it sees as 128-bit trace records on its east port, drives two
trigger outputs to chip pins, and is configured over the register ring. This
document specifies what is seen at the ports and registers. The reasons behind the
numbers are given in the design plan.

All core-domain behaviour is on core_clk. The block runs at up to 1.15 GHz
(869.5 ps, the grade of release 2.0 and later) and at the chip PLL's 1.0 GHz. Bit 0
is the least significant bit of every field.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 13 7 34

   * - port
     - dir
     - width
     - reset
     - clock
     - side
     - function
   * - core_clk
     - in
     - 1
     -
     -
     - south
     - core clock at 869.5 ps, and the scan clock at 10 ns
   * - ls_clk
     - in
     - 1
     -
     -
     - south
     - 3.478 ns, a quarter of core_clk's rate, from the same PLL, rising edges
       aligned, high for the first 1.739 ns
   * - wclk_dn, wclk_up
     - in
     - 1
     -
     -
     - south
     - PHY word clocks, 3.4303 ns (Rate B) or 4.006 ns (Rate A), stopped low
       between bursts
   * - ring_clk
     - in
     - 1
     -
     -
     - south
     - register ring clock, 10.0 ns, asynchronous
   * - rst_n
     - in
     - 1
     -
     - async
     - south
     - reset of the core, ls and front-end domains, active low
   * - ring_rst_n
     - in
     - 1
     -
     - async
     - south
     - reset of the ring node, active low
   * - phy_dn_data0, phy_dn_data1
     - in
     - 40
     -
     - wclk_dn or ls_clk
     - west
     - dn lane 0 and lane 1 words, four 10-bit code groups each
   * - phy_dn_valid
     - in
     - 2
     -
     - wclk_dn or ls_clk
     - west
     - word valid, [0] lane 0, [1] lane 1
   * - phy_dn_lock
     - in
     - 2
     -
     - wclk_dn or ls_clk
     - west
     - lane locked, [0] lane 0, [1] lane 1
   * - phy_up_data0, phy_up_data1, phy_up_valid, phy_up_lock
     - in
     - 40, 40, 2, 2
     -
     - wclk_up or ls_clk
     - west
     - the same for the up direction
   * - trace_data
     - out
     - 128
     - not reset
     - core_clk
     - east
     - trace record
   * - trace_valid
     - out
     - 1
     - 0
     - core_clk
     - east
     - record valid
   * - trace_ready
     - in
     - 1
     -
     - core_clk
     - east
     - trace memory controller takes the record
   * - trig_out
     - out
     - 1
     - 0
     - core_clk
     - east
     - rises when the last trigger stage completes, held until re-armed
   * - trig_stage
     - out
     - 3
     - 0
     - core_clk
     - east
     - current trigger stage, or the stage that fired
   * - ring_in_data, ring_in_strobe
     - in
     - 16, 1
     -
     - ring_clk
     - north
     - ring words in, strobe marks a valid word
   * - ring_out_data, ring_out_strobe
     - out
     - 16, 1
     - 0 (ring_rst_n)
     - ring_clk
     - north
     - ring words out, 8 ring cycles after they came in
   * - scan_en
     - in
     - 1
     -
     - core_clk
     - south
     - 1 shifts the chains, 0 for one cycle captures
   * - test_mode
     - in
     - 1
     -
     - static
     - south
     - selects core_clk for every clock of the block, held at 1 for the whole
       test
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - see note
     - core_clk
     - south
     - scan chains

The reset column gives the value that an output takes at the reset of its domain
(rst_n unless stated). trace_data is not reset and has no meaning while trace_valid
is low. scan_out is 0 in the RTL. In the netlist each scan_out is the end of its
stitched chain ANDed with test_mode, so it is 0 whenever test_mode is low.

Timing at the ports is given against the clock at the pin for the PHY, and from the
mean clock arrival of the port's registers otherwise:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - mode
     - budget
   * - phy_dn_*, phy_up_*
     - func_hs
     - stable from 1.6 ns before to 0.45 ns after the rising edge of the word clock
   * - phy_dn_*, phy_up_*
     - func_ls
     - stable from 2.0 ns before to 0.4 ns after the rising edge of ls_clk
   * - trace_data, trace_valid
     - func_hs, func_ls
     - output delay 0.40 ns, 10 fF
   * - trace_ready
     - func_hs, func_ls
     - input delay 0.45 ns
   * - trig_out, trig_stage
     - func_hs, func_ls
     - output delay 0.55 ns, 20 fF
   * - ring_*
     - func_hs, func_ls
     - input and output delay 4.5 ns, 10 fF
   * - scan_in, scan_out
     - every mode
     - input and output delay a fifth of the core_clk period (173.9 ps in func_hs
       and func_ls, 2.0 ns in scan_shift and scan_capture)
   * - scan_en
     - scan_capture
     - input delay 0 min, 2.0 ns max
   * - other inputs and outputs
     - scan_shift, scan_capture
     - input and output delay 0 min, 2.0 ns max

Inputs are assumed driven by a BUFx4_ASAP7_75t_R.

The scan test runs from the core_clk pin at 10 ns, with test_mode held at 1 from
before the first shift to after the last unload and at 0 otherwise. The test muxes
then clock every register from core_clk. A shift cycle has scan_en at 1. A capture
is one core_clk cycle with scan_en at 0 between two shifts, and its rising edge
loads the functional response into the scan flops. scan_en is timed for both
changes in scan_capture, and held by case analysis in every other mode. rst_n and
ring_rst_n must stay high through the shifts and the capture. The capture is for
stuck-at patterns only, since every domain captures on the same 10 ns edge.


PHY interface
-------------

Each direction has two lanes. A lane word carries four 8b/10b code groups. Bit 0
is the first bit received, code group n is bits [10n+9:10n], and bit 10n is the
code group's bit ``a``. Two consecutive code groups form one symbol, the first decoded
byte in data[15:8] and the second in data[7:0]. Lane 0 carries the even symbols of
the direction and lane 1 the odd ones.

In func_hs the words are timed by the direction's word clock, and in func_ls (PWM
gears and hibernate) by ls_clk. The PHY changes data at the falling edge and keeps
it stable around the rising edge, which is the arrangement of a forwarded clock
described in HotRIO backplane interfaces, section Description of the interfaces.
A word with its valid bit low is ignored. The lane pauses and takes up its code
groups and running disparity again at its next valid word, so valid can be low for
any number of cycles inside a burst, on both lanes or on one, as long as neither lane
runs more than two words ahead of the other, skew included. At the end of a burst the
two lanes' valid bits fall apart by the lanes' skew.

Each lane takes its code-group alignment from the first K28.5 after lock rises,
which may lie in the first valid word, and decodes from that code group on. It
keeps the alignment until lock falls or eight consecutive valid words each hold a
symbol with an invalid code group or a K code in its second byte (a disparity error
alone does not count). After an alignment loss with lock high, the lane takes its
alignment from the next K28.5 in a valid word.

A burst starts at the start-of-burst marker of both lanes. It ends when a lane of
the direction loses its alignment, or when the direction's clock switch changes
clock (to ls_clk after the word clock has stopped, or from ls_clk to the word
clock). A word with valid low only pauses its lane. An alignment loss inside a burst
ends the burst with a burst end record, and capture resumes at the next
start-of-burst marker, so the symbols between the two are lost. A start-of-burst
marker on both lanes inside a running burst deskews the lanes again and gives no
line-state record. Pairing stops at the first lane's marker and goes on from both
markers once the other lane's has come, so every symbol leaves once. The two lanes'
markers pair in order, so a lane may send its next marker before the other lane's
last one has come. Symbols of the other lane ahead of its marker that were not yet
paired are dropped, as at the start of a burst. A marker on one lane alone inside a burst is outside the obligations
below, and the symbols after it can be lost or paired wrongly.

The PHY must meet these obligations:

* Data, valid and lock inside the window above, at the pins.
* At least 4 word-clock edges after the last valid word of either lane before the
  word clock stops, so the burst's last frame leaves the front end.
* Neither lane more than two words ahead of the other, skew and valid gaps included.
* A gap of at least 64 ns between bursts (word clock stopped low), which is longer
  than the 20 core cycles (17.4 ns) in which the block lets go of a stopped word
  clock.
* At least 16 word-clock edges with lock high before the first start-of-burst
  marker, to cover the switch-over to the word clock.
* A start-of-burst marker on both lanes with at most two words of skew between
  them.


Symbols and frames
------------------

The block decodes the symbols and frames below. The frame formats follow the MIPI
Alliance Specification for UniPro (sections Data Link Layer and PHY Adapter Layer),
the 8b10b code and the K28.5 comma follow the MIPI Alliance Specification for M-PHY
(sections 8b10b coding and markers), and the UPIU fields follow the JEDEC standard
Universal Flash Storage (section UFS Protocol Information Units).

Note that the marker bytes, the control-symbol type codes and the PACP function IDs
in the table are this design's assignment. We do not have the standards' tables
here, so these codes must be checked against them, and ``rtl/lce_pkg.sv`` changed
where they differ, before the block is used on a real link.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - symbol
     - first byte
     - second byte
     - meaning
   * - FILLER
     - K28.5 (0xBC)
     - 0x00
     - idle, dropped when both symbols of a pair are fillers and ignored otherwise
   * - SOB
     - K28.5 (0xBC)
     - 0x80
     - start of burst, lane deskew marker, then treated as FILLER
   * - SOF
     - K28.3 (0x7C)
     - [7:5] 0, [0] TC
     - start of a data frame
   * - COF
     - K28.3
     - [7:5] 1, [0] TC
     - continuation of a preempted data frame
   * - EOF_EVEN
     - K28.3
     - [7:5] 2, [4:0] FSN
     - end of a data frame, last data symbol full
   * - EOF_ODD
     - K28.3
     - [7:5] 3, [4:0] FSN
     - end of a data frame, last data symbol holds one byte in data[15:8]
   * - AFC
     - K28.3
     - [7:5] 4, [0] TC, [1] Req
     - acknowledge and flow-control frame
   * - NAC
     - K28.3
     - [7:5] 5, [1] RReq
     - negative acknowledge frame
   * - ESC_DL types 6, 7
     - K28.3
     - [7:5] 6 or 7
     - reserved, counted as a code error
   * - PACP_BEGIN
     - K28.1 (0x3C)
     - 0x01
     - start of a PACP frame (other second bytes are reserved)
   * - data
     - D code
     - D code
     - 16 bits of payload

A K code in the second byte, an invalid code group or a disparity error marks the
symbol with a code error (counted in ``code_err``). A payload byte decoded from an
invalid code group has no defined value. The running disparity is that of the
8b/10b code (IEEE 802.3, clause 36.2.4.4). It is taken after the 6-bit and again
after the 4-bit sub-block of every code group, whatever the group's validity, and a
sub-block is a disparity error when it does not fit the disparity before it. A code
group in the other column's form is one disparity error, and the groups after it are
judged from the disparity of the bits received. Where a line error changed the group
and the sender's disparity did not follow it, the first unbalanced sub-block after it
is a second disparity error. After an alignment the
disparity is unknown, and nothing is judged until a sub-block sets it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - frame
     - symbols
     - CRC covers
   * - data
     - SOF(TC), 0 to 144 data symbols, EOF_EVEN or EOF_ODD(FSN), CRC
     - SOF, data and EOF symbols, not COF
   * - AFC
     - AFC(TC, Req), {credit[10:0], FSN[4:0]}, CRC
     - AFC and data symbol
   * - NAC
     - NAC(RReq), CRC
     - NAC symbol
   * - PACP
     - PACP_BEGIN, function ID, parameter, CRC
     - all three symbols

* A TC0 data frame can be preempted by a whole TC1 frame or a control frame, and a
  TC1 frame by a control frame. The preempted frame continues after a COF of its TC.
* CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1, starts from 0xFFFF and takes each
  symbol's 16 data bits MSB first, without the control flag. The CRC symbol is the
  ones' complement of the register.
* Payload bytes are the data symbols in order, data[15:8] first. With EOF_ODD the
  last symbol's second byte is not payload. A frame over 288 bytes is cut at 288
  and flagged truncated.
* An AFC acknowledges the frames of its TC up to and including its FSN, sent in the
  opposite direction. A NAC reports an error in the opposite direction, which then
  replays every unacknowledged frame.
* PACP function IDs are 0x0001 (PACP_PWR_req, dn) and 0x0002 (PACP_PWR_cnf, up). The
  parameter holds [15:13] rx mode, [12:10] rx gear, [9:7] tx mode, [6:4] tx gear and
  [3] series (0 A, 1 B). Mode codes are 1 FAST, 2 SLOW, 4 FASTAUTO, 5 SLOWAUTO and
  7 UNCHANGED.
* The first payload symbol of a data frame holds the short network and transport
  headers. Byte 0 is L3: [7] L3s (1 for a short header) and [6:0] DestDeviceID.
  Byte 1 is L4: [7] L4s (1), [6:2] DestCPortID, [1] FCT and [0] EOM. A frame with
  L3s or L4s at 0 is recorded but not reassembled.
* A message is a run of accepted segments on one CPort of one direction, ended by
  the segment with EOM set. Its bytes are the payload after the two header bytes.
  A link restart of the direction frees its open messages without a record. A link
  restart is a core reset or the direction's front-end soft reset (CTRL bit 2 or 3)
  for as long as the bit is 1. A burst end, a lock fall or an alignment loss is not
  a link restart. The UPIU fields taken for the trigger are message bytes 0 to 7
  (transaction type, flags, LUN, task tag, command set type, query function,
  response, status) and byte 16 (CDB[0] of a command UPIU).


Frame verdicts
--------------

Each data frame gets one verdict, by the receiver rules of the design plan
(section Data-link receiver rules). The verdict sets these flags, which appear in
the frame header record and in the trigger event:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bit
     - flag
     - set when
   * - 7
     - accepted
     - good CRC, no symbol with a code or disparity error, and the expected FSN,
       or the first such frame after reset
   * - 6
     - crc_err
     - the CRC check failed, a symbol had a code or disparity error, or the frame
       ended without EOF
   * - 5
     - replay
     - a good frame 1 to 16 behind the expected FSN, or an accepted retransmission
       after a NAC
   * - 4
     - replay_mismatch
     - a replay whose history entry is valid, has a reference and holds the same
       FSN, but another CRC or length (one replay is not compared, see Where
       requests meet)
   * - 3
     - discarded
     - a good frame ahead of the expected FSN (sequence gap)
   * - 2
     - naked
     - the frame's history entry was marked by a NAC
   * - 1
     - code_err
     - a symbol of the frame had a code or disparity error, or the frame ended
       without EOF (a new SOF of its TC came first)
   * - 0
     - truncated
     - the frame was over 288 bytes and is cut at 288


A frame that ends without EOF, because a new SOF of its TC came first (after a
front-end soft reset, for example), gets the verdict flags crc_err and code_err,
FSN 0 in its header record and trigger event, and the length received up to the new
SOF. It counts in crc_err and writes no history entry.

Trace port
----------

A record moves when trace_valid and trace_ready are both high at a rising edge of
core_clk. While trace_valid is high and trace_ready low, trace_data holds its value.
Trace enable (CTRL[4]) and the capture bits (CTRL[0], CTRL[1]) act where records
are made. With trace enable at 0, no line-state or mark event enters its hold, and a
frame or command packet whose turn comes at the formatter is discarded without a
record or a count, its frame buffer words and command slot freed. An item already
being sent completes. Records in the trace queue and the output registers still go
out, while line-state, mark and loss records that wait in the formatter stay there
until trace enable returns to 1. A capture bit at 0 does the same for the frame,
command packet and line-state records of its direction.

rst_n is asserted asynchronously into the core's reset synchronizer and reaches
the registers as a synchronous reset. trace_valid is therefore low from the third
rising edge of core_clk after rst_n falls, and stays low until the reset ends. A
record can still move at the first two edges. The reset can cut an item (a header
and its payload records) after any of its records, and a cut cannot be marked in
the record stream, because a reader takes every record after a header as its
payload. The trace memory controller must therefore close its stream whenever
rst_n is asserted (see Resets at the ports).

Record types
~~~~~~~~~~~~

Bits [127:124] give the type of every record except payload records, which follow
their header and carry 16 raw bytes. Bits not listed are 0. Timestamps are 48-bit
counts of core_clk cycles. The count is 0 until the core's reset synchronizer
releases, two rising core_clk edges after rst_n rises (three where rst_n rises
inside the synchronizer's setup window), and adds one at every later
edge, so one count is one core_clk period (0.8696 ns at 1.15 GHz). It wraps after
2^48 cycles, about 68 hours. A mark record carries the count of the last cycle
before trig_out or trig_stage changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - type
     - fields
   * - 1 frame header
     - [123] dir (0 dn, 1 up), [122] TC, [121:117] FSN, [116:108] length in bytes,
       [107:100] flags, [96] no payload records follow, [95:48] timestamp of the
       SOF pair
   * - 2 command packet
     - [123] dir, [122:118] CPort, [117:110] length in bytes (0 to 128), [109] lost
       (no free slot), [108] truncated (message over 128 bytes), [95:48] timestamp
       of the message end
   * - 3 line state
     - [123] dir, [122:120] change (0 burst start, 1 burst end, 2 power mode
       request, 3 power mode confirm, 4 clock to word, 5 clock to ls), [119:117]
       mode, [116:114] gear, [113] series, [95:48] timestamp
   * - 4 trigger mark
     - [122:120] stage that completed, [119] fired, [95:48] timestamp
   * - 5 loss
     - [123:108] frames dropped (both directions), [107:92] records lost,
       [91:76] command packets lost, [63:16] timestamp, with counts since the
       previous loss record (see Losses)
   * - payload
     - byte k at [127-8k:120-8k], zero padded, ceil(length/16) records after a frame
       header (none if its bit [96] is set) or after a command packet

Bit [96] of a frame header is set when the frame's payload was refused at SOF (see
Losses), or was not kept because a new SOF of the same TC restarted the frame. It
is not part of the frame flags, so back-pressure never changes a trigger event.

Line-state records
~~~~~~~~~~~~~~~~~~

An HS burst gives, for its direction and in this order, clock to word (when the word
clock is seen running), burst start (at the start-of-burst marker), burst end and
clock to ls (when the switch has returned to ls_clk). Burst end comes when a lane
loses its alignment (see PHY interface), and at the latest with the switch's return
to ls_clk, just ahead of clock to ls. A burst on ls_clk gives burst start and burst
end, and a switch to the word clock ends it just ahead of clock to word. Lock need
not fall between bursts, so on ls_clk two bursts with lock held high between them
give one burst start and one burst end. A PACP frame with a good CRC gives a power
mode request (function 0x0001) or confirm (0x0002) record carrying the frame's tx
mode and gear and its series bit. This record is stamped at the frame's verdict,
which can come after the burst end record of its burst. Every other line-state
record carries its direction's status at the time of the change.

A confirm updates the status of both directions. Its own direction takes the tx
fields and the other direction the rx fields, a mode field of 7 leaves that
direction's mode and gear unchanged, and the series bit is shared. A request
changes no status. Out of reset both directions are at mode 2 (SLOW), gear 1,
series A. AFC, NAC and PACP frames give no frame record.

Order and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

* Within a direction, a frame header and its payload records are consecutive, and
  frame records come in verdict order.
* The order between directions and between record kinds is free. The formatter
  arbitrates round-robin over whole items, with line-state and mark records ahead
  of the round robin. A checker sorts records into streams (frame dn, frame up,
  command dn, command up, line state, mark, loss) and compares each in order.
* Timestamps are non-decreasing within a stream, except that frame records are
  ordered by verdict. A TC1 frame that preempts a TC0 frame ends first, so its
  record comes first with the later SOF time. Frame timestamps are therefore
  non-decreasing per direction and TC.
* The port has four output registers, trace_data and three skid registers behind
  it. A record goes straight into them while the trace queue (256 records) is
  empty and one of them is free, and into the queue otherwise.
* The port is stalled when all four output registers are full. A frame is started
  only while the trace queue is empty or the port is stalled, and a frame that has
  started is served to its last record. While the queue drains, frames therefore
  wait in their frame buffers, and command packet, line-state, mark and loss
  records still enter the queue.
* Each direction queues up to 32 frame descriptors in verdict order. At SOF a
  frame is admitted only when its frame buffer has room for 288 bytes and at most
  27 descriptors of its direction are queued.
* Line-state and mark records wait in a hold of 8 entries each.
* When the trace queue is full the formatter stops reading the frame buffers.
* CTRL[0] and CTRL[1] enable the records of the dn and up direction (frame, command
  and line-state records). Decoding, the counters and the trigger run regardless,
  and back-pressure does not affect them either.

The descriptor queues and the command slots limit the tolerance of back-pressure,
which is counted in core cycles. The design plan, section Trace buffer, gives the
estimate. Measured in simulation with 32-byte command UPIUs and responses in both
directions at Rate B, 96 frames per direction around each episode, on the RTL of
release 2.4 (``make backpressure`` and its run records). The row of two episodes was
measured on the RTL of release 2.3 only:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - trace_ready low
     - 1.15 GHz: frames whole, packets lost
     - 1.0 GHz: frames whole, packets lost
   * - 10 or 40 cycles, one AFC for 16 frames
     - 100%, none
     - 100%, none
   * - 250 cycles, one AFC for 16 frames
     - 100%, 6
     - 100%, 12
   * - 400 cycles, one AFC for 16 frames
     - 100%, 18
     - not measured
   * - 250 cycles, one AFC a frame
     - 100%, none
     - 100%, 4
   * - two episodes of 250 cycles, one AFC a frame
     - 100%, none
     - 100%, 16

A packet is lost when its message finds no free command slot, and it is counted as
under Losses. Longer episodes refuse frames at SOF once more than 27 frames of a
direction wait (counted as under Losses). They were not measured on this RTL,
because the case generator cannot predict which frames are refused.

Losses
~~~~~~

Every frame that loses its payload or its record to back-pressure is counted
exactly once, in the frames-dropped field of a loss record:

* A frame refused at SOF gives its header record with bit [96] set and no payload
  records. fb_drop counts it as well.
* An admitted frame whose descriptor finds its queue full at the verdict gives no
  record, and only the loss record counts it.

A frame restarted by a new SOF of its TC is not admitted, so if its descriptor is
also lost, no count shows it.

A command packet that finds no free slot is counted in cmd_lost at its message end,
with its record or the loss record's count, so a message without a slot that never
ends is not counted. Its record (lost set, length 0, no payload records) is written
when no other packet of its direction is queued, and otherwise the packet is counted
in the command-packets-lost field of the next loss record instead. The records-lost field and the trace_lost
register count line-state and mark records lost because their hold was full.

With trace enable at 1, a loss record is written in either of these cases:

* One of its counts is non-zero, the trace queue is empty, and no loss of any
  kind (a frame refused or lost, a record lost, a packet lost) has happened for
  the last 64 core cycles.
* One of its counts has reached 0x8000. The record is then written at once,
  through the trace queue if the port is busy, so that sustained overload still
  gives loss records. When the trace queue is full, it waits for room, and its
  counts go on.

Its counts cover every loss since the previous loss record and restart when the
record is taken. A loss in the cycle the record is taken counts towards the next
one. The counts saturate at 0xFFFF.


Trigger
-------

Every data frame verdict gives a frame event, and every line-state change a
line-state event. Both are 128-bit vectors:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - frame event (kind 1)
   * - [3:0]
     - kind
   * - [4]
     - dir
   * - [5]
     - TC
   * - [10:6]
     - FSN
   * - [18:11]
     - frame flags, as in the frame header record
   * - [19]
     - first segment of a message
   * - [20]
     - EOM
   * - [25:21]
     - CPort
   * - [32:26]
     - DestDeviceID
   * - [41:33]
     - length in bytes
   * - [42]
     - short headers valid
   * - [111:48]
     - UPIU bytes 0 to 7, byte 0 at [111:104]
   * - [119:112]
     - UPIU byte 16 (CDB[0])

A line-state event has kind 2 in [3:0], dir in [4], the change in [7:5] (codes as in
the line-state record), mode in [10:8], gear in [13:11] and series in [14]. Other
bits are 0 in both kinds. CPort, DestDeviceID, first segment and EOM are 0 unless
bit 42 is set (a frame with short headers that is reassembled), and each UPIU byte is
0 unless the frame starts a message and holds that byte. A frame of a message that
found no free command slot is reassembled all the same, so its event does not depend
on back-pressure. An accepted frame that continues a message after a sequence gap is
not reassembled, and its event has bit 42 at 0.

The trigger has ``TRIGGER_STAGES`` stages (2 in this build). Stage s matches an
event of an enabled source when (event & MASK) == (VALUE & MASK). It advances after
COUNT matches (COUNT 0 counts as 1), and after the stage set by TRIG_CTRL[2:0] it
fires. trig_out then rises and stays high, trig_stage shows the last stage, and a
mark record is written. Each advance also writes a mark record.

* trig_out rises at most 10 core cycles (8 planned) after the pair holding the EOF
  symbol leaves its elastic buffer.
* Writing 1 to TRIG_CTRL[8] re-arms the trigger. It returns to stage 0, not fired,
  with trig_out low.
* A stage that has just been entered compares the next event.


Register ring
-------------

The ring carries 16-bit words with a strobe. A request is three consecutive strobed
words: a header, the data high word and the data low word. Each run of consecutive
strobed words is divided into requests from its first word, and the node keeps this
count while ring_rst_n is low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bits
     - field
   * - [15:12]
     - node (this block is node 5)
   * - [11]
     - 1 write, 0 read
   * - [10]
     - error flag
   * - [9:8]
     - 0
   * - [7:0]
     - register address

Every word, with its strobe, leaves on ring_out exactly 8 ring cycles after it
arrived on ring_in, unless it belongs to a request whose header was dropped in reset.
Words are unchanged except as follows:

* A read of node 5 carries the register's value in its two data words.
* The header of a request to node 5 gets the error flag when the core is in reset,
  when the handshake with the core is still busy with an earlier request, when
  another request to node 5 is still inside the node (its header arrived at most 8
  ring cycles earlier), or when a read answer has not come back by the cycle the
  header leaves. The data words of such a read pass unchanged.
* A write to node 5 passes unchanged (with the error flag on the same conditions)
  and is performed in the core unless the error flag is set.

Requests to other nodes pass unchanged. The ring cannot stall, so a read answer
must come from the core within the 8 cycles.


Registers
---------

Registers are in the core_clk domain, at the header's 8-bit address, and are read
and written as 32-bit words. Bits above a register's width read 0 and ignore writes,
and so do unmapped addresses. The reset values are those after rst_n. ring_rst_n
leaves the registers alone.

.. list-table::
   :header-rows: 1
   :widths: 16 13 12 7 13 39

   * - address
     - name
     - access
     - width
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 32
     - 0x4C43_4501
     - constant
   * - 0x01
     - CTRL
     - RW
     - 5
     - 0x13
     - [0] capture dn, [1] capture up, [2] front-end soft reset dn, [3]
       front-end soft reset up, [4] trace enable
   * - 0x02
     - STATUS
     - RO
     - 20
     - 0x0000_2520
     - [0] dn clock is word, [1] up clock is word, [2] dn burst, [3] up burst,
       [6:4] dn mode, [9:7] up mode, [12:10] dn gear, [15:13] up gear, [16]
       trigger fired (trig_out), [19:17] trigger stage (trig_stage)
   * - 0x03
     - TRIG_CTRL
     - RW
     - 3
     - 0
     - [2:0] last stage (a value above TRIGGER_STAGES - 1 is stored as
       TRIGGER_STAGES - 1), [8] writing 1 re-arms, reads 0
   * - 0x10 to 0x17
     - dn counters
     - RO, any write clears
     - 32
     - 0
     - frames_ok, crc_err, seq_err, replay, nak_marked, code_err, fb_drop,
       cmd_lost
   * - 0x18 to 0x1F
     - up counters
     - RO, any write clears
     - 32
     - 0
     - the same, in the same order
   * - 0x20
     - trace_lost
     - RO, any write clears
     - 32
     - 0
     - line-state and mark records lost (see Losses)
   * - 0x40 + 16s + 0 to 3
     - STAGE s VALUE
     - RW
     - 4 x 32
     - 0
     - value[31:0] to value[127:96]
   * - 0x40 + 16s + 4 to 7
     - STAGE s MASK
     - RW
     - 4 x 32
     - 0
     - mask[31:0] to mask[127:96], 1 = compare
   * - 0x40 + 16s + 8
     - STAGE s COUNT
     - RW
     - 16
     - 0
     - [15:0] matches needed (0 counts as 1)
   * - 0x40 + 16s + 9
     - STAGE s CTRL
     - RW
     - 3
     - 0
     - [0] dn frame events, [1] up frame events, [2] line-state events

STATUS reads 0x0000_2520 after reset because both directions then report mode 2
(SLOW) and gear 1. A read of any register returns its value in the core cycle in
which the request is served, before a write or a hardware change of that cycle
takes effect. No register clears on a read.

Counters are 32 bits and saturate at 0xFFFF_FFFF. Each counts, for its own
direction:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - counter
     - counts
   * - frames_ok
     - accepted data frames
   * - crc_err
     - data frames with the crc_err flag, and AFC and NAC frames with a bad CRC
       (PACP frames are not counted)
   * - seq_err
     - data frames discarded as a sequence gap
   * - replay
     - verdicts with the replay flag
   * - nak_marked
     - verdicts with the naked flag
   * - code_err
     - symbols of a burst, from its start-of-burst marker on, with a code or
       disparity error
   * - fb_drop
     - frames refused at SOF (see Losses)
   * - cmd_lost
     - command packets that found no free slot

The stage registers exist for s = 0 to TRIGGER_STAGES - 1 (0x40 to 0x59 in this
build), and the addresses of higher stages are unmapped and read 0. Stage
registers reset to 0, so a stage with no source enabled never matches. The
front-end soft reset holds while its CTRL bit is 1.


Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what the ports show
   * - rst_n low
     - The trace port stops, and trace_valid is low from the third rising
       core_clk edge after rst_n falls (see Trace port). The item in flight (a
       header and its payload records) can be cut after any of its records, and
       it is lost and counted nowhere. The reset also discards the trace queue,
       the descriptor and command packet queues and the line-state and mark
       holds, without counting them. trig_out and trig_stage go to 0 and PHY
       inputs are ignored. The ring still forwards every word with 8 cycles
       latency, and requests to node 5 get the error flag, so writes are not
       performed. A read whose header left without the error flag before rst_n
       fell still carries its answer in its data words.
   * - after rst_n rises
     - Registers are at their reset values, counters at 0 and the trigger armed
       at stage 0. The front-end clocks stay on ls_clk until the word clock is
       seen running. Capture starts at the next start-of-burst marker, and the
       first good data frame of each TC syncs the decoder. Ring cycles are
       counted as rising edges of ring_clk after rst_n rises. A request whose
       header arrives in ring cycles 1 to 3 may get the error flag (a write is
       then not performed) or may be served normally. A request whose header
       arrives from ring cycle 4 on is served.
   * - ring_rst_n low
     - ring_out_strobe is low and ring words are dropped. Capture, trace and
       trigger continue.
   * - after ring_rst_n rises
     - The node's reset is released two ring cycles later, and words arriving
       before that are dropped as well. The node keeps its framing through the
       reset, so a request whose header arrives before the third ring cycle is
       dropped whole, with its words that arrive later, and is neither performed
       nor answered. A request arriving from the third ring cycle on is served.
   * - soft reset dn or up
     - That direction's PHY words are ignored and its burst ends with a burst
       end record. Records of frames already in the block still appear. While
       the CTRL bit is 1 the direction's open messages are freed without a
       record and no message opens. Capture resumes at the next start-of-burst
       marker after the CTRL bit is cleared. The other direction is undisturbed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - History read at EOF and a verdict write, same cycle
     - The read goes first. The write waits in a two-entry buffer that retires in a
       cycle with no read, and a read of an entry that is waiting, or that an older
       frame still in the pipeline writes, gets the newest data.
   * - Two frame ends on one history macro
     - Cannot meet in one cycle. Each direction has its own history, and a pair
       holds at most one EOF, because an EOF is followed by its CRC symbol. Frames
       without data symbols back to back end one and two cycles apart in turn. A
       frame reads its entry at EOF if it is then 1 to 16 behind the expected FSN.
       Any other frame reads it too if the write buffer is empty in the EOF's
       cycle, and such a read never delays a write. Accepted and discarded frames,
       and CRC-failed frames that mark their entry, write at the verdict. A replay
       of a frame still in flight takes that frame's verdict write, so every replay
       of a valid entry with a reference is checked, however closely frames follow.
   * - Peer AFC applied between a frame's EOF and its verdict
     - The AFC can move the expected FSN past a frame that was expected or up to 15
       ahead at its EOF, so the frame is judged a replay. It is compared against its
       entry if it read at the EOF or a write of its entry reached it (waiting in
       the buffer at the EOF, or entering before the verdict). The one case left
       unchecked is a frame whose EOF comes while the write buffer holds an entry:
       in the cycle after any verdict that writes (four cycles after that frame's
       EOF pair), and in later cycles while writes queue or replays read. If no
       write of its own entry reaches it, the frame reads nothing and is flagged
       replay without replay_mismatch, whatever its CRC and length.
   * - AFC or NAC of the opposite direction and a verdict, same cycle
     - The verdict is ordered first. A NAC therefore marks the frame just judged,
       and an AFC covering its FSN acknowledges it.
   * - Decoder write and formatter read of one frame buffer
     - The decoder write wins, and the formatter reads in the next free cycle.
   * - Reassembly write and formatter read of one command buffer
     - The reassembly write wins, and the formatter reads in the next free cycle.
   * - Command slot needed, none free
     - The packet is lost. The rest of its message on that CPort stays lost, and
       its record or loss count comes at the message end (see Losses).
   * - Accepted frame on a CPort with an open message
     - The frame continues the message if its FSN is the last accepted FSN + 1 of
       its TC. Otherwise every open message of that TC is freed without a record,
       and the frame is dropped as well if it continued one of them. A frame that
       starts a new message keeps its slot.
   * - Slot freed and slot needed, same cycle
     - A slot that the formatter frees can be taken by a message start in the same
       cycle. A slot that a verdict frees (a rejected frame or a sequence gap) can
       be taken from the next cycle.
   * - PACP confirms of both directions in the same cycle
     - Both give their line-state records. For the status, the up confirm wins
       every field that both set, and the series bit comes from the up confirm.
   * - Ring request during rst_n, or in ring cycles 1 to 3 after it
     - During rst_n the header gets the error flag and a write is not performed. In
       cycles 1 to 3 either outcome can occur (see Resets at the ports).
   * - rst_n falls while a ring read passes the node
     - If the header has already left without the error flag, the data words carry
       the answer. Otherwise the header gets the error flag.
   * - ring_rst_n falls while a request is in the node
     - Its words are dropped and no answer leaves. A write may or may not have been
       performed in the core.
   * - rst_n falls while a trace item leaves
     - The item is cut after any of its records and is counted nowhere. The trace
       memory controller must close its stream (see Trace port).
   * - Ring request to node 5 while another is inside the node
     - The second gets the error flag and is not performed.
   * - Ring write to a counter and an increment, same cycle
     - The write clears the counter, and that increment is lost.
   * - Ring read of a counter or STATUS while the hardware changes it
     - The read returns the value held in its cycle, before that cycle's change. No
       register clears on a read, so nothing is lost. When the read falls against
       the traffic is not visible at the ring, so the order is free.
   * - Two increments of one counter in one cycle
     - Both count. code_err takes both symbols of a pair in one cycle. A data frame
       with crc_err and an AFC or NAC with a bad CRC in the same cycle both count
       in crc_err, the second one cycle later.
   * - Re-arm write and a trigger fire, same cycle
     - The re-arm wins. The trigger is at stage 0, not fired, and no mark record is
       written for that cycle.
   * - Write to a stage's registers while events arrive
     - Each event is compared with the register values of its own cycle. COUNT is
       taken at the stage's first match, and a later write applies when the stage
       is next entered.
   * - Write of a lower last stage while the trigger runs
     - Takes effect in the next cycle. If the current stage is at or past the new
       last stage, the trigger fires when the current stage completes, and
       trig_stage shows that stage.
   * - Two or three sources match the current stage in one cycle
     - Each match counts. If they complete the stage, the stage advances once, and
       matches beyond the needed count are not carried to the next stage.
   * - Records of both directions and other kinds ready together
     - A line-state or mark record goes first. The order of the others is free
       (round-robin), as under Order and back-pressure.
   * - Capture or trace enable cleared while items wait in the
       formatter
     - An item being sent completes. A waiting frame or command packet is discarded
       without a record or a count when its turn comes (see Trace port).
