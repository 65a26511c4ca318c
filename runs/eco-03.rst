ECO 03: the replay check after a peer AFC, on the 2.0 layout
=============================================================

Release 2.0 left one functional fault in the history port. Only a frame that is a replay at its
EOF read its history entry. A peer AFC applied before the frame's verdict (four cycles later, up
to 16 FSNs at once) can move the expected FSN past a frame that was expected or up to 15 ahead at
its EOF, and the frame is then judged a replay that never read: flagged, not compared, so a
corrupted retransmission passes as a clean replay. The case: F3 fails CRC at the analyzer only,
F4 is judged ahead and its entry written; F3' and F4' are resent, F4' is still ahead at its EOF,
F3' is accepted, the receiver's AFC(4) moves E to 5, and F4' is judged a replay.

Rule and model
--------------

Every frame that is not a replay at its EOF now also reads its entry while the write buffer is
empty (``eco/history_read.patch``)::

    rd_req = in_valid && EOF && (rd_replay || !wb_valid[0])

With the buffer empty no retire is pending, so the extra read displaces nothing: a replay's read
is never refused and the buffer never overflows. The residual is an EOF that meets an occupied
write buffer, in the cycle after any verdict that writes and while writes queue or replays read.
Such a frame, made a replay by a peer AFC before its verdict, is flagged without replay_mismatch
unless a write of its own entry reaches it (interface specification, Where requests meet). A rule
that knows whether the entry holds a good copy needs the entry state at the EOF address (32 bits a
direction, or two 32:1 multiplexers of about 62 AOI22 or OAI22 cells a direction, against 66 of
each in the block) and was left for an all-layer change. The chosen rule is one gate a direction:
an OR of the old decision with (EOF and not wb_valid[0]).

The history port model (``make model``, 4 threads, 6 min 43 s for all models) has the rule as
READ_IF_EMPTY, and its unchecked-replay allowance and cover are narrowed to a peer AFC after an
EOF that met an occupied buffer:

=================================  =========  ==========  ======  ====================================
model                              states     rules       time    result
=================================  =========  ==========  ======  ====================================
history_port (2.1 rule)            241,339    13,036,759  74-80s  no error, residual cover reached
history_port_2v0 (2.0 rule)        79,828 to  1.2 to      3 s     stops on "replay without current
                                   92,734     1.4 M               history data", as make model wants
=================================  =========  ==========  ======  ====================================

The reference model gets the port in core cycles (read at EOF for a replay or an empty buffer, the
two-entry buffer, forwarding), and the case generator races a peer AFC against a verdict with the
expected outcome on each side, aiming it at the middle cycle of its window
(``eco/model_afc_race.patch``; selftest ``test_history_read`` fails on the 2.0 rule).

Bench case
----------

The replays run gains the F3/F4 sequence in both directions (``eco/replay_afc_cases.patch``): F4'
corrupted with the AFC before the verdict (replay_mismatch expected), F4' unchanged (replay), the
residual with F3''s write in the buffer at F4''s EOF (replay only, as specified), and the AFC after
the verdict (accepted). The other eleven case files regenerate byte-identical, and
``make eco-cases-check`` regenerates the patched file. On the 2.0 RTL (``make eco-bench-2v0``) the
replays run fails alone, on the two corrupted retransmissions::

    MISMATCH at 13821.037 ns: frame dn record 366: got 108062000000000000ca000000000000, matches
      no expected item; next expected 10806300000000000000000000000000
    MISMATCH at 14341.297 ns: frame up record 334: got 188062000000000000ca000000000000, matches
      no expected item
    MISMATCH at 18203.445 ns: the sweep of races does not reach both orders

On the patched RTL all 19 bench runs pass. The testbench opens ``tests/cases/NAME.txt`` from the
working folder, so the patched design description gives each run ``+case=`` with the copy's
file. The first run of eco-bench-2v0, from the project root, read the 2.0 cases and passed on
the 2.0 RTL, which is how the gap was seen.

Layout
------

The start is the 2.0 layout as ``make`` builds it from rtl/ and flow/, at 8 threads; its final DEF
matches eco/start.sha256 (``8032424537ec...``). ``eco/netlist.tcl`` finds each direction's read
decision from the history macro's write enable (back through its buffers to the first logic gate)
and checks that the issued flag's register loads the same net; the frame-end strobe comes from
the tracked read's active flag behind its reset gate, and the buffer's valid flag from
wb_valid[0]'s QN. Loads that serve only the write buffer's retire keep the old decision, since
the rule leaves the retire unchanged.

