Repair 01: capture, reassembly, trace and ring
==============================================

The RTL of release 2.2 (commit 68acc2f) lost or corrupted data on legal input in eight cases. We
mended each cause in rtl/, added a test for each to the bench's cases, and laid the block out
again from the RTL (run record Release 2.3). The workload case and the limits are unchanged.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - case
     - fault on 68acc2f
     - cause and fix (commit)
     - test that fails on 68acc2f
   * - 1
     - A start-of-burst marker in the first three valid words of a lane was missed, and with it
       the whole burst.
     - The lane front end aligned only on two consecutive valid words and did not decode the
       comma word, and the deskew entered the burst only when every slot of its delay line was
       valid. Alignment now comes from a comma in any valid word, the comma word is decoded from
       the comma on, and the deskew enters on the marker pair (74736d8).
     - ``bench test=modes``: SOB at bits 80/84 and 40/40 after 16 invalid edges, Rate B and
       ls_clk. On 68acc2f: missing burst start and end records and the three frames, frames_ok
       0 against 3.
   * - 2
     - One invalid word inside a burst ended the burst, cutting the frame in flight.
     - The deskew left the burst at any invalid slot. Valid low now pauses a lane (comma search,
       disparity, error count and the delay lines hold), and a burst ends when a lane loses its
       alignment or the direction's clock switch changes clock (74736d8).
     - ``bench test=modes``: one invalid word before lane word 20 of a 30-byte frame, on both
       clocks, and an ls_clk burst with valid in about half the words. On 68acc2f the frame came
       cut (crc_err, code_err, 26 bytes).
   * - 3
     - A burst boundary freed every open message.
     - line_reset followed every fall of lane alignment, which happens at each burst end that
       lowers lock. It now follows the direction's front-end soft reset, the link restart
       (74736d8).
     - ``bench test=directed``: segments of one message across two HS bursts give one 6-byte
       packet. On 68acc2f: a 2-byte packet.
   * - 4
     - Rejected frames with short headers matched a trigger stage on bit 42 and CPort.
     - The reassembly built the event fields without the accepted flag. They now come only from
       frames that it takes into a message (73cc9bb).
     - ``bench test=trigger``: a replay, a CRC error and a sequence gap on CPort 9 must not
       fire, the accepted frame after them must. On 68acc2f trig_out rose 6 times against 3.
   * - 5
     - One direction of Rate B's shortest frames (0.76 records a cycle) lost the payload of 66
       of 120 frames.
     - The formatter engine fetched an item's words only after the item before had left, 8
       cycles a frame. It now copies the header into registers and fetches the next item while
       the records leave, one record a cycle (73cc9bb).
     - ``bench test=slots``: 120 one-symbol frames back to back, every frame whole, no loss
       record, loss counters 0. On 68acc2f: 66 frames refused at SOF, 50 packets lost.
   * - 6
     - A code group with two unbalanced sub-blocks in the other column's form left the decoder's
       running disparity opposite to the line's, so the clean retransmission after it failed.
     - The front end took the disparity from the whole code group's weight. It now takes it
       after each sub-block, as the 8b/10b code defines it (74736d8).
     - ``bench test=errors``: D.0.0 and D.31.4 in the other column's form, each followed by its
       retransmission. On 68acc2f both retransmissions failed and code_err counted 5 against 2.
   * - 7
     - A request straddling the release of ring_rst_n misframed the node: a data word was taken
       as a header, a read of ID returned 0 and a write to CTRL could follow.
     - The framing counter started at the node's reset release. It now counts strobed words in
       every cycle and drops the whole of a request whose header it dropped (a667d3f).
     - ``bench test=ring``: write to node 2 with its header in ring cycle 1 or 2 after the
       release, data words 0 or 0x5801, then a read of ID. On 68acc2f all four reads of ID
       returned 0 and CTRL read 0.
   * - 8
     - A short rst_n or ring_rst_n pulse made the core perform the last ring request again.
     - The node's end of the handshake cleared at a ring_clk edge, the core's end two core
       edges after the pin. The core end now leaves reset only after both ring-side reset
       synchronizers are seen released (a667d3f).
     - ``bench test=resets``: pulses of 0.3, 1, 3 and 5 ns, 0.5 ns after a ring_clk edge. On
       68acc2f CTRL read 0x17 against 0x13 and frames_ok dn 0 against 3 at every width.

Each new test was run on the RTL of 68acc2f, where it failed as listed, and on the repaired RTL,
where all twelve runs pass (``make bench``: lock, design and bench, 19 of 19 items). The reference
model decodes the lanes bit by bit with the disparity per sub-block, follows the new burst and
restart rules, and sets an event's reassembly fields only for frames taken into a message; its
self-test catches a model with each old rule.

Area
----

The outline is fixed, and the floorplan check allows the die to lie within 1% of the die that
the utilization gives, which left about 220 um2 of synthesized cell area for all eight repairs.
A first formatter engine with a 4-entry item queue and a second descriptor read path took 284
alone. The engine that was kept reads the next item at the queue head, behind a 2-entry item
queue, and costs 70. The front end's valid-word registers were first kept ungated, which cost
60 more in multiplexers, and now take clock gates like any other enable.

=======================================  ===============  ========
synthesis                                area             cells
=======================================  ===============  ========
68acc2f                                  15,176.9         58,319
front end and ring                       15,226.6         58,954
all repairs (release 2.3)                see Release 2.3
=======================================  ===============  ========

Back-pressure
-------------

``make backpressure`` plays each trace_ready low episode with 32-byte command UPIUs in both
directions at Rate B, 96 frames per direction, in a case of its own. On the repaired RTL:

=====================================  ========================  ========================
episode                                1.15 GHz: whole, lost     1.0 GHz: whole, lost
=====================================  ========================  ========================
10 and 40 cycles, AFC for 16 frames    100%, 0 packets           100%, 0 packets
250 cycles, AFC for 16 frames          100%, 6                   100%, 12
400 cycles, AFC for 16 frames          100%, 18                  refused by the generator
250 cycles, AFC a frame                100%, 0                   100%, 4
2 x 250 cycles, AFC a frame            100%, 0                   100%, 16
=====================================  ========================  ========================

The generator refuses episodes from 600 cycles at 1.15 GHz and from 400 at 1.0 GHz, because it
cannot predict which frames are refused at SOF, so release 2.2's figures for 600 to 1,400 cycles
were not measured again. The packet counts are the case's command records less those that
arrived, not read back from cmd_lost.

Not covered
-----------

* An alignment loss by eight errored words inside a burst, a marker pair inside a running burst,
  ls_clk bursts that merge under a held lock and valid low on one lane alone are tested in
  directed testbenches outside the project only, not in its bench.
* The soft-reset restart test also passes on 68acc2f, which freed the message through the lane
  reset. The discarded-continuation case of the trigger fields (an accepted segment after a
  sequence gap) is not in the bench.
* Case 8 uses one offset of the pulse from the ring_clk edge. Pulses below the synchronizer
  flops' minimum width are undefined.
* The bench's own lane decoder, which feeds its capture figures, still aligns on two consecutive
  valid words.
