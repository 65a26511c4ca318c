import random

from .lce_model import code8b10b, crc16
from .lce_model import records as rec
from .lce_model import symbols as sy
from .lce_model.phy import Lane, LaneReceiver, Word, front_end, word_clock_left
from .lce_model.receiver import NO_REFERENCE, Ambiguous, Delineator, Reassembly, Receiver
from .lce_model.scenario import Scenario

COMMAS = ("0011111", "1100000")


def _bits(code):
    return "".join("1" if (code >> index) & 1 else "0" for index in range(10))


def test_crc_vectors():
    assert crc16.ccitt_false(b"123456789") == 0x29B1
    assert crc16.ccitt_false(b"") == 0xFFFF
    assert crc16.ccitt_false(b"A") == 0xB915
    words = [0x3132, 0x3334, 0x3536, 0x3738]
    assert crc16.register_over_symbols(words) == crc16.ccitt_false(b"12345678")
    assert crc16.crc_symbol(words) == crc16.ccitt_false(b"12345678") ^ 0xFFFF


def test_code_table():
    seen = set()
    for rd in (-1, 1):
        for byte in range(256):
            code, rd_next = code8b10b.encode(byte, False, rd)
            bits = _bits(code)
            disparity = 2 * bits.count("1") - 10
            assert disparity in (-2, 0, 2)
            assert disparity == 0 or (disparity > 0) == (rd < 0)
            assert rd_next == (rd if disparity == 0 else -rd)
            decoded = code8b10b.decode(code, rd)
            assert decoded[:4] == (byte, False, False, False), (byte, rd, decoded)
            assert decoded[4] == rd_next
            seen.add(code)
        for byte in (0xBC, 0x7C, 0x3C):
            code, _ = code8b10b.encode(byte, True, rd)
            assert code8b10b.decode(code, rd)[:4] == (byte, True, False, False)
    assert _bits(code8b10b.encode(0xBC, True, -1)[0]) == "0011111010"
    assert _bits(code8b10b.encode(0xBC, True, 1)[0]) == "1100000101"


def test_running_disparity_stream():
    generator = random.Random(7)
    rd = -1
    stream = ""
    digital_sum = 0
    low = high = 0
    for _ in range(20000):
        byte = generator.randrange(256)
        code, rd = code8b10b.encode(byte, False, rd)
        bits = _bits(code)
        for bit in bits:
            digital_sum += 1 if bit == "1" else -1
            low = min(low, digital_sum)
            high = max(high, digital_sum)
        assert rd in (-1, 1)
        stream += bits
    assert high - low <= 6
    assert "111111" not in stream and "000000" not in stream
    for comma in COMMAS:
        assert comma not in stream


def test_wrong_disparity():
    for rd in (-1, 1):
        for byte in (0x40, 0x5F, 0x41, 0x7E):
            code, rd_next = code8b10b.wrong_disparity(byte, False, rd)
            decoded = code8b10b.decode(code, rd)
            assert decoded[:4] == (byte, False, False, True), (byte, rd, decoded)
            assert decoded[4] == rd_next
    lane = Lane()
    symbols = [sy.filler(), sy.sob()] + sy.data_frame(0, 31, b"ab", bad_eof=True) + [sy.data(0x1234)] * 8
    for symbol in symbols:
        lane.push(symbol)
    text = "".join(str(bit) for bit in lane.bits)
    rd = -1
    errors = []
    for position in range(0, len(text) - 9, 10):
        group = int(text[position:position + 10][::-1], 2)
        byte, control, code_err, disp_err, rd = code8b10b.decode(group, rd)
        errors.append((code_err, disp_err))
    assert errors.count((False, True)) == 1 and errors.count((True, False)) == 0
    assert errors.index((False, True)) == 2 * 4 + 1


def test_violation():
    for rd in (-1, 1):
        for byte in range(256):
            code, rd_next = code8b10b.violation(byte, False, rd)
            _, valid_rd = code8b10b.encode(byte, False, rd)
            decoded = code8b10b.decode(code, rd)
            assert decoded[2] is True and decoded[3] is False, (byte, rd, decoded)
            assert decoded[4] == rd_next == valid_rd
            assert not any(comma in _bits(code) for comma in COMMAS)


def test_lane_round_trip():
    generator = random.Random(3)
    symbols = [sy.filler()] * 4 + [sy.sob()] + [sy.data(generator.randrange(65536)) for _ in range(63)]
    lane = Lane(offset_bits=13)
    for symbol in symbols:
        lane.push(symbol)
    lane.bits.extend([0] * (40 - len(lane.bits) % 40))
    stream = []
    while len(lane.bits) >= 40:
        word = lane.pop_word()
        stream.extend((word >> index) & 1 for index in range(40))
    text = "".join(str(bit) for bit in stream)
    start = text.index("0011111")
    assert start == 13
    rd = -1
    decoded = []
    for position in range(start, start + 20 * len(symbols), 20):
        pair = []
        for half in (0, 10):
            group = int(text[position + half:position + half + 10][::-1], 2)
            byte, control, code_err, disp_err, rd = code8b10b.decode(group, rd)
            assert not code_err and not disp_err
            pair.append((byte, control))
        decoded.append(sy.Symbol(pair[0][1], pair[0][0] << 8 | pair[1][0]))
    assert [(s.ctrl, s.data) for s in decoded] == [(s.ctrl, s.data) for s in symbols]


