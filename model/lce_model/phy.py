import math
from collections import deque

from . import code8b10b
from .symbols import FILLER_CODE, K28_5, SOB_CODE, data, filler, sob

WORD_SYMBOLS = 4
WORD_BITS = 40
MARKER_SKEW_WORDS = 2
TRAILING_EDGES = 4
SHORTEST_GAP_NS = 64.0
LS_CORE_CYCLES = 4

# Lane 0 drops valid one word before lane 1 at the end of every burst, and the PHY then drives code
# groups that are not in the code, which the front end must not take.
INVALID_WORD = 0


class Lane:
    def __init__(self, offset_bits=0, skew_words=0):
        self.rd = -1
        self.bits = deque([0] * offset_bits)
        for _ in range(2 * skew_words):
            self.push(filler())

    def push(self, symbol):
        for position, byte in enumerate((symbol.data >> 8, symbol.data & 0xFF)):
            control = symbol.ctrl and position == 0
            if symbol.violation == position:
                code, self.rd = code8b10b.violation(byte, control, self.rd)
            elif symbol.disparity == position:
                code, self.rd = code8b10b.wrong_disparity(byte, control, self.rd)
            else:
                code, self.rd = code8b10b.encode(byte, control, self.rd)
            for index in range(10):
                self.bits.append((code >> index) & 1)

    def pop_word(self):
        value = 0
        for index in range(40):
            value |= self.bits.popleft() << index
        return value


class Word:
    __slots__ = ("time", "period", "hs", "symbols", "lanes", "valid", "lock")

    def __init__(self, time, period, hs, symbols, lanes=(0, 0), valid=3, lock=3):
        self.time = time
        self.period = period
        self.hs = hs
        self.symbols = symbols
        self.lanes = lanes
        self.valid = valid
        self.lock = lock


