# RECORD TYPES
FRAME = 1
CMD = 2
LINE = 3
MARK = 4
LOSS = 5

# LINE STATE CHANGES
BURST_START = 0
BURST_END = 1
PWR_REQ = 2
PWR_CNF = 3
TO_WORD = 4
TO_LS = 5

# FRAME FLAGS
ACCEPTED = 0x80
CRC_ERR = 0x40
REPLAY = 0x20
REPLAY_MISMATCH = 0x10
DISCARDED = 0x08
NAKED = 0x04
CODE_ERR = 0x02
TRUNCATED = 0x01

ALL = (1 << 128) - 1


def field(value, high, low):
    return (value & ((1 << (high - low + 1)) - 1)) << low


def bits(high, low):
    return field(-1, high, low)


TIMESTAMP_MASK = ALL ^ bits(95, 48)


def frame_header(direction, tc, fsn, length, flags):
    return (field(FRAME, 127, 124) | field(direction, 123, 123) | field(tc, 122, 122)
            | field(fsn, 121, 117) | field(length, 116, 108) | field(flags, 107, 100))


def payload_records(data, unknown=()):
    """16 raw bytes a record, byte k at [127-8k:120-8k]; unknown bytes are masked."""
    records = []
    for start in range(0, len(data), 16):
        value = 0
        mask = ALL
        for offset in range(16):
            index = start + offset
            byte = data[index] if index < len(data) else 0
            value |= byte << (120 - 8 * offset)
            if index in unknown:
                mask ^= 0xFF << (120 - 8 * offset)
        records.append((value, mask))
    return records


def command_header(direction, cport, length, lost, truncated):
    return (field(CMD, 127, 124) | field(direction, 123, 123) | field(cport, 122, 118)
            | field(length, 117, 110) | field(lost, 109, 109) | field(truncated, 108, 108))


def line_record(direction, what, mode=0, gear=0, series=0):
    return (field(LINE, 127, 124) | field(direction, 123, 123) | field(what, 122, 120)
            | field(mode, 119, 117) | field(gear, 116, 114) | field(series, 113, 113))


LINE_STATE_MASK = TIMESTAMP_MASK ^ bits(119, 113)


def mark_record(stage, fired):
    return field(MARK, 127, 124) | field(stage, 122, 120) | field(fired, 119, 119)


def loss_record(frames=0, records=0, commands=0):
    return (field(LOSS, 127, 124) | field(frames, 123, 108) | field(records, 107, 92)
            | field(commands, 91, 76))


LOSS_MASK = ALL ^ bits(63, 16)


# TRIGGER EVENT VECTOR
EV_FRAME = 1
EV_LINE = 2


def frame_event(direction, tc, fsn, flags, first, eom, cport, dest, length, short, upiu, cdb0):
    value = (field(EV_FRAME, 3, 0) | field(direction, 4, 4) | field(tc, 5, 5) | field(fsn, 10, 6)
             | field(flags, 18, 11) | field(first, 19, 19) | field(eom, 20, 20) | field(cport, 25, 21)
             | field(dest, 32, 26) | field(length, 41, 33) | field(short, 42, 42) | field(cdb0, 119, 112))
    for index, byte in enumerate(upiu[:8]):
        value |= field(byte, 111 - 8 * index, 104 - 8 * index)
    return value


def line_event(direction, what, mode=0, gear=0):
    return (field(EV_LINE, 3, 0) | field(direction, 4, 4) | field(what, 7, 5)
            | field(mode, 10, 8) | field(gear, 13, 11))