def _ends(symbols):
    delineator = Delineator("dn")
    ends = []
    for index, symbol in enumerate(symbols):
        ends.extend(delineator.symbol(float(index), symbol))
    return ends


def test_frames_and_preemption():
    inner = sy.data_frame(1, 4, b"\x81\x89abc")
    afc = sy.afc_frame(0, 7)
    outer = sy.data_frame(0, 9, bytes(range(12)), inserts={3: inner, 6: afc})
    ends = _ends(outer)
    assert [end.kind for end in ends] == ["data", "afc", "data"]
    assert all(end.crc_ok for end in ends)
    assert ends[0].tc == 1 and ends[0].payload == b"\x81\x89abc" and ends[0].length == 5
    assert ends[1].body[0] & 0x1F == 7
    assert ends[2].payload == bytes(range(12)) and ends[2].fsn == 9
    bad = _ends(sy.data_frame(0, 1, b"abcd", corrupt=(1, 0x04)))
    assert not bad[0].crc_ok and bad[0].payload == b"afcd"
    assert not _ends(sy.afc_frame(0, 3, bad_crc=True))[0].crc_ok
    assert _ends(sy.nac_frame())[0].crc_ok
    coded = _ends(sy.data_frame(0, 2, b"abcdef", violation=3))
    assert coded[0].code_err and not coded[0].crc_ok and coded[0].unknown == {3}


def test_receiver_rules():
    receiver = Receiver()
    assert receiver.data_frame(0, 10, True, 1, 4, False) == (True, rec.ACCEPTED)
    assert receiver.data_frame(0, 11, False, 2, 4, False) == (False, rec.CRC_ERR)
    assert receiver.data_frame(0, 12, True, 3, 4, False) == (False, rec.DISCARDED)
    receiver.peer_nac()
    assert receiver.data_frame(0, 10, True, 1, 4, False) == (False, rec.REPLAY | rec.NAKED)
    assert receiver.data_frame(0, 11, True, 2, 4, False) == (True, rec.ACCEPTED | rec.REPLAY | rec.NAKED)
    assert receiver.data_frame(0, 12, True, 3, 4, False) == (True, rec.ACCEPTED | rec.REPLAY | rec.NAKED)
    assert receiver.data_frame(0, 13, True, 4, 4, False) == (True, rec.ACCEPTED)
    assert receiver.data_frame(0, 12, True, 9, 4, False) == (False, rec.REPLAY | rec.REPLAY_MISMATCH)
    assert receiver.data_frame(0, 15, True, 5, 4, False) == (False, rec.DISCARDED)
    receiver.peer_afc(0, 15)
    assert receiver.data_frame(0, 16, True, 6, 4, False) == (True, rec.ACCEPTED)
    assert receiver.data_frame(1, 30, True, 7, 4, False) == (True, rec.ACCEPTED)
    assert receiver.data_frame(1, 31, True, 8, 4, False) == (True, rec.ACCEPTED)
    assert receiver.data_frame(1, 0, True, 8, 4, False) == (True, rec.ACCEPTED)


GOOD = True
BAD = False


def _frames(receiver, steps):
    """Steps: ("F", fsn, good[, eof clean]), ("NAC",), ("AFC", fsn). Returns the
    flags of the data frames in order."""
    flags = []
    for step in steps:
        if step[0] == "F":
            fsn, good = step[1], step[2]
            clean = step[3] if len(step) > 3 else True
            flags.append(receiver.data_frame(0, fsn, good, 0x1000 + fsn, 2, not clean, clean)[1])
        elif step[0] == "NAC":
            receiver.peer_nac()
        else:
            receiver.peer_afc(0, step[1])
    return flags


def test_crc_failed_fsn():
    # C1: the failed copy of F31 does not raise H to E
    flags = _frames(Receiver(), [("F", 31, GOOD), ("NAC",), ("F", 31, BAD), ("F", 0, GOOD)])
    assert flags == [rec.ACCEPTED, rec.CRC_ERR, rec.ACCEPTED]
    # a corrupted EOF symbol updates nothing
    receiver = Receiver()
    flags = _frames(receiver, [("F", 31, GOOD), ("F", 0, BAD, False), ("NAC",), ("F", 0, GOOD)])
    assert flags == [rec.ACCEPTED, rec.CRC_ERR | rec.CODE_ERR, rec.ACCEPTED]
    # a clean EOF behind E writes nothing, one at or ahead of E a no-reference entry
    receiver = Receiver()
    _frames(receiver, [("F", 3, GOOD), ("F", 3, BAD), ("F", 5, BAD)])
    assert receiver.history[3].length == 2 and receiver.history[4] is None
    assert receiver.history[5].length == NO_REFERENCE and receiver.tcs[0].high == 5
    # not synced: a failed frame leaves no entry
    receiver = Receiver()
    _frames(receiver, [("F", 8, BAD)])
    assert receiver.history[8] is None and not receiver.tcs[0].synced


