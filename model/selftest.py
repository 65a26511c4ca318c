import random

from .lce_model import code8b10b, crc16
from .lce_model import records as rec
from .lce_model import symbols as sy
from .lce_model.phy import Lane
from .lce_model.receiver import Delineator, Receiver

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


def _lane_symbols(words):
    text = "".join("".join(str((word >> index) & 1) for index in range(40)) for word in words)
    start = min(position for position in (text.find("0011111"), text.find("1100000")) if position >= 0)
    rd = -1 if text[start:start + 7] == "0011111" else 1
    result = []
    errors = 0
    for position in range(start, len(text) - 19, 20):
        halves = []
        for offset in (0, 10):
            group = int(text[position + offset:position + offset + 10][::-1], 2)
            byte, control, code_err, disp_err, rd = code8b10b.decode(group, rd)
            errors += code_err or disp_err
            halves.append((byte or 0, control))
        result.append((halves[0][1], halves[0][0] << 8 | halves[1][0]))
    return result, errors


def test_case_words():
    """Decode the W lines of every generated case as a front end would, and
    compare the symbols after deskew with the model's own stream."""
    from . import gen_cases
    for build in gen_cases.CASES:
        scenario = build()
        lines = scenario.finish()
        for direction in scenario.directions:
            words = ([], [])
            for line in lines:
                fields = line.split()
                if fields[:2] == ["W", direction.name]:
                    words[0].append(int(fields[2], 16))
                    words[1].append(int(fields[3], 16))
            lanes = [_lane_symbols(words[lane]) for lane in (0, 1)]
            sob = (sy.K28_5 << 8 | sy.SOB_CODE)
            first = [[s for s in lane[0]].index((True, sob)) for lane in lanes]
            stream = []
            for index in range(min(len(lanes[0][0]) - first[0], len(lanes[1][0]) - first[1])):
                stream.append(lanes[0][0][first[0] + index])
                stream.append(lanes[1][0][first[1] + index])
            filler = (True, sy.K28_5 << 8 | sy.FILLER_CODE)
            decoded = [s for s in stream if s not in (filler, (True, sob))]
            expected = []
            seen_sob = False
            violations = 0
            for _, symbol in direction.symbol_times():
                violations += symbol.code_err
                seen_sob = seen_sob or symbol.is_sob()
                if seen_sob and not (symbol.is_filler() or symbol.is_sob()):
                    expected.append(symbol)
            assert len(decoded) == len(expected), (scenario.name, direction.name)
            for got, symbol in zip(decoded, expected):
                if not symbol.code_err:
                    assert got == (symbol.ctrl, symbol.data), (scenario.name, direction.name, got, symbol)
            assert lanes[0][1] + lanes[1][1] == violations, (scenario.name, direction.name)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("%d self-tests passed" % len(tests))


if __name__ == "__main__":
    main()
