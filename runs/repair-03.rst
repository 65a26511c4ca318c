Repair 03: marker pairs close together on a lane
================================================

Since the deskew repair of release 2.4, two start-of-burst marker pairs that lie close together
on a lane lost every frame that followed them in the burst, and frames that the link carried
correctly were recorded as CRC errors. The input is legal: the PHY obligations ask each pair to
lie within two words, and nothing asks for a spacing between pairs, so a lane may send its next
marker before the other lane's previous one has come. We mended the deskew (4babdde), added the
cases to the bench's modes run (2f7acc9, with the reference model in 95f0fcf and the bench's own
lane pairing in c13aa70), and laid the block out again from the RTL (run record Release 2.5).
The limits and the workload case are unchanged.

Fault and fix
-------------

The deskew held one marker per lane. A held marker took priority over a new one and a start
cleared the hold, so a lane's marker that came while its earlier marker still waited for the
other lane's, or in the cycle in which a start took the earlier one, was lost. Its partner then
waited alone. Since release 2.4 a lane pairs nothing from a waiting marker on, so the leading
lane's delay line overflowed and dropped symbols until the partner aged out, and pairing went on
with the lanes wrongly paired up to the next marker pair or the burst end.

Each lane now keeps a marker flag for every tap of its delay line. A marker stays held until a
start takes it or it leaves the line, and a start takes the oldest held marker of each lane, so
the n-th markers of the two lanes pair. In the start cycle the lane's next held marker bounds
pair B as a waiting marker does in other cycles. Where both lanes' next markers directly follow
their oldest ones, pair B takes them as a second start at the same skew, because at two words of
skew the leading lane's would leave the delay line a cycle later. The interface specification,
PHY interface, now says that the markers pair in order.

Synthesis gives 15,333.9 um2 and 59,299 cells, against 15,336.2 um2 and 59,493 cells for release
2.4 (FLOW-040 counts of the two builds' synthesis logs).

Test
----

``bench test=modes`` has 32 new bursts, each of four 20-byte TC0 frames with eight fillers after
each, in dn and up, on the word clock after 16 locked words and on ls_clk, with lane 0 or lane 1
leading by 3 or 4 symbols. In half of them two marker pairs open the burst (lane 0's markers at
its symbols 4 and 7 when lane 0 leads by 3); in the other half one pair opens it and two more come
among the fillers after the first frame, the leading lane's second marker in the word of the
other lane's first. Every frame must be recorded whole and accepted, each burst must give one
burst start and end, and crc_err, read after each group of eight bursts, must stay 0.

==========================  ===================================================================
RTL                         modes run (same testbench and cases)
==========================  ===================================================================
ffa7a90 (release 2.4)       BENCH FAIL, 238 mismatches: 102 frame records that match nothing,
                            all 128 expected frames missing, 8 counter reads (crc_err 43 in each
                            direction against 0); the burst start and end records are right
4babdde                     BENCH PASS, 171 data frames sent and 171 recorded whole; bench group
                            19 of 19 items
==========================  ===================================================================

With two pairs at the start and lane 1 three symbols behind, the release 2.4 RTL gave no record
for the first frame and the next three with 8, 22 and 8 bytes, each with crc_err. The reference
model's front end now numbers each lane's markers from the start of the burst, and its self-test
decodes none of 52 data symbols of the first case and 13 of the second with the old front end put
back. The bench's own lane pairing, which feeds its capture figures and trigger latency, follows
the same rule. It followed 104 of the 128 new frames with the wrong length under its old rule; no
other run's output changed.

A unit simulation of the deskew alone, outside the project, drove lane words directly on the
RTL before and after the mend:

==============================================================  ==============  ==============
input                                                           ffa7a90         4babdde
==============================================================  ==============  ==============
cases A and B, either lane leading by 3 or 4 symbols            8 of 8 fail     8 pass
random marker pairs with a filler ahead of each marker, skew    fail (25 of 30  400 of 400
-4 to +4 symbols changing at each pair, with and without        draws)          pass
valid gaps on both lanes
markers directly behind markers on both lanes, same skew        not run         240 of 240 pass
a marker directly behind a marker on one lane only              not run         6 of 80 fail
a data symbol directly ahead of the later lane's marker, in     5 of 10 lose    5 of 10 lose
the marker's word                                               the pair        the pair
==============================================================  ==============  ==============

Not covered
-----------

* A marker directly behind the lane's previous marker on one lane only, so that the skew changes
  by one symbol between the two pairs: the start cycle forms one pair instead of two, and the
  next start, which pairs from the markers at once, can drop the data pair that was still
  waiting ahead of them. Seen in the unit simulation above, not mended.
* A data symbol in the same word as the later lane's marker and ahead of it is dropped with its
  partner, as the interface specification states for symbols not yet paired. Release 2.3 and
  2.4 do the same. The reference model pairs them, and the bench sends fillers ahead of every
  marker, so the bench does not see the difference.
* In the bench: skew that changes between close marker pairs, non-zero bit offsets, valid gaps
  inside these bursts, up on the word clock at Rate B, a marker with a code error and a marker on
  one lane alone.
* The bench's bursts share one sequence-number state, so one failing burst spoils the verdicts
  of the later ones, and crc_err is read after each group of eight bursts, not after each burst.
* The bench's own lane pairing clears a lane when its valid falls on that lane alone, where the
  deskew only pauses it, and does not end a burst on an alignment loss.
