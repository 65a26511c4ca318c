from . import crc16

# MARKER BYTES
K28_5 = 0xBC
K28_3 = 0x7C
K28_1 = 0x3C
FILLER_CODE = 0x00
SOB_CODE = 0x80
PACP_BEGIN = 0x01

# DATA LINK CONTROL TYPES
SOF = 0
COF = 1
EOF_EVEN = 2
EOF_ODD = 3
AFC = 4
NAC = 5

# PACP FUNCTIONS
PACP_PWR_REQ = 0x0001
PACP_PWR_CNF = 0x0002

# POWER MODES
FAST = 1
SLOW = 2
FASTAUTO = 4
SLOWAUTO = 5
UNCHANGED = 7


class Symbol:
    __slots__ = ("ctrl", "data", "violation", "disparity")

    def __init__(self, ctrl, data, violation=None, disparity=None):
        self.ctrl = ctrl
        self.data = data & 0xFFFF
        self.violation = violation  # byte 0 or 1 is sent as an invalid code group
        self.disparity = disparity  # byte 0 or 1 is sent from the other disparity column

    @property
    def invalid(self):
        return self.violation is not None

    @property
    def code_err(self):
        return self.violation is not None or self.disparity is not None

    def is_filler(self):
        return self.ctrl and self.data == (K28_5 << 8 | FILLER_CODE) and not self.code_err

    def is_sob(self):
        return self.ctrl and self.data == (K28_5 << 8 | SOB_CODE) and not self.code_err

    def dl_type(self):
        # A disparity error leaves the value readable, so the type still counts.
        if self.ctrl and (self.data >> 8) == K28_3 and not self.invalid:
            return (self.data >> 5) & 7
        return None

    def dl_field(self):
        return self.data & 0x1F

    def is_pacp_begin(self):
        return self.ctrl and self.data == (K28_1 << 8 | PACP_BEGIN) and not self.code_err

    def __repr__(self):
        return "%s%04X%s" % ("K" if self.ctrl else "D", self.data, "!" if self.code_err else "")


def filler():
    return Symbol(True, K28_5 << 8 | FILLER_CODE)


def sob():
    return Symbol(True, K28_5 << 8 | SOB_CODE)


def esc_dl(kind, field):
    return Symbol(True, K28_3 << 8 | kind << 5 | (field & 0x1F))


def data(value):
    return Symbol(False, value)


def payload_symbols(payload):
    values = []
    for index in range(0, len(payload), 2):
        high = payload[index]
        low = payload[index + 1] if index + 1 < len(payload) else 0
        values.append(high << 8 | low)
    return values


def data_frame(tc, fsn, payload, corrupt=None, violation=None, inserts=None, bad_crc=False, bad_eof=False):
    """Symbols of one data frame.

    corrupt: (byte index, xor value) applied after the CRC is computed, so the
    frame arrives with a CRC error. violation: payload byte index sent as an
    invalid code group. inserts: {data symbol index: symbols} of a preempting
    frame placed before that data symbol (the length puts it before the EOF),
    each followed by COF(tc). bad_crc: the CRC symbol itself is wrong.
    bad_eof: the EOF symbol's second byte is sent with a disparity error, so
    its FSN cannot be trusted."""
    values = payload_symbols(payload)
    odd = len(payload) % 2 == 1
    head = esc_dl(SOF, tc)
    tail = esc_dl(EOF_ODD if odd else EOF_EVEN, fsn)
    crc = crc16.crc_symbol([head.data] + values + [tail.data])
    if bad_crc:
        crc ^= 0x0100
    if corrupt is not None:
        index, mask = corrupt
        values[index // 2] ^= (mask << 8) if index % 2 == 0 else mask
    symbols = [head]
    inserts = inserts or {}
    for index, value in enumerate(values + [None]):
        if index in inserts:
            symbols.extend(inserts[index])
            symbols.append(esc_dl(COF, tc))
        if value is None:
            break
        symbol = data(value)
        if violation is not None and violation // 2 == index:
            symbol.violation = violation % 2
        symbols.append(symbol)
    if bad_eof:
        tail.disparity = 1
    symbols.append(tail)
    symbols.append(data(crc))
    return symbols


def afc_frame(tc, fsn, credit=0x40, req=0, bad_crc=False):
    head = esc_dl(AFC, (req << 1) | tc)
    body = data((credit & 0x7FF) << 5 | (fsn & 0x1F))
    crc = crc16.crc_symbol([head.data, body.data])
    if bad_crc:
        crc ^= 0x0001
    return [head, body, data(crc)]


def nac_frame(rreq=0, bad_crc=False):
    head = esc_dl(NAC, rreq << 1)
    crc = crc16.crc_symbol([head.data])
    if bad_crc:
        crc ^= 0x8000
    return [head, data(crc)]


def pacp_param(rx_mode, rx_gear, tx_mode, tx_gear, series):
    return (rx_mode & 7) << 13 | (rx_gear & 7) << 10 | (tx_mode & 7) << 7 | (tx_gear & 7) << 4 | (series & 1) << 3


def pacp_frame(function, param, bad_crc=False):
    head = Symbol(True, K28_1 << 8 | PACP_BEGIN)
    crc = crc16.crc_symbol([head.data, function, param])
    if bad_crc:
        crc ^= 0x0010
    return [head, data(function), data(param), data(crc)]


# L3 AND L4 HEADERS, UPIU

def headers(cport, eom, dest=0x01, fct=0, short=True):
    l3 = (0x80 if short else 0) | (dest & 0x7F)
    l4 = (0x80 if short else 0) | (cport & 0x1F) << 2 | (fct & 1) << 1 | (eom & 1)
    return bytes([l3, l4])


def command_upiu(tag, opcode, lun=0, length=4096, flags=0x40):
    upiu = bytearray(32)
    upiu[0] = 0x01
    upiu[1] = flags
    upiu[2] = lun
    upiu[3] = tag & 0xFF
    upiu[4] = 0x00
    upiu[12:16] = length.to_bytes(4, "big")
    upiu[16] = opcode
    upiu[17] = 0x00
    upiu[18:22] = (0x1000 + tag * 8).to_bytes(4, "big")
    upiu[23:25] = (length // 4096 or 1).to_bytes(2, "big")
    return bytes(upiu)


def response_upiu(tag, status=0x00, lun=0):
    upiu = bytearray(32)
    upiu[0] = 0x21
    upiu[2] = lun
    upiu[3] = tag & 0xFF
    upiu[6] = 0x00
    upiu[7] = status
    return bytes(upiu)


def pattern(length, seed):
    return bytes(((seed * 37 + index * 11 + (index >> 3)) & 0xFF) for index in range(length))