def test_retransmission_flag():
    # C2: the frame at E itself is a retransmission
    flags = _frames(Receiver(), [("F", 31, GOOD), ("F", 0, BAD), ("NAC",), ("F", 31, BAD, False), ("F", 0, GOOD)])
    assert flags[-1] == rec.ACCEPTED | rec.REPLAY | rec.NAKED
    # C5: an AFC that moves E leaves the window open while E has not passed H
    receiver = Receiver()
    flags = _frames(receiver, [("F", 31, GOOD), ("F", 0, BAD), ("F", 1, BAD), ("NAC",), ("AFC", 0), ("F", 1, GOOD)])
    assert flags[-1] == rec.ACCEPTED | rec.REPLAY | rec.NAKED
    assert not receiver.tcs[0].replay_window
    # an AFC that moves E past H closes it
    receiver = Receiver()
    _frames(receiver, [("F", 2, GOOD), ("F", 3, BAD), ("NAC",), ("AFC", 3)])
    assert receiver.tcs[0].expected == 4 and not receiver.tcs[0].replay_window


def test_replay_reference():
    # C3: a no-reference entry leaves the replay unchecked
    flags = _frames(Receiver(), [("F", 31, GOOD), ("F", 0, BAD), ("AFC", 0), ("F", 31, BAD), ("F", 0, GOOD)])
    assert flags[-1] == rec.REPLAY
    # a replay does not write its entry and keeps its marks
    receiver = Receiver()
    flags = _frames(receiver, [("F", 6, GOOD), ("F", 7, GOOD), ("NAC",), ("F", 6, GOOD), ("F", 6, GOOD)])
    assert flags[1:] == [rec.ACCEPTED, rec.REPLAY | rec.NAKED, rec.REPLAY | rec.NAKED]
    assert receiver.data_frame(0, 6, True, 0x9999, 2, False) == (False, rec.REPLAY | rec.REPLAY_MISMATCH | rec.NAKED)


def test_history_read():
    # F3 failed at the analyzer only and F4 was judged ahead and written. F3' and F4' come again with
    # their EOFs 2 to 4 cycles apart, and AFC(4) is applied after F3''s verdict and before F4''s.
    def resend(spacing, crc):
        receiver = Receiver()
        for eof, fsn, good, length in ((0, 2, GOOD, 2), (2, 3, BAD, 2), (4, 4, GOOD, 6)):
            receiver.data_frame(0, fsn, good, 0x1000 + fsn, length, False, eof_cycle=eof)
        assert receiver.data_frame(0, 3, GOOD, 0x1003, 2, False, eof_cycle=100) == (True, rec.ACCEPTED)
        receiver.peer_afc(0, 4, 100 + spacing + 1)
        return receiver.data_frame(0, 4, GOOD, crc, 6, False, eof_cycle=100 + spacing)[1]

    # an empty write buffer at F4''s EOF: F4' reads its entry although it is ahead of E
    for spacing in (2, 3):
        assert resend(spacing, 0x9999) == rec.REPLAY | rec.REPLAY_MISMATCH
        assert resend(spacing, 0x1004) == rec.REPLAY
    # F3''s write waits in the buffer at F4''s EOF: no read, and the replay is not compared
    assert resend(4, 0x9999) == rec.REPLAY
    # a replay at its EOF reads even with the buffer occupied
    receiver = Receiver()
    for eof, fsn in ((0, 6), (2, 7)):
        receiver.data_frame(0, fsn, GOOD, 0x1000 + fsn, 2, False, eof_cycle=eof)
    assert receiver.data_frame(0, 6, GOOD, 0x9999, 2, False, eof_cycle=6) == (False, rec.REPLAY | rec.REPLAY_MISMATCH)
    # no read at an occupied buffer, but the waiting write of the frame's own entry is forwarded
    receiver = Receiver()
    receiver.data_frame(0, 5, GOOD, 0x1005, 2, False, eof_cycle=0)
    assert receiver.data_frame(0, 7, GOOD, 0x1007, 2, False, eof_cycle=10) == (False, rec.DISCARDED)
    receiver.peer_afc(0, 7, 15)
    assert receiver.data_frame(0, 7, GOOD, 0x9999, 2, False, eof_cycle=14) == (False, rec.REPLAY | rec.REPLAY_MISMATCH)


def test_valid_entries():
    # C4: a NAC marks only written entries, even with stale contents after a reset
    receiver = Receiver()
    _frames(receiver, [("F", 0, GOOD)])
    receiver.reset()
    flags = _frames(receiver, [("F", 31, GOOD), ("NAC",), ("F", 0, GOOD)])
    assert flags == [rec.ACCEPTED, rec.ACCEPTED]
    assert receiver.naked[15] and not receiver.naked[1]
    # the NAK flag needs the stored FSN to match
    receiver = Receiver()
    _frames(receiver, [("F", 4, GOOD), ("F", 20, GOOD), ("NAC",)])
    assert receiver.history[4].fsn == 20
    receiver.tcs[0].expected = 4
    assert not receiver.data_frame(0, 4, True, 0x1004, 2, False)[1] & rec.NAKED


