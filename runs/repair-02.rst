Repair 02: marker pair inside a running burst
=============================================

The RTL of release 2.3 (commit b5bbe74) recorded a frame that the link never carried, as a CRC
error, when a start-of-burst marker pair came inside a running burst with the lanes paired anew.
On ls_clk this is legal input: two bursts with valid low and lock high between them are one
burst to the front end, and the second burst's markers may lie up to two words apart. The fault
came with release 2.3's repair that lets a burst run on through valid gaps. We mended the deskew
(0ba8ca2), added a test to the bench's modes run (0086389), and laid the block out again from the
RTL (run record Release 2.4). The limits and the workload case are unchanged.

Fault and fix
-------------

The deskew holds the first lane's marker until the other lane's arrives. Inside a running burst
it went on forming pairs from the old heads while it waited, so the symbols after the first
marker left paired with the other lane's fillers. When the second marker came, the start set
both heads back to the markers, and the same symbols left again. The data-link decoder saw the
first frame's SOF twice, and the second SOF ended the first copy as a cut frame: a frame record
with FSN 0, length 0, crc_err and code_err, and one count of crc_err dn for each such pair of
bursts.

A lane whose marker waits now pairs only the symbols ahead of its marker, for either lane and
for both pairs of a cycle, and the start pairs the lanes from the two markers as before. The
symbols of the later lane that were still unpaired ahead of its marker are dropped, as at the
start of a burst. The interface specification, PHY interface, states this.

The change adds a comparison for each lane and pair to the pair enables. Synthesis gives
15,336.2 um2 and 59,493 cells against 15,311.0 um2 and 59,330 cells for release 2.3 (FLOW-040
counts of the two builds' synthesis logs).

Test
----

``bench test=modes`` has 15 pairs of dn bursts on ls_clk with valid low for 66, 150 or 299 ns
and lock high between them. In the second burst of each pair one lane's marker comes 2, 3 or 4
symbols after the other's, with lane 0 or lane 1 first, 30-byte and 2-byte frames, and the first
SOF on lane 0 or lane 1. Every pair must give both frames accepted, one burst start and one burst
end, and crc_err dn must read 0 at the end.

==========================  ===================================================================
RTL                         modes run
==========================  ===================================================================
b5bbe74                     BENCH FAIL, 8 mismatches: an extra frame record (FSN 0, flags 0x42)
                            in pairs 0 to 3, 9 and 11, a 2-byte frame of pair 12 with crc_err,
                            crc_err dn 7 against 0
0ba8ca2                     BENCH PASS, frame dn 45 records
==========================  ===================================================================

Eight of the 15 pairs pass on b5bbe74 too, among them the three with lane 1's marker 4 symbols
late. The reference model's front end now pairs the lanes again at a marker pair inside a running
burst, and its self-test fails on a model that keeps the old pairing or clears the old queues at
the first marker. The model's PHY refuses markers more than two words apart.

Not covered
-----------

* A marker pair inside a running HS burst, and the same on the up direction.
* A marker with a code error, a marker on one lane alone (outside the PHY obligations), and skew
  beyond two words reaching the RTL.
* Valid gaps inside the second burst's lead-in, and a new lag on top of a lasting lane skew.
* The bench's own pin-side lane pairing, which feeds its capture figures and trigger latency,
  clears a lane's queue at a new marker instead of following the rule above. It differs only for
  a marker pair without a valid gap between the bursts, which the bench does not play.
* The bench skips the case's comment lines, so its log names a failing pair only by its time.
