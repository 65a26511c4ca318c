POLY = 0x1021
INIT = 0xFFFF


def update_bits(register, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((register >> 15) & 1) ^ ((value >> bit) & 1)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= POLY
    return register


def register_over_symbols(values):
    register = INIT
    for value in values:
        register = update_bits(register, value, 16)
    return register


def crc_symbol(values):
    """Transmitted CRC symbol: ones' complement of the register."""
    return register_over_symbols(values) ^ 0xFFFF


def ccitt_false(data):
    register = INIT
    for byte in data:
        register = update_bits(register, byte, 8)
    return register
