from . import crc16
from . import records as rec
from . import symbols as sy

SLOTS = 8
SLOT_BYTES = 128
MAX_FRAME_BYTES = 288


class Ambiguous(Exception):
    """The stimulus makes an outcome depend on cycle timing inside the design."""


# MODULO-32 WINDOW

def distance(to, start):
    return (to - start) % 32


def window_max(high, fsn):
    return fsn if 1 <= distance(fsn, high) <= 15 else high


# FRAME DELINEATION

class FrameEnd:
    def __init__(self, kind, time, direction):
        self.kind = kind
        self.time = time
        self.direction = direction


class _Build:
    def __init__(self, kind, time, head):
        self.kind = kind
        self.time = time
        self.covered = [head.data]
        self.payload = []
        self.unknown = set()
        self.code_err = head.code_err
        self.fsn = None
        self.eof_clean = True
        self.odd = False
        self.expect_crc = False
        self.tc = head.dl_field() & 1 if kind == "data" else None
        self.body = []
        self.eof_pair = None


class Delineator:
    """Turns one direction's symbol stream into frame ends, as the decoder and
    the line-state tracker see it."""

    def __init__(self, direction):
        self.direction = direction
        self.reset()

    def reset(self):
        self.frames = {0: None, 1: None}
        self.active = None
        self.control = None
        self.code_errors = []

    def open_frames(self):
        return any(self.frames.values()) or self.control is not None

    def _target(self):
        if self.control is not None:
            return self.control
        if self.active is not None:
            return self.frames[self.active]
        return None

    def symbol(self, time, symbol, pair=None):
        out = []
        if symbol.code_err:
            self.code_errors.append(time)
        if symbol.is_filler() or symbol.is_sob():
            return out
        target = self._target()
        if target is not None and target.expect_crc:
            # A damaged filler is no data-link symbol: it marks the frame, and the CRC is still due.
            if target.kind == "data" and symbol.ctrl and symbol.code_err and symbol.dl_type() is None:
                target.code_err = True
                return out
            if symbol.ctrl:
                raise ValueError("%s: control symbol where a CRC is due" % self.direction)
            out.append(self._finish(target, time, symbol))
            out[-1].crc_pair = pair
            return out
        kind = symbol.dl_type()
        if kind is not None:
            field = symbol.dl_field()
            if kind == sy.SOF:
                tc = field & 1
                if self.frames[tc] is not None or (tc == 0 and self.active == 1) or self.control is not None:
                    raise ValueError("%s: SOF(%d) not allowed here" % (self.direction, tc))
                self.frames[tc] = _Build("data", time, symbol)
                self.active = tc
            elif kind == sy.COF:
                tc = field & 1
                if self.frames[tc] is None:
                    raise ValueError("%s: COF without a frame" % self.direction)
                self.active = tc
            elif kind in (sy.EOF_EVEN, sy.EOF_ODD):
                frame = self.frames.get(self.active) if self.active is not None else None
                if frame is None or self.control is not None:
                    raise ValueError("%s: EOF without a frame" % self.direction)
                frame.covered.append(symbol.data)
                frame.fsn = field
                frame.eof_pair = pair
                frame.odd = kind == sy.EOF_ODD
                frame.eof_clean = not symbol.code_err
                frame.code_err = frame.code_err or symbol.code_err
                frame.expect_crc = True
            elif kind in (sy.AFC, sy.NAC):
                if self.control is not None:
                    raise ValueError("%s: control frame inside a control frame" % self.direction)
                self.control = _Build("afc" if kind == sy.AFC else "nac", time, symbol)
                self.control.tc = field & 1
                if kind == sy.NAC:
                    self.control.expect_crc = True
            else:
                raise ValueError("%s: reserved control type" % self.direction)
            return out
        if symbol.is_pacp_begin():
            if self._target() is not None:
                raise ValueError("%s: PACP inside a frame" % self.direction)
            self.control = _Build("pacp", time, symbol)
            return out
        if symbol.ctrl:
            raise ValueError("%s: unknown control symbol %r" % (self.direction, symbol))
        if target is None:
            return out
        target.covered.append(symbol.data)
        if symbol.code_err:
            target.code_err = True
        if target.kind == "data":
            target.payload.append(symbol)
        else:
            target.body.append(symbol)
            if target.kind == "afc" and len(target.body) == 1:
                target.expect_crc = True
            if target.kind == "pacp" and len(target.body) == 2:
                target.expect_crc = True
        return out

    def _finish(self, build, time, crc_symbol):
        end = FrameEnd(build.kind, time, self.direction)
        end.crc = crc_symbol.data
        end.code_err = build.code_err or crc_symbol.code_err
        end.crc_ok = (not end.code_err) and crc16.crc_symbol(build.covered) == crc_symbol.data
        end.start = build.time
        if build.kind == "data":
            data = bytearray()
            unknown = set()
            for symbol in build.payload:
                for position, byte in enumerate((symbol.data >> 8, symbol.data & 0xFF)):
                    if symbol.violation == position:
                        unknown.add(len(data))
                    data.append(byte)
            if build.odd:
                data = data[:-1]
            end.tc = build.tc
            end.fsn = build.fsn
            end.eof_pair = build.eof_pair
            end.eof_clean = build.eof_clean
            end.payload = bytes(data)
            end.unknown = unknown
            end.length = len(data)
            self.frames[build.tc] = None
            self.active = None
        else:
            end.tc = build.tc
            end.body = [symbol.data for symbol in build.body]
            self.control = None
        return end


