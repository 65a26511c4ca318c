# 5b/6b codes as written abcdei, for negative running disparity; the positive
# column is the complement for unbalanced codes, and D.7 has its own pair.
SIX_BIT = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_BIT_K28 = "001111"

# 3b/4b codes as written fghj, for negative running disparity
FOUR_BIT_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_BIT_ALT7 = "0111"
FOUR_BIT_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

K28_CODES = (0xBC, 0x7C, 0x3C, 0x1C, 0x9C, 0xDC, 0xFC, 0xFC)


def _complement(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def _disparity(bits):
    ones = bits.count("1")
    return ones - (len(bits) - ones)


def _pick(code_minus, rd):
    if rd < 0:
        return code_minus
    if _disparity(code_minus) != 0 or code_minus in ("111000", "1100"):
        return _complement(code_minus)
    return code_minus


def _after(bits, rd):
    """Running disparity at the end of a sub-block (IEEE 802.3 clause 36.2.4.4). The balanced blocks
    000111 and 0011 leave it positive and 111000 and 1100 negative, which matters only for a block
    received from the other column."""
    disparity = _disparity(bits)
    if disparity > 0 or bits in ("000111", "0011"):
        return 1
    if disparity < 0 or bits in ("111000", "1100"):
        return -1
    return rd


def encode_string(byte, control, rd):
    """Return the code group as the string abcdeifghj and the new disparity."""
    low = byte & 0x1F
    high = byte >> 5
    if control:
        if low != 28:
            raise ValueError("only K28.y is used: 0x%02X" % byte)
        six = _pick(SIX_BIT_K28, rd)
    else:
        six = _pick(SIX_BIT[low], rd)
    rd_mid = _after(six, rd)
    if control:
        four = FOUR_BIT_K[high]
        if rd_mid > 0:
            four = _complement(four)
    else:
        four_minus = FOUR_BIT_DATA[high]
        if high == 7:
            if (rd_mid < 0 and low in (17, 18, 20)) or (rd_mid > 0 and low in (11, 13, 14)):
                four_minus = FOUR_BIT_ALT7
        four = _pick(four_minus, rd_mid)
    return six + four, _after(four, rd_mid)


def string_to_int(bits):
    """Bit 0 of the result is 'a', the first bit on the line."""
    value = 0
    for index, bit in enumerate(bits):
        if bit == "1":
            value |= 1 << index
    return value


def encode(byte, control, rd):
    bits, rd_next = encode_string(byte, control, rd)
    return string_to_int(bits), rd_next


def violation(byte, control, rd):
    """An invalid code group in place of a byte: its 6b block exists in no
    table, each block has a disparity that is legal at its position, and the
    running disparity after it equals the one after the valid code, so a
    standard decoder flags exactly one code error and no disparity error."""
    _, rd_next = encode_string(byte, control, rd)
    if rd < 0:
        six = "111100"
        four = "1001" if rd_next > 0 else "0100"
    else:
        six = "000011"
        four = "1001" if rd_next < 0 else "1011"
    return string_to_int(six + four), rd_next


def wrong_disparity(byte, control, rd):
    """The code group of the other disparity column. A standard decoder reads
    the byte, flags a disparity error and takes its running disparity from the
    received blocks, which the encoder then follows. The 6b blocks of D.7 are
    balanced in both columns, so there the error is 111000 after positive
    disparity or 000111 after negative, and either turns the disparity."""
    bits, _ = encode_string(byte, control, -rd)
    if bits == encode_string(byte, control, rd)[0]:
        raise ValueError("0x%02X has one code group for both disparities" % byte)
    rd_next = rd
    for block in (bits[:6], bits[6:]):
        rd_next = _after(block, rd_next)
    return string_to_int(bits), rd_next


def _build_decode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            bits, _ = encode_string(byte, False, rd)
            table[(bits, rd)] = (byte, False)
        for byte in K28_CODES[:7]:
            bits, _ = encode_string(byte, True, rd)
            table[(bits, rd)] = (byte, True)
    return table


_DECODE = None


def decode(code, rd):
    """Standard decoder: returns byte, control, code_err, disp_err, new rd.
    The disparity follows the received blocks, valid or not."""
    global _DECODE
    if _DECODE is None:
        _DECODE = _build_decode_table()
    bits = "".join("1" if (code >> index) & 1 else "0" for index in range(10))
    disp_err = False
    rd_next = rd
    for block in (bits[:6], bits[6:]):
        disparity = _disparity(block)
        if abs(disparity) > 2 or (disparity > 0 and rd_next > 0) or (disparity < 0 and rd_next < 0):
            disp_err = True
        rd_next = _after(block, rd_next)
    if (bits, rd) in _DECODE:
        byte, control = _DECODE[(bits, rd)]
        return byte, control, False, disp_err, rd_next
    if (bits, -rd) in _DECODE:
        byte, control = _DECODE[(bits, -rd)]
        return byte, control, False, True, rd_next
    return None, False, True, disp_err, rd_next
