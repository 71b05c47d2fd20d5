# ----------------------------------------------------------------------------
# test_crc32c.py  CRC-32C check values and the framing mask
# ----------------------------------------------------------------------------

from model.crc32c import crc32c, mask, masked_crc32c


def test_check_value():
    assert crc32c(b"123456789") == 0xE3069283


def test_iscsi_vectors():
    assert crc32c(bytes(32)) == 0x8A9136AA
    assert crc32c(b"\xff" * 32) == 0x62A8AB43
    assert crc32c(bytes(range(32))) == 0x46DD794E
    assert crc32c(bytes(range(31, -1, -1))) == 0x113FDB5C


def test_mask_by_hand():
    # rotate right by 15 gives 0x2507c60d, plus 0xa282ead8
    assert mask(0xE3069283) == 0xC78AB0E5
    assert masked_crc32c(b"123456789") == 0xC78AB0E5


def test_mask_of_empty_data():
    assert masked_crc32c(b"") == 0xA282EAD8


def test_incremental():
    assert crc32c(b"56789", crc32c(b"1234")) == 0xE3069283
