# ----------------------------------------------------------------------------
# crc32c.py  CRC-32C and the framing format's mask
# ----------------------------------------------------------------------------

POLYNOMIAL_REFLECTED = 0x82F63B78
MASK_DELTA           = 0xA282EAD8


def _make_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (POLYNOMIAL_REFLECTED if value & 1 else 0)
        table.append(value)
    return table


TABLE = _make_table()


def crc32c(data, crc=0):
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def mask(crc):
    return ((((crc >> 15) | (crc << 17)) & 0xFFFFFFFF) + MASK_DELTA) & 0xFFFFFFFF


def masked_crc32c(data):
    return mask(crc32c(data))