# DATA LINK RECEIVER

NO_REFERENCE = 0x1FF
VERDICT_CYCLES = 3
AFC_CYCLES = 3


class HistoryPort:
    """The history port of one direction in core cycles: the read at EOF, the two-entry write buffer
    and the forwarding of verdict writes. A frame reads at its EOF if it is then a replay, or if the
    write buffer is empty. The buffer takes a verdict write in the verdict's cycle, holds it from the
    next cycle, and retires its oldest entry in a cycle without a read. Frames must be given in the
    order of their EOFs."""

    def __init__(self):
        self.entries = []
        self.cycle = None
        self.writes = []
        self.reads = set()

    def _advance(self, cycle):
        if self.cycle is None:
            self.cycle = cycle
        while self.cycle < cycle:
            if self.entries and self.cycle not in self.reads:
                self.entries.pop(0)
            self.entries.extend(index for enter, index in self.writes if enter == self.cycle)
            self.cycle += 1
        self.writes = [write for write in self.writes if write[0] >= cycle]
        self.reads = set(read for read in self.reads if read >= cycle)

    def eof(self, cycle, index, replay):
        """Returns whether the frame holds its entry's latest data at its verdict, by its own read or
        by forwarding, once the verdicts before its own have been given."""
        self._advance(cycle)
        read = replay or not self.entries
        if read:
            self.reads.add(cycle)
        waiting = index in self.entries
        forwarded = any(cycle <= enter < cycle + VERDICT_CYCLES and written == index
                        for enter, written in self.writes)
        return read or waiting or forwarded

    def write(self, cycle, index):
        self.writes.append((cycle, index))


class _TcState:
    def __init__(self):
        self.expected = 0
        self.synced = False
        self.high = 0
        self.replay_window = False


class Entry:
    __slots__ = ("fsn", "crc", "length", "accepted")

    def __init__(self, fsn, crc, length, accepted):
        self.fsn = fsn
        self.crc = crc
        self.length = length
        self.accepted = accepted

    @property
    def reference(self):
        return self.length != NO_REFERENCE