def test_afc_range():
    # entries f and f + 16 share an index: the range takes the full FSN
    receiver = Receiver()
    _frames(receiver, [("F", 4, GOOD), ("F", 5, GOOD), ("AFC", 26)])
    assert not receiver.acked[4] and not receiver.acked[5] and receiver.tcs[0].expected == 6
    receiver.peer_afc(0, 20)
    assert not receiver.acked[4] and receiver.acked[5]
    # an AFC while not synced moves nothing
    receiver = Receiver()
    receiver.peer_afc(0, 9)
    assert not receiver.tcs[0].synced
    assert _frames(receiver, [("F", 3, GOOD)]) == [rec.ACCEPTED] and receiver.tcs[0].expected == 4


def test_reassembly_rules():
    def segment(cport, eom, body=b"xy"):
        return sy.headers(cport, eom) + body

    unit = Reassembly()
    assert unit.frame(0.0, 0, 1, segment(3, 0), True) == (True, None)
    assert unit.frame(10.0, 0, 2, segment(3, 0), False) == (False, None)
    assert unit.frame(20.0, 0, 2, segment(3, 1), True)[1]["length"] == 4
    # a gap in the accepted FSNs frees the TC's open messages
    unit.frame(30.0, 0, 3, segment(4, 0), True)
    unit.frame(31.0, 1, 0, segment(6, 0), True)
    assert unit.frame(40.0, 0, 9, segment(4, 1), True) == (False, None)
    assert 4 not in unit.open and 6 in unit.open
    assert unit.frame(50.0, 0, 12, segment(5, 1), True)[0] is True
    # no slot: the record comes at the message end
    unit = Reassembly()
    for cport in range(8):
        unit.frame(float(cport), 0, cport, segment(cport, 0), True)
    assert unit.frame(300.0, 0, 8, segment(20, 0), True) == (True, None)
    assert unit.frame(310.0, 0, 9, segment(20, 1), True)[1]["lost"] == 1
    unit.frame(320.0, 0, 10, segment(21, 0), True)
    unit.frame(330.0, 0, 11, segment(0, 1), True)
    try:
        unit.frame(340.0, 0, 12, segment(21, 1), True)
        raise AssertionError("slot timing not refused")
    except Ambiguous:
        pass


def test_replays_case():
    """The protocol counterexamples as the replays case plays them, frame by frame."""
    from . import gen_cases
    scenario = gen_cases.case_replays(gen_cases.design_core_period())
    scenario.finish()
    flags = [(item.header >> 117 & 31, item.header >> 100 & 0xFF)
             for item in sorted(scenario.items, key=lambda item: item.time) if item.kind == "frame"]
    accepted, crc_err, replay, naked = rec.ACCEPTED, rec.CRC_ERR, rec.REPLAY, rec.NAKED
    expected = [
        (31, accepted), (31, crc_err), (0, accepted),
        (31, accepted), (0, crc_err | rec.CODE_ERR), (0, accepted),
        (31, accepted), (0, crc_err), (31, crc_err | rec.CODE_ERR), (0, accepted | replay | naked),
        (31, accepted), (0, crc_err), (1, crc_err), (1, accepted | replay | naked),
        (31, accepted), (0, crc_err), (31, crc_err), (0, replay),
        (31, accepted), (0, accepted),
        (4, accepted), (5, accepted), (5, replay), (4, replay | naked),
        (4, accepted), (5, accepted), (5, replay | naked),
        (5, accepted), (5, replay),
        (5, accepted), (6, accepted), (5, replay),
    ]
    assert flags[:len(expected)] == expected, flags

    # peer AFC between an EOF and its verdict: both orders of each race, dn and then up
    afc = []
    for failed, before in ((3, replay | rec.REPLAY_MISMATCH), (8, replay), (13, replay),
                           (18, replay | rec.REPLAY_MISMATCH)):
        phase = [(failed - 1, accepted), (failed, crc_err), (failed + 1, rec.DISCARDED), (failed, accepted),
                 (failed + 1, before), (failed + 1, accepted)]
        afc += phase + phase
    assert flags[-len(afc):] == afc, flags[-len(afc):]
    choices = [item.choice for item in scenario.items if item.choice is not None]
    assert sorted(choices) == [(group, order) for group in range(8) for order in (0, 1)]

    # frames without payload at one pair a cycle: every replay differs from its entry
    later = [value for _, value in flags[len(expected):-len(afc)]]
    replays = [value for value in later if value & replay]
    assert len(replays) == 2 * (2 * (8 + 16) + 10 + 16 + 2 * 8), len(replays)
    assert all(value == replay | rec.REPLAY_MISMATCH for value in replays)
    assert sorted(set(value for value in later if not value & replay)) == [crc_err, accepted]
    assert later.count(crc_err) == 2 * 20
    assert not any(item.optional for item in scenario.items if item.kind == "frame")


