--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,12 +5,12 @@
 
 if __package__:
     from .lce_model import symbols as sy
-    from .lce_model.receiver import Ambiguous
+    from .lce_model.receiver import AFC_CYCLES, VERDICT_CYCLES, Ambiguous
     from .lce_model.scenario import Scenario
 else:
     sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
     from lce_model import symbols as sy
-    from lce_model.receiver import Ambiguous
+    from lce_model.receiver import AFC_CYCLES, VERDICT_CYCLES, Ambiguous
     from lce_model.scenario import Scenario
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -968,6 +968,59 @@
           period=fast, up_period=fast, reads=counters)
     phase("new frames, then replays without payload of frames with payload, dn and then up",
           in_turn(new_then_replays), period=fast, up_period=fast, reads=counters)
+
+    # PEER AFC BETWEEN AN EOF AND ITS VERDICT
+    # F3 fails CRC at the analyzer only, so F4 is judged ahead and its entry written with its CRC and
+    # length. F3' and F4' follow at one pair a cycle, and the receiver's AFC(4) comes in the other
+    # direction. F4' is ahead at its EOF, and an AFC applied before its verdict makes it a replay,
+    # which is compared only if it read its entry at the EOF. The AFC is aimed at the middle cycle of
+    # the window in which it can be applied, so a cycle either way keeps the order. The race expects
+    # either order, so each phase gives a replay or, with the AFC after the verdict, an accepted F4'.
+    # Each phase takes other FSNs, so that a wrong record cannot match the next phase's.
+    def afc_race(direction, other, failed, spacing, changed, after=False):
+        ahead = (failed + 1) % 32
+        length = 4 * spacing - 6
+        direction.send(frame(failed - 1, failed - 1))
+        direction.send(frame(failed, failed, "crc"))
+        direction.send(sy.data_frame(0, ahead, raw(length, ahead)))
+        sc.sync(70)
+        first = sy.data_frame(0, failed, raw(2, failed))
+        second = sy.data_frame(0, ahead, raw(length, ahead + 40 if changed else ahead))
+        eofs = (len(first) - 2, len(first) + len(second) - 2)
+        if [eof // 2 for eof in eofs] != [1, 1 + spacing] or direction.pending or other.pending:
+            raise ValueError("AFC race: frame ends are not %d pairs apart" % spacing)
+        # An EOF that ends a word waits a cycle for the CRC's word, which the count of pairs leaves out.
+        if any(eof % 2 for eof in eofs):
+            raise ValueError("AFC race: each CRC must share its EOF's pair")
+        verdict = eofs[1] // 2 + VERDICT_CYCLES
+        if after:
+            low, high = verdict, verdict + 2
+        else:
+            low, high = max(eofs[1] // 2, eofs[0] // 2 + VERDICT_CYCLES), verdict - 1
+        if high - low < 2:
+            raise ValueError("AFC race: no cycle with a margin on both sides")
+        crc_pair = (low + high) // 2 - AFC_CYCLES
+        start = direction.queue_end
+        direction.send(first + second)
+        other.send([sy.filler() for _ in range(2 * crc_pair - 2)] + sy.afc_frame(0, ahead))
+        sc.sync(40)
+        sc.race(start, direction.queue_end)
+        sc.sync(70)
+
+    def afc_phase(note, **options):
+        phase(note + ", dn", lambda: afc_race(sc.dn, sc.up, **options), period=fast, up_period=fast,
+              reads=(0x11,))
+        phase(note + ", up", lambda: afc_race(sc.up, sc.dn, **options), period=fast, up_period=fast,
+              reads=(0x19,))
+
+    afc_phase("AFC before the verdict of a changed F4', EOFs 3 cycles apart", failed=3, spacing=3,
+              changed=True)
+    afc_phase("AFC before the verdict of an unchanged F9', EOFs 3 cycles apart", failed=8, spacing=3,
+              changed=False)
+    afc_phase("AFC before the verdict of a changed F14' whose EOF meets a buffered write, EOFs 4 cycles apart",
+              failed=13, spacing=4, changed=True)
+    afc_phase("AFC after the verdict of a changed F19', EOFs 3 cycles apart", failed=18, spacing=3,
+              changed=True, after=True)
     return sc
 
 
--- a/model/lce_model/phy.py
+++ b/model/lce_model/phy.py
@@ -227,6 +227,12 @@
             for symbol in word.symbols:
                 yield word.time, symbol
 
+    def symbol_pairs(self):
+        """Each symbol with its word's time and the time of its pair within the word."""
+        for word in self.words:
+            for position, symbol in enumerate(word.symbols):
+                yield word.time, word.time + (position // 2) * word.period / 2, symbol
+
     def runs(self):
         """Contiguous stretches of words: (start, end, hs, period)."""
         result = []
--- a/model/lce_model/receiver.py
+++ b/model/lce_model/receiver.py
@@ -44,6 +44,7 @@
         self.expect_crc = False
         self.tc = head.dl_field() & 1 if kind == "data" else None
         self.body = []
+        self.eof_pair = None
 
 
 class Delineator:
@@ -70,7 +71,7 @@
             return self.frames[self.active]
         return None
 
-    def symbol(self, time, symbol):
+    def symbol(self, time, symbol, pair=None):
         out = []
         if symbol.code_err:
             self.code_errors.append(time)
@@ -85,6 +86,7 @@
             if symbol.ctrl:
                 raise ValueError("%s: control symbol where a CRC is due" % self.direction)
             out.append(self._finish(target, time, symbol))
+            out[-1].crc_pair = pair
             return out
         kind = symbol.dl_type()
         if kind is not None:
@@ -106,6 +108,7 @@
                     raise ValueError("%s: EOF without a frame" % self.direction)
                 frame.covered.append(symbol.data)
                 frame.fsn = field
+                frame.eof_pair = pair
                 frame.odd = kind == sy.EOF_ODD
                 frame.eof_clean = not symbol.code_err
                 frame.code_err = frame.code_err or symbol.code_err
@@ -160,6 +163,7 @@
                 data = data[:-1]
             end.tc = build.tc
             end.fsn = build.fsn
+            end.eof_pair = build.eof_pair
             end.eof_clean = build.eof_clean
             end.payload = bytes(data)
             end.unknown = unknown
@@ -176,6 +180,48 @@
 # DATA LINK RECEIVER
 
 NO_REFERENCE = 0x1FF
+VERDICT_CYCLES = 3
+AFC_CYCLES = 3
+
+
+class HistoryPort:
+    """The history port of one direction in core cycles: the read at EOF, the two-entry write buffer
+    and the forwarding of verdict writes. A frame reads at its EOF if it is then a replay, or if the
+    write buffer is empty. The buffer takes a verdict write in the verdict's cycle, holds it from the
+    next cycle, and retires its oldest entry in a cycle without a read. Frames must be given in the
+    order of their EOFs."""
+
+    def __init__(self):
+        self.entries = []
+        self.cycle = None
+        self.writes = []
+        self.reads = set()
+
+    def _advance(self, cycle):
+        if self.cycle is None:
+            self.cycle = cycle
+        while self.cycle < cycle:
+            if self.entries and self.cycle not in self.reads:
+                self.entries.pop(0)
+            self.entries.extend(index for enter, index in self.writes if enter == self.cycle)
+            self.cycle += 1
+        self.writes = [write for write in self.writes if write[0] >= cycle]
+        self.reads = set(read for read in self.reads if read >= cycle)
+
+    def eof(self, cycle, index, replay):
+        """Returns whether the frame holds its entry's latest data at its verdict, by its own read or
+        by forwarding, once the verdicts before its own have been given."""
+        self._advance(cycle)
+        read = replay or not self.entries
+        if read:
+            self.reads.add(cycle)
+        waiting = index in self.entries
+        forwarded = any(cycle <= enter < cycle + VERDICT_CYCLES and written == index
+                        for enter, written in self.writes)
+        return read or waiting or forwarded
+
+    def write(self, cycle, index):
+        self.writes.append((cycle, index))
 
 
 class _TcState:
@@ -212,9 +258,38 @@
         self.history = [None] * 32
         self.acked = [False] * 32
         self.naked = [False] * 32
+        self.port = HistoryPort()
+        self.changes = [[], []]
+        self.verdict_cycle = None
+
+    # E and the sync flag before each change, logged with the cycle whose end it takes effect at
+    def _log(self, tc, cycle):
+        if cycle is not None:
+            state = self.tcs[tc]
+            self.changes[tc] = [change for change in self.changes[tc] if change[0] > cycle - 64]
+            self.changes[tc].append((cycle, state.expected, state.synced))
+
+    def _at(self, tc, cycle):
+        state = self.tcs[tc]
+        expected, synced = state.expected, state.synced
+        for changed, old_expected, old_synced in reversed(self.changes[tc]):
+            if changed < cycle:
+                break
+            expected, synced = old_expected, old_synced
+        return expected, synced
+
+    def _reference(self, tc, fsn, eof_cycle):
+        """The read at EOF and the forwarding, judged against E as the EOF saw it."""
+        if eof_cycle is None:
+            return True
+        expected, synced = self._at(tc, eof_cycle)
+        replay = synced and 1 <= distance(expected, fsn) <= 16
+        return self.port.eof(eof_cycle, tc * 16 + (fsn & 15), replay)
 
     def _write(self, tc, fsn, crc, length, accepted):
         index = tc * 16 + (fsn & 15)
+        if self.verdict_cycle is not None:
+            self.port.write(self.verdict_cycle, index)
         self.history[index] = Entry(fsn, crc, length, accepted)
         self.acked[index] = False
         self.naked[index] = False
@@ -227,9 +302,14 @@
         if 1 <= distance(state.expected, state.high) <= 16:
             state.replay_window = False
 
-    def data_frame(self, tc, fsn, crc_ok, crc, length, code_err, eof_clean=True):
+    def data_frame(self, tc, fsn, crc_ok, crc, length, code_err, eof_clean=True, eof_cycle=None):
+        """With eof_cycle, the history port is followed in core cycles, and a replay that neither read
+        at its EOF nor was forwarded to is not compared."""
         state = self.tcs[tc]
         index = tc * 16 + (fsn & 15)
+        known = self._reference(tc, fsn, eof_cycle)
+        self.verdict_cycle = None if eof_cycle is None else eof_cycle + VERDICT_CYCLES
+        self._log(tc, self.verdict_cycle)
 
         # rule 1: CRC failed, the FSN only from a clean EOF symbol
         if not crc_ok:
@@ -266,7 +346,7 @@
         if 1 <= distance(state.expected, fsn) <= 16:
             flags = rec.REPLAY
             entry = self.history[index]
-            if entry is not None and entry.fsn == fsn and entry.reference:
+            if entry is not None and entry.fsn == fsn and entry.reference and known:
                 if entry.crc != crc or entry.length != length:
                     flags |= rec.REPLAY_MISMATCH
             if self._naked(index, fsn):
@@ -278,7 +358,9 @@
         self._write(tc, fsn, crc, length, False)
         return False, rec.DISCARDED
 
-    def peer_afc(self, tc, fsn):
+    def peer_afc(self, tc, fsn, cycle=None):
+        """cycle is the one after whose verdict the AFC is applied."""
+        self._log(tc, cycle)
         for index in range(tc * 16, tc * 16 + 16):
             entry = self.history[index]
             if entry is not None and distance(fsn, entry.fsn) <= 15:
--- a/model/lce_model/scenario.py
+++ b/model/lce_model/scenario.py
@@ -3,7 +3,7 @@
 from . import records as rec
 from . import symbols as sy
 from .phy import Direction, Word
-from .receiver import Ambiguous, Delineator, Receiver, Reassembly, Trigger
+from .receiver import AFC_CYCLES, VERDICT_CYCLES, Ambiguous, Delineator, Receiver, Reassembly, Trigger
 
 # TIMING ASSUMPTIONS (ns, from the pins or from the start of a ring request)
 RING_NS = 95.0
@@ -234,9 +234,10 @@
                 direction.idle_until(end + margin)
 
     def race(self, start, end):
-        """A peer NAC and a verdict inside this window may meet in any cycle. The model is run with
-        the NAC just before and just after the verdict, and records that differ become the two
-        alternatives of one group."""
+        """A peer NAC or AFC and a verdict inside this window may meet in any cycle. The model is run
+        with the NAC or AFC just before and just after the verdict, and records that differ become the
+        two alternatives of one group. An AFC races the last verdict of the other direction in the
+        window."""
         self.races.append((len(self.races), start, end))
 
     def admission(self, direction, start, end, admitted, depth=32):
@@ -401,7 +402,7 @@
         code_errors = []
         capture = False
         drops = sorted(time for time, _ in direction.lock_drops)
-        for time, symbol in direction.symbol_times():
+        for time, pair, symbol in direction.symbol_pairs():
             if drops and time >= drops[0]:
                 if delineator.open_frames():
                     raise Ambiguous("%s: frame open at a loss of lock" % direction.name)
@@ -423,25 +424,45 @@
                 continue
             if symbol.code_err:
                 code_errors.append(time)
-            ends.extend(delineator.symbol(time, symbol))
+            ends.extend(delineator.symbol(time, symbol, pair))
         return ends, code_errors
 
     def _order_races(self, events, order):
-        """Places each racing NAC next to its verdict, before it (order 0) or after it (order 1)."""
+        """Places each racing NAC or AFC next to its verdict, before it (order 0) or after it (order 1).
+        A racing AFC is applied in the cycle before the verdict's or in the verdict's own, after it."""
         moved = []
         for _, start, end in self.races:
             low = start + FRAME_LATENCY
             high = end + FRAME_LATENCY
+            peers = [event for event in events if event[2] in ("nac", "afc") and low <= event[0] <= high]
+            if len(peers) != 1:
+                raise ValueError("race at %.1f ns needs one NAC or AFC" % start)
+            peer = peers[0]
             verdicts = [event for event in events if event[2] == "data" and low <= event[0] <= high]
-            nacs = [event for event in events if event[2] == "nac" and low <= event[0] <= high]
-            if len(verdicts) != 1 or len(nacs) != 1:
-                raise ValueError("race at %.1f ns needs one verdict and one NAC" % start)
-            events.remove(nacs[0])
+            if peer[2] == "afc":
+                verdicts = [event for event in verdicts if event[3].direction != peer[3].direction][-1:]
+            if len(verdicts) != 1:
+                raise ValueError("race at %.1f ns needs one verdict" % start)
+            verdict = verdicts[0]
+            if peer[2] == "afc":
+                pace = 2 * self.core_period
+                if any(abs(word.period - pace) > 1e-6 for direction in self.directions for word in direction.words
+                       if start - pace <= word.time <= end):
+                    raise ValueError("race at %.1f ns: an AFC race needs both directions at one pair a cycle" % start)
+                if verdict[3].eof_pair is None:
+                    raise ValueError("race at %.1f ns: the raced frame has no EOF" % start)
+                peer[3].raced_cycle = self._cycle_of(verdict[3].eof_pair) + VERDICT_CYCLES - 1 + order
+            events.remove(peer)
             offset = -0.001 if order == 0 else 0.001
-            events.append((verdicts[0][0] + offset, nacs[0][1], "nac", nacs[0][3]))
-            moved.append(verdicts[0][0] + offset)
+            events.append((verdict[0] + offset, peer[1], peer[2], peer[3]))
+            moved.append(verdict[0] + offset)
         return moved
 
+    def _cycle_of(self, pair):
+        """Core cycle of a symbol pair at the pins. Only differences count, and they are exact while
+        both directions run at one pair a cycle from aligned words."""
+        return int(round(pair / self.core_period))
+
     def run_model(self, order=0):
         soft, core = self._blackouts()
         events = []
@@ -515,8 +536,9 @@
                 end = payload
                 index = DIRECTION_NAMES.index(end.direction)
                 receiver = receivers[index]
+                eof_cycle = None if end.eof_pair is None else self._cycle_of(end.eof_pair)
                 accepted, flags = receiver.data_frame(end.tc, end.fsn, end.crc_ok, end.crc, end.length,
-                                                      end.code_err, end.eof_clean)
+                                                      end.code_err, end.eof_clean, eof_cycle)
                 if end.length > 288:
                     flags |= rec.TRUNCATED
                 verdicts[index].append(time)
@@ -581,7 +603,10 @@
                 if kind == "afc":
                     fsn = end.body[0] & 0x1F
                     before = receivers[other].tcs[end.tc].expected
-                    receivers[other].peer_afc(end.tc, fsn)
+                    cycle = getattr(end, "raced_cycle", None)
+                    if cycle is None:
+                        cycle = self._cycle_of(end.crc_pair) + AFC_CYCLES
+                    receivers[other].peer_afc(end.tc, fsn, cycle)
                     if receivers[other].tcs[end.tc].expected != before:
                         peers[other].append(time)
                 else:
@@ -914,9 +939,9 @@
         self.run_model(order=1)
         after = sorted(self.items, key=lambda item: item.time)
         if fires != self.fires or reads != [op.expected for op in self.ring]:
-            raise Ambiguous("a racing NAC changes a trigger fire or a register read")
+            raise Ambiguous("a racing NAC or AFC changes a trigger fire or a register read")
         if len(before) != len(after):
-            raise Ambiguous("a racing NAC changes the number of records")
+            raise Ambiguous("a racing NAC or AFC changes the number of records")
         starts = [start for _, start, _ in self.races]
         merged = []
         for first, second in zip(before, after):
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -236,6 +236,36 @@
     assert receiver.data_frame(0, 6, True, 0x9999, 2, False) == (False, rec.REPLAY | rec.REPLAY_MISMATCH | rec.NAKED)
 
 
+def test_history_read():
+    # F3 failed at the analyzer only and F4 was judged ahead and written. F3' and F4' come again with
+    # their EOFs 2 to 4 cycles apart, and AFC(4) is applied after F3''s verdict and before F4''s.
+    def resend(spacing, crc):
+        receiver = Receiver()
+        for eof, fsn, good, length in ((0, 2, GOOD, 2), (2, 3, BAD, 2), (4, 4, GOOD, 6)):
+            receiver.data_frame(0, fsn, good, 0x1000 + fsn, length, False, eof_cycle=eof)
+        assert receiver.data_frame(0, 3, GOOD, 0x1003, 2, False, eof_cycle=100) == (True, rec.ACCEPTED)
+        receiver.peer_afc(0, 4, 100 + spacing + 1)
+        return receiver.data_frame(0, 4, GOOD, crc, 6, False, eof_cycle=100 + spacing)[1]
+
+    # an empty write buffer at F4''s EOF: F4' reads its entry although it is ahead of E
+    for spacing in (2, 3):
+        assert resend(spacing, 0x9999) == rec.REPLAY | rec.REPLAY_MISMATCH
+        assert resend(spacing, 0x1004) == rec.REPLAY
+    # F3''s write waits in the buffer at F4''s EOF: no read, and the replay is not compared
+    assert resend(4, 0x9999) == rec.REPLAY
+    # a replay at its EOF reads even with the buffer occupied
+    receiver = Receiver()
+    for eof, fsn in ((0, 6), (2, 7)):
+        receiver.data_frame(0, fsn, GOOD, 0x1000 + fsn, 2, False, eof_cycle=eof)
+    assert receiver.data_frame(0, 6, GOOD, 0x9999, 2, False, eof_cycle=6) == (False, rec.REPLAY | rec.REPLAY_MISMATCH)
+    # no read at an occupied buffer, but the waiting write of the frame's own entry is forwarded
+    receiver = Receiver()
+    receiver.data_frame(0, 5, GOOD, 0x1005, 2, False, eof_cycle=0)
+    assert receiver.data_frame(0, 7, GOOD, 0x1007, 2, False, eof_cycle=10) == (False, rec.DISCARDED)
+    receiver.peer_afc(0, 7, 15)
+    assert receiver.data_frame(0, 7, GOOD, 0x9999, 2, False, eof_cycle=14) == (False, rec.REPLAY | rec.REPLAY_MISMATCH)
+
+
 def test_valid_entries():
     # C4: a NAC marks only written entries, even with stale contents after a reset
     receiver = Receiver()
@@ -317,8 +347,19 @@
     ]
     assert flags[:len(expected)] == expected, flags
 
+    # peer AFC between an EOF and its verdict: both orders of each race, dn and then up
+    afc = []
+    for failed, before in ((3, replay | rec.REPLAY_MISMATCH), (8, replay), (13, replay),
+                           (18, replay | rec.REPLAY_MISMATCH)):
+        phase = [(failed - 1, accepted), (failed, crc_err), (failed + 1, rec.DISCARDED), (failed, accepted),
+                 (failed + 1, before), (failed + 1, accepted)]
+        afc += phase + phase
+    assert flags[-len(afc):] == afc, flags[-len(afc):]
+    choices = [item.choice for item in scenario.items if item.choice is not None]
+    assert sorted(choices) == [(group, order) for group in range(8) for order in (0, 1)]
+
     # frames without payload at one pair a cycle: every replay differs from its entry
-    later = [value for _, value in flags[len(expected):]]
+    later = [value for _, value in flags[len(expected):-len(afc)]]
     replays = [value for value in later if value & replay]
     assert len(replays) == 2 * (2 * (8 + 16) + 10 + 16 + 2 * 8), len(replays)
     assert all(value == replay | rec.REPLAY_MISMATCH for value in replays)