======  ==================================  ==================  ==================
dir     decision gate                       setup at SS, 2.0    setup at SS, ECO
======  ==================================  ==================  ==================
dn      remap9380 (OAI21, !issue), 56.7,    +44.4 ps (addr_in   +21.4 ps (same
        137.3                               [2] of the macro)   endpoint)
up      remap9386 (AOI21, issue), 78.9,     +47.2 ps (clock     +32.7 ps (addr pins;
        25.8                                gate of the write   the clock gate keeps
                                            buffer), +57.4 ps   the old decision)
                                            to addr_in[1]
======  ==================================  ==================  ==================

These are the flow's figures (its own extraction, SS); the sign-off figures are in run record
Release 2.1.

Three spare-gate recipes missed setup at SS (flow timing, ``FLOW_ECO_RECIPE``). The down
decision's nearest groups stand 12 to 13.5 um away, its loads 60 um east where no group lies within
46 um, and two inverting x1 stages with a 25 um round trip cost more than its 44.4 ps:

=========  ==============================================  =========  =========
recipe     spare gates (group)                             dn         up
=========  ==============================================  =========  =========
complex    OAI22 + INV (62); INV + AOI22 + INV (2)         -57.8 ps   -37.3 ps
fast       NAND2 + NAND2 + INV (63); NOR2 + NOR2 + INV     -40.4 ps   -7.1 ps
           (2), retire loads on the old decision
buffered   as fast, BUFx2 driving the wire back            -57.1 ps   -24.3 ps
=========  ==============================================  =========  =========

Each recipe can be run again with ``make eco03 ECO03_RECIPE=NAME`` in a build of its own. The
stage clears don't-touch on the spares that it takes and on their group's tie net, and marks the
net and the gates left on it again (recipe fast)::

    dn: don't-touch cleared on spare_63_nand2_0, spare_63_nand2_1, spare_63_inv_0 and net
        spare_63_tie_gates_low; set again on spare_63_tie_gates_low and its 7 cells
    up: don't-touch cleared on spare_2_nor2_0, spare_2_nor2_1, spare_2_inv_0 and net
        spare_2_tie_gates_low; set again on spare_2_tie_gates_low and its 7 cells
    spare gates: 6 taken, 588 free and marked

In the first, the spare INV took 51.7 ps to drive 4.2 fF back to rebuffer4512 after an OAI22 edge
of 74 ps; in the second, NAND2 30.9 ps and INV 34.0 ps, with the decision gate 8 ps slower on the
longer wire; in the third the buffer's 40 ps outweighed what it saved. The fix was therefore made
with placed cells, as release 1.1 did (recipe ``placed``): an OA21x2 (LVT) beside the down
decision gate (0.4 um), and an AO21x2 with an INVx1 for the frame-end strobe beside the up gate,
over ten fillers, with one single-site filler closing the gap. No spare gate is used: 594 spare
gates stay free, on their tie nets, and marked don't-touch (the finish stage marks them again,
since DEF carries no marks). Release 2.1 is therefore not metal-only.

The ECO nets (9) were routed alone on M2 to M4 in a scratch session in which every other net was
special wiring with its own shapes. The two decision nets and three new nets were routed whole;
four nets that only gained a load kept their wiring, and each new load was routed as a branch to
the nearest old load, added to the old wiring by the splice. The splice stops if any other net
changed (``splice.txt``: 9 nets changed, all ECO nets, 0 others), and ``make eco-splice-bad``,
with core_clk's leaf net clknet_leaf_483_core_clk rerouted as well, stops with "net
clknet_leaf_483_core_clk was routed in the scratch session but is not an ECO net". A first
version rerouted the four nets whole, which left the frozen check with removed vias on V4 to V6
and wires on M5 to M7. The masks that change are M1 (enclosures of new pin vias), V1, M2, V2, M3,
V3 and M4, with the base layers under the four cells; eco/frozen.toml holds V4 to M9, ports,
pins, pin order, outline, placement and clock tree. The design rules are checked over each ECO
net's area in the finish stage: none. That check found a pin via that a branch duplicated from the
old wiring ("Cut Short" on V1) before the splice left such vias out.

Not done or not checked
-----------------------

- The bench cases space the EOFs three cycles apart, not two, so that a middle cycle with a margin
  exists for the AFC; the two-cycle sequence is checked in the reference model's selftest only.
- The residual on the bench is the one-cycle-after-a-write form; longer occupancy (writes queued,
  replays reading) is reached only by the model's cover.
- The 2.0 variant of the history port model stops on a trace of the same kind found by its own
  search, not on the bench sequence itself.
- The reference model's port is exact at one pair a cycle; restarted frames and a late CRC are
  left out of it.