def _lane_words(symbols, offset=0):
    lane = Lane(offset_bits=offset)
    for symbol in symbols:
        lane.push(symbol)
    lane.push(sy.filler())
    lane.push(sy.filler())
    lane.bits.extend([0] * (-len(lane.bits) % 40))
    return [lane.pop_word() for _ in range(len(lane.bits) // 40)]


def _receive(receiver, words):
    symbols = []
    losses = []
    for data, valid, lock in words:
        got, lost = receiver.word(data, valid, lock)
        symbols.extend(symbol[:2] for symbol in got)
        losses.append(lost)
    return symbols, losses


def test_lane_alignment():
    """A lane aligns in its first valid word and decodes that word from the comma on, skips words with
    valid low, and keeps its alignment until lock falls or eight consecutive valid words hold an error."""
    filler = (True, sy.K28_5 << 8 | sy.FILLER_CODE)
    marker = (True, sy.K28_5 << 8 | sy.SOB_CODE)
    body = [sy.data(0x1234 + index) for index in range(8)]
    # A comma three bits off the lane's phase, in words with valid low, must not be taken.
    decoy = _lane_words([sy.filler()] * 4, offset=3)[1]
    for offset, lead in ((0, 2), (4, 2), (0, 1), (13, 0)):
        words = _lane_words([sy.filler()] * (2 * lead) + [sy.sob()] + body, offset)
        symbols, _ = _receive(LaneReceiver(), [(decoy, 0, 1)] * 16 + [(word, 1, 1) for word in words])
        assert symbols[:2 * lead + 9] == [filler] * (2 * lead) + [marker] + [(False, s.data) for s in body], \
            (offset, lead, symbols)
        gapped = []
        for word in words:
            gapped += [(word, 1, 1), (decoy, 0, 1)]
        assert _receive(LaneReceiver(), gapped)[0] == symbols

    receiver = LaneReceiver()
    words = _lane_words([sy.filler()] * 2 + body)
    symbols, losses = _receive(receiver, [(words[0], 1, 1), (words[1], 1, 0), (words[2], 1, 1)])
    assert losses == [False, True, False] and symbols == [filler] * 2 and not receiver.aligned

    invalid = [sy.Symbol(False, 0x2345, violation=0), sy.data(0x2345)]
    disparity = [sy.Symbol(False, 0x0000, disparity=1), sy.data(0x2345)]
    for count, lost, damaged in ((7, False, invalid), (8, True, invalid), (8, False, disparity)):
        words = _lane_words([sy.filler()] * 2 + damaged * count + [sy.data(0x3456)] * 2)
        _, losses = _receive(LaneReceiver(), [(word, 1, 1) for word in words])
        expected = [False] * len(words)
        expected[count] = lost
        assert losses == expected, (count, losses)


def test_disparity_per_sub_block():
    """A code group whose two unbalanced sub-blocks cancel, sent from the other column, leaves the
    running disparity of its last sub-block, and the code that follows decodes clean from there."""
    cancelling = [byte for byte in range(256)
                  if byte & 0x1F != 7 and _bits(code8b10b.encode(byte, False, -1)[0])[:6].count("1") != 3
                  and _bits(code8b10b.encode(byte, False, -1)[0])[6:].count("1") != 2]
    assert 0x00 in cancelling and 0x9F in cancelling and len(cancelling) == 13 * 3
    for rd in (-1, 1):
        for byte in cancelling:
            code, rd_next = code8b10b.wrong_disparity(byte, False, rd)
            assert _bits(code).count("1") == 5
            assert rd_next == -rd
            assert code8b10b.decode(code, rd) == (byte, False, False, True, -rd)
            for following in (0x7C, 0xBC):
                next_code, _ = code8b10b.encode(following, True, rd_next)
                assert code8b10b.decode(next_code, rd_next)[:4] == (following, True, False, False)
                assert code8b10b.decode(next_code, rd)[3] is True
    assert _bits(code8b10b.wrong_disparity(0x00, False, -1)[0]) == "0110001011"
    # Balanced blocks from the other column: 000111 and 0011 leave the disparity positive.
    for byte in (0x27, 0x63):
        code, _ = code8b10b.encode(byte, False, 1)
        assert code8b10b.decode(code, -1) == (byte, False, False, True, 1), hex(byte)
    # D.7 from the other column after positive disparity: 111000 is the error and leaves it negative.
    for byte in (0x27, 0x47, 0xA7, 0xC7):
        code, rd_next = code8b10b.wrong_disparity(byte, False, 1)
        assert _bits(code)[:6] == "111000" and rd_next == -1, hex(byte)
        assert code8b10b.decode(code, 1) == (byte, False, False, True, -1), hex(byte)


def _burst_scenario(build):
    scenario = Scenario("rules", core_period_ns=0.8695)
    scenario.dn.set_period(3430)
    build(scenario)
    scenario.finish()
    lines = [item.header for item in sorted(scenario.items, key=lambda item: item.time)]
    return scenario, lines


def test_burst_rules():
    """Valid low inside a burst pauses it, a burst on ls_clk ends only when lock falls, a burst
    boundary keeps an open message, and a front-end soft reset frees it."""
    def paused(scenario, ls_mode):
        if ls_mode:
            scenario.dn.set_ls_mode(1)
        scenario.dn.burst(lead_in=4, hold=12)
        symbols = sy.data_frame(0, 3, sy.pattern(30, 1))
        scenario.dn.send(symbols[:12])
        scenario.dn.pause(1)
        scenario.dn.send(symbols[12:])
        scenario.dn.idle(40)
        scenario.dn.end_burst()
        scenario.wait(100)

    for ls_mode in (0, 1):
        scenario, headers = _burst_scenario(lambda scenario: paused(scenario, ls_mode))
        frames = [header for header in headers if header >> 124 == 1]
        assert frames == [rec.frame_header(0, 0, 3, 30, rec.ACCEPTED)], frames
        changes = [(header >> 120) & 7 for header in headers if header >> 124 == 3]
        assert changes == ([rec.BURST_START, rec.BURST_END] if ls_mode else
                           [rec.TO_WORD, rec.BURST_START, rec.BURST_END, rec.TO_LS]), changes

    def across(scenario, soft):
        scenario.dn.burst()
        for fsn, eom in ((5, 0), (6, 0)):
            scenario.dn.send(sy.data_frame(0, fsn, sy.headers(4, eom) + sy.pattern(2, fsn)))
        scenario.dn.idle(60)
        scenario.dn.end_burst(release_lock=not soft)
        scenario.wait(100)
        if soft:
            scenario.ring_write(0x01, 0x17)
            scenario.ring_write(0x01, 0x13)
            scenario.wait(100)
        scenario.dn.burst()
        scenario.dn.send(sy.data_frame(0, 7, sy.headers(4, 1) + sy.pattern(2, 7)))
        scenario.dn.idle(60)
        scenario.dn.end_burst(release_lock=True)
        scenario.wait(100)

    for soft, length in ((False, 6), (True, 2)):
        _, headers = _burst_scenario(lambda scenario: across(scenario, soft))
        packets = [header for header in headers if header >> 124 == 2]
        assert packets == [rec.command_header(0, 4, length, 0, 0)], (soft, packets)


def _sent_capture(scenario, direction):
    """The symbols of a direction that the model captures, fillers and markers left out."""
    losses = scenario._lane_losses(direction)
    capture = False
    previous = None
    expected = []
    for word in direction.words:
        if word_clock_left(previous, word):
            capture = False
        previous = word
        while losses and word.time >= losses[0] - 1e-6:
            losses.pop(0)
            capture = False
        for symbol in word.symbols:
            if not capture:
                capture = symbol.is_sob()
                continue
            if symbol.code_err or not (symbol.is_filler() or symbol.is_sob()):
                expected.append(symbol)
    return expected


def test_case_words():
    """Decode the words of every generated case as the front end does, and compare the symbols after
    deskew with the model's own stream. Every symbol sent with a code or disparity error must give
    exactly one error, so the decoder's running disparity must follow the line's."""
    from . import gen_cases
    for build in gen_cases.CASES:
        scenario = build(gen_cases.design_core_period())
        scenario.finish()
        for direction in scenario.directions:
            decoded, errors = front_end(direction.words)
            expected = _sent_capture(scenario, direction)
            assert len(decoded) == len(expected), (scenario.name, direction.name, len(decoded), len(expected))
            for got, symbol in zip(decoded, expected):
                assert got[2] == symbol.code_err, (scenario.name, direction.name, got, symbol)
                if not symbol.code_err:
                    assert got[:2] == (symbol.ctrl, symbol.data), (scenario.name, direction.name, got, symbol)
            sent = sum(symbol.code_err for word in direction.words if word.valid == 3
                       for symbol in word.symbols)
            assert errors == sent, (scenario.name, direction.name, errors, sent)


def _lane_segments(segments, gap_words=3):
    """ls_clk words from per-lane symbol lists, segment by segment, with valid low on both lanes
    and lock high between segments. The lanes of a segment hold equally many symbols, an even
    number, so that their words end together."""
    lanes = (Lane(), Lane())
    words = []
    for number, segment in enumerate(segments):
        if number:
            words += [Word(0.0, 4.0, False, [], (0, 0), valid=0, lock=3)] * gap_words
        assert len(segment[0]) == len(segment[1]) and len(segment[0]) % 2 == 0
        for lane, symbols in zip(lanes, segment):
            for symbol in symbols:
                lane.push(symbol)
        for _ in range(len(segment[0]) // 2):
            words.append(Word(0.0, 4.0, False, [], (lanes[0].pop_word(), lanes[1].pop_word())))
    return words


def test_marker_pair_in_burst():
    """A marker pair inside a running burst pairs the lanes again from the two markers. The old
    queues pair while both hold symbols, and what is left of the later lane's ahead of its marker is
    dropped."""
    f, marker = sy.filler(), sy.sob()

    def data_run(base, count):
        return [sy.data(base + index) for index in range(count)]

    a, b, c, x = data_run(0x1100, 10), data_run(0x2200, 6), data_run(0x3300, 4), data_run(0x4400, 3)
    cases = [
        # lane 1's marker 2 symbols later, two data symbols of lane 1 ahead of it
        ([([f, f, marker] + a[0:6:2] + [f, f], [f, f, marker] + a[1:6:2] + [f, f]),
          ([f] * 4 + [marker] + b[0::2] + [f] * 4, [f] * 4 + x[:2] + [marker] + b[1::2] + [f] * 2)],
         a[:6] + b),
        # lane 0's marker 3 symbols later, three data symbols of lane 0 ahead of it
        ([([f, f, marker] + a[0:6:2] + [f, f], [f, f, marker] + a[1:6:2] + [f, f]),
          ([f] * 4 + x + [marker] + b[0::2] + [f] * 3, [f] * 4 + [marker] + b[1::2] + [f] * 6)],
         a[:6] + b),
        # lane 1 two symbols behind from the start: the old queues still pair after lane 0's marker
        ([([f, f, marker] + a[0::2][:5], [f, f, f, f, marker] + a[1::2][:3]),
          (c[0::2] + [marker] + b[0::2] + [f, f], a[1::2][3:] + c[1::2] + [marker] + b[1::2])],
         a + c + b),
    ]
    for number, (segments, sent) in enumerate(cases):
        decoded, errors = front_end(_lane_segments(segments))
        expected = [(False, symbol.data, False) for symbol in sent]
        assert errors == 0 and decoded == expected, (number, decoded)

    # The PHY stimulus: a second burst on ls_clk under held lock, with one lane's marker late
    def pair(scenario, lags, first_lane):
        scenario.dn.set_ls_mode(1)
        scenario.dn.burst(lead_in=2, hold=16, marker_first=True)
        scenario.dn.send(sy.data_frame(0, 3, sy.pattern(30, 1)) + [f] * 8)
        scenario.dn.next_burst(100, lags=lags)
        scenario.dn.send([f] * first_lane + sy.data_frame(0, 4, sy.pattern(30, 2)) + [f] * 8)
        scenario.dn.end_burst(release_lock=True)
        scenario.wait(100)

    for lags, first_lane in (((0, 2), 0), ((0, 3), 1), ((2, 0), 0), ((0, 4), 1), ((4, 0), 0)):
        scenario, headers = _burst_scenario(lambda scenario: pair(scenario, lags, first_lane))
        frames = [header for header in headers if header >> 124 == 1]
        assert frames == [rec.frame_header(0, 0, fsn, 30, rec.ACCEPTED) for fsn in (3, 4)], (lags, frames)
        changes = [(header >> 120) & 7 for header in headers if header >> 124 == 3]
        assert changes == [rec.BURST_START, rec.BURST_END], (lags, changes)
        decoded, _ = front_end(scenario.dn.words)
        assert decoded == [(s.ctrl, s.data, False) for s in _sent_capture(scenario, scenario.dn)], lags
    for lags in ((0, 5), (5, 0), (1, 6)):
        try:
            _burst_scenario(lambda scenario: pair(scenario, lags, 0))
            raise AssertionError("marker skew %s not refused" % (lags,))
        except ValueError as error:
            assert "more than 2 words of lane skew" in str(error), error


def _frame_stream(first_fsn, marker_fillers=None):
    """Four 20-byte TC0 frames with eight fillers after each. marker_fillers replaces the fillers
    after the first frame."""
    stream = []
    for index in range(4):
        stream += sy.data_frame(0, first_fsn + index, sy.pattern(20, first_fsn + index))
        stream += marker_fillers if index == 0 and marker_fillers else [sy.filler()] * 8
    return stream


def _whole_words(lanes):
    """Both lanes padded with fillers to the same even number of symbols."""
    length = max(len(lane) for lane in lanes)
    length += length % 2
    return [lane + [sy.filler()] * (length - len(lane)) for lane in lanes]


def test_close_marker_pairs():
    """A lane's next marker may come before the other lane's previous one. The n-th marker of lane 0
    pairs with the n-th of lane 1, so every symbol leaves once and in order. Case A: two marker pairs
    at the start of the burst. Case B: one pair at the start and two among the fillers after the first
    frame. Each with either lane 3 or 4 symbols behind."""
    f, marker = sy.filler(), sy.sob()

    # Hand-built lane words. Case A with lane 1 3 symbols behind has lane 0's markers at its symbols
    # 4 and 7 and lane 1's at 7 and 10, so words 2 to 5 of lane 0 are MF FM S0S2 S4S6 and of lane 1
    # FF FM FF MS1.
    stream = _frame_stream(18)
    cases = [("A", ([marker, f, f, marker] + stream[0::2], [marker, f, f, marker] + stream[1::2]), stream)]

    # Case B: a 20-byte frame is 13 symbols, so three fillers bring the next marker pair to a lane 0
    # slot, and one filler after the second pair gives the next frame its old lane.
    stream = _frame_stream(22, [f] * 3 + [marker, marker] + [f] * 4 + [marker, marker] + [f])
    assert stream[16:18] == [marker, marker] and stream[22:24] == [marker, marker]
    cases.append(("B", ([marker] + stream[0::2], [marker] + stream[1::2]), stream))

    for case, bodies, stream in cases:
        sent = [(s.ctrl, s.data, False) for s in stream if not (s.is_filler() or s.is_sob())]
        for behind in (3, -3, 4, -4):
            leads = (4 + max(0, -behind), 4 + max(0, behind))
            lanes = [[f] * lead + body for lead, body in zip(leads, bodies)]
            if case == "A" and behind == 3:
                assert [index for index, s in enumerate(lanes[0][:12]) if s.is_sob()] == [4, 7]
                assert [index for index, s in enumerate(lanes[1][:12]) if s.is_sob()] == [7, 10]
                assert lanes[0][8:12] == stream[0:8:2] and lanes[1][11] == stream[1]
            decoded, errors = front_end(_lane_segments([_whole_words(lanes)]))
            assert errors == 0 and decoded == sent, (case, behind, len(decoded), len(sent))

    # The PHY stimulus: the same bursts on ls_clk and on the word clock, each lane leading
    def close(scenario, case, ls_mode, behind):
        direction = scenario.dn
        direction.set_ls_mode(ls_mode)
        direction.burst(lead_in=2 if ls_mode else 16, marker_first=True, lags=direction.lags_for(behind))
        if case == "A":
            direction.send([f] * 4)
            direction.marker_pair()
        for index in range(4):
            direction.send(sy.data_frame(0, 18 + index, sy.pattern(20, index)))
            if case == "B" and index == 0:
                direction.send([f] * 3)
                direction.marker_pair()
                direction.send([f] * 4)
                direction.marker_pair()
                direction.send([f])
            else:
                direction.send([f] * 8)
        direction.end_burst(release_lock=True)
        scenario.wait(100)

    for case in ("A", "B"):
        for ls_mode in (0, 1):
            for behind in (3, -3, 4, -4):
                scenario, headers = _burst_scenario(lambda scenario: close(scenario, case, ls_mode, behind))
                frames = [header for header in headers if header >> 124 == 1]
                assert frames == [rec.frame_header(0, 0, fsn, 20, rec.ACCEPTED) for fsn in range(18, 22)], \
                    (case, ls_mode, behind, frames)
                changes = [(header >> 120) & 7 for header in headers if header >> 124 == 3]
                assert changes == ([rec.BURST_START, rec.BURST_END] if ls_mode else
                                   [rec.TO_WORD, rec.BURST_START, rec.BURST_END, rec.TO_LS]), (case, behind, changes)
                decoded, _ = front_end(scenario.dn.words)
                expected = [(s.ctrl, s.data, False) for s in _sent_capture(scenario, scenario.dn)]
                assert decoded == expected, (case, ls_mode, behind)

    # The marker-skew guard takes four symbols either way and refuses five, also on a lane skew
    # that the lane shape left
    for behind in (5, -5, 6):
        try:
            _burst_scenario(lambda scenario: close(scenario, "A", 1, behind))
            raise AssertionError("marker skew of %d symbols not refused" % behind)
        except ValueError as error:
            assert "more than 2 words of lane skew" in str(error), error
    scenario = Scenario("shape", core_period_ns=0.8695)
    scenario.up.lane_shape(skews=(0, 1))
    assert scenario.up.lags_for(3) == (0, 1) and scenario.up.lags_for(-4) == (6, 0)
    scenario.up.burst(lead_in=16, lags=scenario.up.lags_for(4))
    scenario = Scenario("shape", core_period_ns=0.8695)
    scenario.up.lane_shape(skews=(0, 1))
    try:
        scenario.up.burst(lead_in=16, lags=(0, 3))
        raise AssertionError("marker skew of 5 symbols after a lane skew not refused")
    except ValueError as error:
        assert "more than 2 words of lane skew" in str(error), error


def test_bench_cycles():
    """READY cycles against case time, as the bench plays core_clk at 1 ns and at 869.5 ps."""
    for period, played, release in ((1.0, 1.0, 40), (0.8695, 0.870, 46)):
        scenario = Scenario("cycles", core_period_ns=period)
        assert scenario.core_period == played and scenario.release_edge == release
        for cycle in (1, 250, 36552, 116359):
            assert scenario.cycle_at(scenario.cycle_time(cycle)) == cycle
            assert scenario.cycle_at(scenario.cycle_time(cycle) - 0.01) == cycle
        assert abs(scenario.cycle_time(1) - ((release + 0.5) * played - 79.7)) < 1e-9
        scenario.ready_low(1000.0, cycles=250)
        first, last = scenario.cycle_at(1000.0), scenario.cycle_at(1000.0) + 250
        assert scenario.lines[-1] == "READY %d %d" % (first, last)
        assert abs(scenario.ready[-1][1] - scenario.ready[-1][0] - 250 * played) < 1e-9
        scenario.dn.set_ls_mode(1)
        scenario.dn.burst(lead_in=1)
        assert all(abs(word.period - 4 * played) < 1e-9 for word in scenario.dn.words)


def _episode_scenario(offset):
    scenario = Scenario("episode", core_period_ns=0.8695)
    scenario.measure("window")
    scenario.dn.burst()
    start = scenario.dn.queue_end
    scenario.dn.idle(1000)
    scenario.dn.end_burst()
    scenario.ready_low(start + offset, cycles=250)
    scenario.wait(1500)
    scenario.measure("END")
    return scenario


def test_episode_windows():
    _episode_scenario(400.0)._check_episodes()
    for offset in (-3000.0, 900.0, 4000.0):
        scenario = _episode_scenario(offset)
        try:
            scenario.finish()
            raise AssertionError("episode at %.0f ns not refused" % offset)
        except ValueError as error:
            assert str(error).startswith("episode READY"), error
            assert "outside its measurement window window" in str(error), error
    scenario = Scenario("episode", core_period_ns=0.8695)
    scenario.ready_low(100.0, cycles=10)
    scenario.measure("window")
    scenario.wait(200)
    scenario.measure("END")
    try:
        scenario._check_episodes()
        raise AssertionError("episode in another window not refused")
    except ValueError as error:
        assert "falls into the measurement window window" in str(error)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("%d self-tests passed" % len(tests))


if __name__ == "__main__":
    main()