class Direction:
    def __init__(self, scenario, name, index):
        self.scenario = scenario
        self.name = name
        self.index = index
        self.period = 3.430
        self.ls_mode = False
        self.lanes = [Lane(), Lane()]
        self.pending = []
        self.words = []
        self.queue_end = None
        self.gap = SHORTEST_GAP_NS
        self.stop_pending = False
        self.in_burst = False
        self.closing = False
        self.sob_times = []
        self.lock_drops = []
        self.lock_low = False
        self.gaps = None

    # LANE GEOMETRY
    def lane_shape(self, offsets=(0, 0), skews=(0, 0)):
        if self.words:
            raise ValueError("lane shape must be set before the first word")
        self.lanes = [Lane(offsets[0], skews[0]), Lane(offsets[1], skews[1])]

    # QUEUE TIMING
    def word_period(self):
        """In PWM the words follow ls_clk, which runs at a quarter of core_clk."""
        return LS_CORE_CYCLES * self.scenario.core_period if self.ls_mode else self.period

    def running_at(self, time):
        return self.queue_end is not None and self.queue_end > time + 1e-6

    def stop_time(self):
        if self.queue_end is None:
            return None
        last = self.words[-1]
        return self.queue_end + (TRAILING_EDGES * last.period if last.hs else 0.0)

    def _start_time(self):
        now = self.scenario.time
        if self.stop_pending and self.queue_end is not None:
            if self.words[-1].hs:
                return max(now, self.stop_time() + self.gap)
            return max(now, self.queue_end + self.gap)
        if self.running_at(now):
            return self.queue_end
        if self.queue_end is None:
            return now
        if self.words[-1].hs:
            return max(now, self.stop_time() + self.gap)
        return max(now, self.queue_end)

    def _emit(self, symbols, valid=3, lock=3):
        start = self._start_time()
        if self.stop_pending or not self.running_at(self.scenario.time):
            self.gap = SHORTEST_GAP_NS
            self.stop_pending = False
        period = self.word_period()
        lanes = self.lanes
        lanes[0].push(symbols[0])
        lanes[1].push(symbols[1])
        lanes[0].push(symbols[2])
        lanes[1].push(symbols[3])
        word0 = lanes[0].pop_word()
        word1 = lanes[1].pop_word()
        if not valid & 1:
            word0 = INVALID_WORD
        if not valid & 2:
            word1 = INVALID_WORD
        self.words.append(Word(start, period, not self.ls_mode, symbols, (word0, word1), valid, lock))
        self.queue_end = start + period
        self.lock_low = False
        self.scenario.emit("W %s %010X %010X %X %X" % (self.name, word0, word1, valid, lock))
        if self.gaps is not None and valid == 3:
            for _ in range(self.gaps()):
                self._emit_empty(valid=0, lock=3)

    def _emit_empty(self, valid, lock):
        """A word that carries no code groups: the lanes with valid low stand still."""
        if valid:
            raise ValueError("%s: a word without code groups must have valid low" % self.name)
        start = self._start_time()
        if self.stop_pending or not self.running_at(self.scenario.time):
            self.gap = SHORTEST_GAP_NS
            self.stop_pending = False
        period = self.word_period()
        self.words.append(Word(start, period, not self.ls_mode, [], (INVALID_WORD, INVALID_WORD), valid, lock))
        self.queue_end = start + period
        self.lock_low = lock == 0
        self.scenario.emit("W %s %010X %010X %X %X" % (self.name, INVALID_WORD, INVALID_WORD, valid, lock))

    def send(self, symbols):
        if not self.in_burst:
            raise ValueError("%s: symbols outside a burst" % self.name)
        self.pending.extend(symbols)
        while len(self.pending) >= WORD_SYMBOLS:
            self._emit(self.pending[:WORD_SYMBOLS])
            del self.pending[:WORD_SYMBOLS]

    def valid_gaps(self, choose):
        """choose() gives the number of words with valid low after each full word, None for none."""
        self.gaps = choose

    def pause(self, words=1):
        """Valid low on both lanes with lock high, between two words of a burst."""
        if not self.in_burst:
            raise ValueError("%s: pause outside a burst" % self.name)
        if self.pending:
            raise ValueError("%s: pause inside a word" % self.name)
        for _ in range(words):
            self._emit_empty(valid=0, lock=3)

    def pad(self):
        if self.pending:
            self.send([filler() for _ in range(WORD_SYMBOLS - len(self.pending))])

    def idle(self, ns):
        self.pad()
        period = self.word_period()
        count = max(1, int(round(ns / period)))
        for _ in range(count):
            self.send([filler() for _ in range(WORD_SYMBOLS)])

    def idle_until(self, time):
        self.pad()
        while self.queue_end is None or self.queue_end < time:
            self.send([filler() for _ in range(WORD_SYMBOLS)])

    # BURSTS
    def burst(self, lead_in=20, hold=0, marker_first=False, lags=(0, 0)):
        """hold: words with valid low and lock high ahead of the lead-in. marker_first: the
        start-of-burst markers open the word after the lead-in, and what is sent next fills it.
        lags: fillers of each lane's own ahead of its marker, which that lane then stays behind by
        for the rest of the burst."""
        if self.in_burst:
            raise ValueError("%s: burst already open" % self.name)
        if self.running_at(self.scenario.time) and not self.stop_pending:
            raise ValueError("%s: previous burst has not run dry" % self.name)
        self.in_burst = True
        self.closing = False
        self.pause(hold)
        for _ in range(lead_in):
            self.send([filler() for _ in range(WORD_SYMBOLS)])
        self._lag_lanes(lags)
        self._check_marker_skew()
        if marker_first:
            self.send([sob(), sob()])
            self.sob_times.append(self._start_time())
            return
        self.send([filler(), filler(), sob(), sob()])
        self.sob_times.append(self.words[-1].time)

    def next_burst(self, gap_ns, lead_in=2, lags=(0, 0)):
        """The next burst on ls_clk while lock stays high: valid low on both lanes for gap_ns, lead_in
        words of fillers, then each lane's marker after lags[lane] fillers of its own. The markers open
        a word as with marker_first, and what is sent next fills it. The front end keeps one burst
        across the two."""
        if not self.in_burst or not self.ls_mode:
            raise ValueError("%s: the next burst under held lock follows an open burst on ls_clk" % self.name)
        self.pad()
        self.pause(max(1, math.ceil(gap_ns / self.word_period() - 1e-6)))
        for _ in range(lead_in):
            self.send([filler() for _ in range(WORD_SYMBOLS)])

        self._lag_lanes(lags)
        self._check_marker_skew()
        self.send([sob(), sob()])
        self.sob_times.append(self._start_time())

    def marker_pair(self):
        """A start-of-burst marker on both lanes inside the running burst, with no valid gap. Each
        marker lands behind what its lane still holds, so on a lane that is behind it may come after
        the other lane's next marker."""
        if not self.in_burst:
            raise ValueError("%s: marker pair outside a burst" % self.name)
        if len(self.pending) % 2:
            raise ValueError("%s: marker pair after an odd number of symbols" % self.name)
        self._check_marker_skew()
        self.send([sob(), sob()])

    def lags_for(self, behind):
        """Fillers of each lane's own that leave lane 1 behind lane 0 by the given number of symbols
        (lane 0 behind lane 1 for a negative number), counted from what the lanes hold now."""
        apart = len(self.lanes[1].bits) - len(self.lanes[0].bits)
        if apart % (WORD_BITS // 2):
            raise ValueError("%s: lanes %d bits apart, not whole symbols" % (self.name, apart))
        extra = behind - apart // (WORD_BITS // 2)
        return (max(0, -extra), max(0, extra))

    # Extra fillers go straight into one lane's bit stream, so that lane stays behind by them until
    # its bit phase is set again with lock low.
    def _lag_lanes(self, lags):
        for lane, count in zip(self.lanes, lags):
            for _ in range(count):
                lane.push(filler())

    # The markers go into both lanes next, so each lands behind the bits that its lane still holds,
    # and the difference is their skew at the pins.
    def _check_marker_skew(self):
        apart = abs(len(self.lanes[0].bits) - len(self.lanes[1].bits))
        if apart > MARKER_SKEW_WORDS * WORD_BITS:
            raise ValueError("%s: start-of-burst markers %d bits apart, more than %d words of lane skew"
                             % (self.name, apart, MARKER_SKEW_WORDS))

    def end_burst(self, release_lock=None):
        """A burst on ls_clk that keeps lock runs on into the next one, so there lock falls with the end
        unless asked otherwise. An HS burst may keep lock high, and it then ends as its word clock
        stops."""
        if release_lock is None:
            release_lock = self.ls_mode
        self.pad()
        self.send([filler() for _ in range(WORD_SYMBOLS)])
        self._emit([filler() for _ in range(WORD_SYMBOLS)], valid=2)
        if release_lock:
            self._emit_empty(valid=0, lock=0)
            self.lock_drops.append((self.words[-1].time, None))
        self.in_burst = False
        self.closing = True

    def realign(self, offsets):
        """New bit phases of the lanes while lock is low between bursts."""
        if self.in_burst or not self.lock_low:
            raise ValueError("%s: the bit phase moves only while lock is low between bursts" % self.name)
        for lane, offset in zip(self.lanes, offsets):
            lane.bits = deque([0] * offset)

    # LOSS OF LOCK
    def drop_lock(self, lane, words, slip_bits=0):
        """One lane loses lock for some words inside a burst. Its bit phase may move by slip_bits
        before lock returns, and it must then find a comma again."""
        if not self.in_burst:
            raise ValueError("%s: lock drop outside a burst" % self.name)
        self.pad()
        mask = 3 ^ (1 << lane)
        self.lock_drops.append((self._start_time(), lane))
        # Data symbols, not fillers, so that the bits left over for the first word after the drop
        # hold no part of a comma.
        for _ in range(words):
            self._emit([data(0x4A4A) for _ in range(WORD_SYMBOLS)], valid=mask, lock=mask)
        self.lanes[lane].bits.extend([0] * slip_bits)

    def relock(self, comma_slot, lead_words=20, tail_words=6):
        """Lead-in of data symbols with one filler, on symbol comma_slot of the lead-in, then the
        start-of-burst marker right after data symbols, so that a lane that misses the one comma
        aligns on the marker itself and loses it."""
        self.pad()
        stuffing = [data(0x4A4A) for _ in range(WORD_SYMBOLS * lead_words)]
        stuffing[comma_slot] = filler()
        self.send(stuffing)
        self.send([data(0x4A4A) for _ in range(WORD_SYMBOLS * tail_words)])
        self.send([data(0x4A4A), data(0x4A4A), sob(), sob()])
        self.sob_times.append(self.words[-1].time)

    # QUEUE COMMANDS
    def edge(self):
        """One word-clock pulse while the word clock is stopped, and no word with it. In PWM it may
        come inside a burst."""
        if self.in_burst and not self.ls_mode:
            raise ValueError("%s: single word-clock edge inside an HS burst" % self.name)
        self.pad()
        self.scenario.emit("EDGE %s" % self.name)

    def set_period(self, picoseconds):
        if self.running_at(self.scenario.time) or self.in_burst:
            raise ValueError("%s: period change inside a burst" % self.name)
        self.period = picoseconds / 1000.0
        self.scenario.emit("PERIOD %s %d" % (self.name, picoseconds))

    def set_ls_mode(self, on):
        if self.running_at(self.scenario.time) or self.in_burst:
            raise ValueError("%s: mode change inside a burst" % self.name)
        self.ls_mode = bool(on)
        self.scenario.emit("LSMODE %s %d" % (self.name, 1 if on else 0))

    def stop(self, ns):
        if self.in_burst:
            raise ValueError("%s: STOP inside a burst" % self.name)
        self.gap = float(ns) if self.ls_mode else max(float(ns), SHORTEST_GAP_NS)
        self.stop_pending = True
        self.scenario.emit("STOP %s %d" % (self.name, ns))

    # TIMELINE
    def symbol_times(self):
        for word in self.words:
            for symbol in word.symbols:
                yield word.time, symbol

    def symbol_pairs(self):
        """Each symbol with its word's time and the time of its pair within the word."""
        for word in self.words:
            for position, symbol in enumerate(word.symbols):
                yield word.time, word.time + (position // 2) * word.period / 2, symbol

    def runs(self):
        """Contiguous stretches of words: (start, end, hs, period)."""
        result = []
        for word in self.words:
            if result and abs(result[-1][1] - word.time) < 1e-6 and result[-1][2] == word.hs:
                result[-1][1] = word.time + word.period
            else:
                result.append([word.time, word.time + word.period, word.hs, word.period])
        return [tuple(run) for run in result]


# FRONT END
ERROR_WORDS = 8
COMMAS = ("0011111", "1100000")
FILLER_SYMBOL = K28_5 << 8 | FILLER_CODE
SOB_SYMBOL = K28_5 << 8 | SOB_CODE


class LaneReceiver:
    """One lane as the front end takes it. The code-group alignment comes from the first comma after
    lock rises, in any valid word, and that word is decoded from the comma on. A word with valid low
    is skipped, so the lane stands still. The alignment is kept until lock falls or ERROR_WORDS
    consecutive valid words hold an invalid code group or a K code in a symbol's second byte."""

    def __init__(self):
        self.release()

    def release(self):
        self.bits = ""
        self.aligned = False
        self.rd = -1
        self.damaged_words = 0

    def word(self, data, valid, lock):
        """Returns the symbols that the word completes, each (ctrl, data, code_err), and whether the
        lane lost its alignment with it."""
        if not lock:
            lost = self.aligned
            self.release()
            return [], lost
        if not valid:
            return [], False
        self.bits += "".join(str((data >> index) & 1) for index in range(40))
        if not self.aligned:
            found = [self.bits.find(comma) for comma in COMMAS]
            found = [position for position in found if position >= 0]
            if not found:
                self.bits = self.bits[-6:]
                return [], False
            self.bits = self.bits[min(found):]
            self.aligned = True
            self.rd = -1 if self.bits.startswith(COMMAS[0]) else 1
        symbols = []
        damaged = False
        while len(self.bits) >= 20:
            halves = []
            for offset in (0, 10):
                group = int(self.bits[offset:offset + 10][::-1], 2)
                byte, control, code_err, disp_err, self.rd = code8b10b.decode(group, self.rd)
                halves.append((byte or 0, control, code_err, disp_err))
            invalid = halves[0][2] or halves[1][2] or halves[1][1]
            damaged = damaged or invalid
            code_err = invalid or halves[0][3] or halves[1][3]
            symbols.append((halves[0][1], halves[0][0] << 8 | halves[1][0], code_err))
            self.bits = self.bits[20:]
        self.damaged_words = self.damaged_words + 1 if damaged else 0
        if self.damaged_words == ERROR_WORDS:
            self.release()
            return symbols, True
        return symbols, False


def word_clock_left(previous, word):
    """The HS word clock stopped between two words, or the direction went over to ls_clk."""
    if previous is None or not previous.hs:
        return False
    return not word.hs or word.time - previous.time > 1.5 * previous.period


def front_end(words):
    """The symbols that a direction's front end passes on, as (ctrl, data, code_err), from the lanes'
    words. Each lane starts at its start-of-burst marker and the lanes are paired from there. The n-th
    marker of lane 0 pairs with the n-th of lane 1, so a marker pair inside a running burst pairs the
    lanes again from the two markers, even where a lane's next marker comes before the other lane's
    last. The burst ends when a lane loses its alignment, or when an HS word clock stops, and then
    waits for the next markers. Also returns the code errors that the lanes decoded."""
    lanes = (LaneReceiver(), LaneReceiver())
    markers = [0, 0]
    queues = ([], [])
    paired = []
    errors = 0
    previous = None
    marker = (True, SOB_SYMBOL)
    for word in words:
        if word_clock_left(previous, word):
            markers = [0, 0]
            queues = ([], [])
        previous = word
        lost = False
        for lane in (0, 1):
            valid = (word.valid >> lane) & 1
            symbols, loss = lanes[lane].word(word.lanes[lane], valid, (word.lock >> lane) & 1)
            lost = lost or loss
            errors += sum(1 for symbol in symbols if symbol[2])
            for symbol in symbols:
                if symbol[:2] == marker and not symbol[2]:
                    markers[lane] += 1
                if markers[lane]:
                    queues[lane].append((markers[lane], symbol))
        if lost:
            markers = [0, 0]
            queues = ([], [])
            continue

        # PAIRING BY MARKER NUMBER
        # A symbol pairs with the other lane's symbol that follows the same marker. Once the other
        # lane has gone past its next marker, what is left of this lane ahead of its own is dropped.
        while queues[0] and queues[1]:
            number = (queues[0][0][0], queues[1][0][0])
            if number[0] == number[1]:
                paired.append(queues[0].pop(0)[1])
                paired.append(queues[1].pop(0)[1])
            else:
                queues[0 if number[0] < number[1] else 1].pop(0)
    filler = (True, FILLER_SYMBOL)
    return [symbol for symbol in paired if symbol[:2] not in (filler, marker) or symbol[2]], errors