class Receiver:
    """One direction's receiver state. An entry of None is one whose valid flop
    is clear: the macro is not reset, the flops beside it are."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tcs = [_TcState(), _TcState()]
        self.history = [None] * 32
        self.acked = [False] * 32
        self.naked = [False] * 32
        self.port = HistoryPort()
        self.changes = [[], []]
        self.verdict_cycle = None

    # E and the sync flag before each change, logged with the cycle whose end it takes effect at
    def _log(self, tc, cycle):
        if cycle is not None:
            state = self.tcs[tc]
            self.changes[tc] = [change for change in self.changes[tc] if change[0] > cycle - 64]
            self.changes[tc].append((cycle, state.expected, state.synced))

    def _at(self, tc, cycle):
        state = self.tcs[tc]
        expected, synced = state.expected, state.synced
        for changed, old_expected, old_synced in reversed(self.changes[tc]):
            if changed < cycle:
                break
            expected, synced = old_expected, old_synced
        return expected, synced

    def _reference(self, tc, fsn, eof_cycle):
        """The read at EOF and the forwarding, judged against E as the EOF saw it."""
        if eof_cycle is None:
            return True
        expected, synced = self._at(tc, eof_cycle)
        replay = synced and 1 <= distance(expected, fsn) <= 16
        return self.port.eof(eof_cycle, tc * 16 + (fsn & 15), replay)

    def _write(self, tc, fsn, crc, length, accepted):
        index = tc * 16 + (fsn & 15)
        if self.verdict_cycle is not None:
            self.port.write(self.verdict_cycle, index)
        self.history[index] = Entry(fsn, crc, length, accepted)
        self.acked[index] = False
        self.naked[index] = False

    def _naked(self, index, fsn):
        entry = self.history[index]
        return self.naked[index] and entry is not None and entry.fsn == fsn

    def _close_window(self, state):
        if 1 <= distance(state.expected, state.high) <= 16:
            state.replay_window = False

    def data_frame(self, tc, fsn, crc_ok, crc, length, code_err, eof_clean=True, eof_cycle=None):
        """With eof_cycle, the history port is followed in core cycles, and a replay that neither read
        at its EOF nor was forwarded to is not compared."""
        state = self.tcs[tc]
        index = tc * 16 + (fsn & 15)
        known = self._reference(tc, fsn, eof_cycle)
        self.verdict_cycle = None if eof_cycle is None else eof_cycle + VERDICT_CYCLES
        self._log(tc, self.verdict_cycle)

        # rule 1: CRC failed, the FSN only from a clean EOF symbol
        if not crc_ok:
            flags = rec.CRC_ERR | (rec.CODE_ERR if code_err else 0)
            if state.synced and eof_clean:
                state.high = window_max(state.high, fsn)
                if distance(fsn, state.expected) <= 15:
                    self._write(tc, fsn, crc, NO_REFERENCE, False)
            return False, flags

        # rule 2: first good frame after reset
        if not state.synced:
            state.synced = True
            state.expected = (fsn + 1) % 32
            state.high = fsn
            state.replay_window = False
            self._write(tc, fsn, crc, length, True)
            return True, rec.ACCEPTED

        # rule 3: the expected frame
        if fsn == state.expected:
            flags = rec.ACCEPTED
            if state.replay_window and distance(state.high, fsn) <= 15:
                flags |= rec.REPLAY
            if self._naked(index, fsn):
                flags |= rec.NAKED
            state.expected = (fsn + 1) % 32
            state.high = window_max(state.high, fsn)
            self._close_window(state)
            self._write(tc, fsn, crc, length, True)
            return True, flags

        # rule 4: replay of a frame already accepted, no write
        if 1 <= distance(state.expected, fsn) <= 16:
            flags = rec.REPLAY
            entry = self.history[index]
            if entry is not None and entry.fsn == fsn and entry.reference and known:
                if entry.crc != crc or entry.length != length:
                    flags |= rec.REPLAY_MISMATCH
            if self._naked(index, fsn):
                flags |= rec.NAKED
            return False, flags

        # rule 5: sequence gap
        state.high = window_max(state.high, fsn)
        self._write(tc, fsn, crc, length, False)
        return False, rec.DISCARDED

    def peer_afc(self, tc, fsn, cycle=None):
        """cycle is the one after whose verdict the AFC is applied."""
        self._log(tc, cycle)
        for index in range(tc * 16, tc * 16 + 16):
            entry = self.history[index]
            if entry is not None and distance(fsn, entry.fsn) <= 15:
                self.acked[index] = True
        state = self.tcs[tc]
        if state.synced and distance(fsn, state.expected) <= 15:
            state.expected = (fsn + 1) % 32
            state.high = window_max(state.high, fsn)
            self._close_window(state)

    def peer_nac(self):
        for index in range(32):
            if self.history[index] is not None and not self.acked[index]:
                self.naked[index] = True
        for state in self.tcs:
            if state.synced:
                state.replay_window = True


# COMMAND REASSEMBLY

class _Message:
    def __init__(self, tc, lost):
        self.tc = tc
        self.lost = lost
        self.data = bytearray()


class Reassembly:
    RELEASE_NS = (0.0, 150.0)

    def __init__(self):
        self.reset()

    def reset(self):
        self.open = {}
        self.completed = []
        self.kept = False
        self.last_fsn = [None, None]

    def restart(self):
        """A lane of the direction lost its alignment: open messages are freed without a record, and
        the next accepted frame is not taken as a gap."""
        self.open = {}
        self.last_fsn = [None, None]

    def _free(self, time, delay):
        held = sum(1 for message in self.open.values() if not message.lost)
        busy = held + sum(1 for done in self.completed if done + delay > time)
        return SLOTS - busy

    def frame(self, time, tc, fsn, payload, accepted):
        """Returns (first segment, command record or None). kept tells whether the frame was
        taken into a message."""
        short = len(payload) >= 2 and payload[0] & 0x80 and payload[1] & 0x80
        cport = (payload[1] >> 2) & 0x1F if short else None
        first = bool(short) and cport not in self.open
        self.kept = False
        if not accepted:
            return first, None

        # a gap in the accepted FSNs frees every open message of the TC
        last = self.last_fsn[tc]
        self.last_fsn[tc] = fsn
        if last is not None and fsn != (last + 1) % 32:
            stale = [key for key, message in self.open.items() if message.tc == tc]
            for key in stale:
                del self.open[key]
            if cport in stale:
                return first, None
        if not short:
            return first, None

        self.kept = True
        if first:
            free = [self._free(time, delay) > 0 for delay in self.RELEASE_NS]
            if free[0] != free[1] and not self.hopeful:
                raise Ambiguous("slot availability at %.1f ns depends on the formatter" % time)
            self.open[cport] = _Message(tc, not free[0])
        message = self.open[cport]
        if not message.lost:
            message.data.extend(payload[2:])
        if not payload[1] & 1:
            return first, None

        del self.open[cport]
        if message.lost:
            # The lost record is written only while no other packet of the direction is queued.
            if any(time - self.RELEASE_NS[1] < done <= time for done in self.completed):
                raise Ambiguous("lost packet at %.1f ns may find another packet queued" % time)
            return first, {"cport": cport, "length": 0, "lost": 1, "truncated": 0, "data": b""}
        self.completed.append(time)
        truncated = 1 if len(message.data) > SLOT_BYTES else 0
        return first, {"cport": cport, "length": min(len(message.data), SLOT_BYTES), "lost": 0,
                       "truncated": truncated, "data": bytes(message.data[:SLOT_BYTES])}


# TRIGGER

class Trigger:
    def __init__(self, stages=4):
        self.stages = stages
        self.reset()

    def reset(self):
        self.value = [0] * self.stages
        self.mask = [0] * self.stages
        self.count = [0] * self.stages
        self.sources = [0] * self.stages
        self.last = 0
        self.rearm()

    def rearm(self):
        self.stage = 0
        self.matches = 0
        self.fired = False

    def matches_stage(self, stage, source, event):
        if not (self.sources[stage] >> source) & 1:
            return False
        return (event & self.mask[stage]) == (self.value[stage] & self.mask[stage])

    def event(self, source, event):
        """Returns a mark (stage, fired) or None."""
        if self.fired or not self.matches_stage(self.stage, source, event):
            return None
        self.matches += 1
        if self.matches < max(self.count[self.stage], 1):
            return None
        stage = self.stage
        self.matches = 0
        if stage >= self.last:
            self.fired = True
            return stage, 1
        self.stage += 1
        return stage, 0

    def write(self, address, value):
        if address == 0x03:
            self.last = min(value & 7, self.stages - 1)
            if value & 0x100:
                self.rearm()
            return
        stage, offset = divmod(address - 0x40, 16)
        if offset < 4:
            self.value[stage] = (self.value[stage] & ~(0xFFFFFFFF << 32 * offset)) | (value << 32 * offset)
        elif offset < 8:
            shift = 32 * (offset - 4)
            self.mask[stage] = (self.mask[stage] & ~(0xFFFFFFFF << shift)) | (value << shift)
        elif offset == 8:
            self.count[stage] = value & 0xFFFF
        elif offset == 9:
            self.sources[stage] = value & 7

    def read(self, address):
        if address == 0x03:
            return self.last
        stage, offset = divmod(address - 0x40, 16)
        if offset < 4:
            return (self.value[stage] >> 32 * offset) & 0xFFFFFFFF
        if offset < 8:
            return (self.mask[stage] >> 32 * (offset - 4)) & 0xFFFFFFFF
        if offset == 8:
            return self.count[stage]
        return self.sources[stage]
