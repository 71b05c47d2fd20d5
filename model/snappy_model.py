# ----------------------------------------------------------------------------
# snappy_model.py  Port-level reference model of the decompressor
# ----------------------------------------------------------------------------

from model.crc32c import masked_crc32c

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CONTEXTS   = 4
BEAT_BYTES = 32

CAUSE_NONE          = 0
CAUSE_STREAM_ID     = 1
CAUSE_RESERVED_TYPE = 2
CAUSE_LENGTH        = 3
CAUSE_TRUNCATED     = 4
CAUSE_DECODE        = 5
CAUSE_CRC           = 6
CAUSE_CONFIG        = 7

TYPE_COMPRESSED   = 0x00
TYPE_UNCOMPRESSED = 0x01
TYPE_CONFIG       = 0x80
TYPE_PADDING      = 0xFE
TYPE_STREAM_ID    = 0xFF

STREAM_ID_BYTES = b"sNaPpY"

COMPRESSED_LENGTH   = (5, 76494)
UNCOMPRESSED_LENGTH = (5, 65540)
MAX_OUTPUT          = 65536

CONFIG_RESERVED = 0xFFFFF0FC


class DecodeFault(Exception):
    pass


class Truncated(Exception):
    pass


# ----------------------------------------------------------------------------
# Snappy block decoder
# ----------------------------------------------------------------------------

def decode_block(received, length):
    """Decode a Snappy block of `length` bytes of which `received` arrived.

    Returns (output, cause) with cause 0, 4 or 5. A fault is placed at the byte that
    shows it (a preamble byte, a tag byte or a literal's last length byte), so a fault
    shown before the page's end wins over the truncation.
    """
    received = bytes(received)
    available = len(received)
    position = 0
    out = bytearray()

    def take(count):
        nonlocal position
        if position + count > length:
            raise DecodeFault
        if position + count > available:
            raise Truncated
        field = received[position:position + count]
        position += count
        return field

    try:
        expected = 0
        for index in range(3):
            if position >= length:
                raise DecodeFault
            if position >= available:
                raise Truncated
            byte = received[position]
            position += 1
            expected |= (byte & 0x7F) << (7 * index)
            if not byte & 0x80:
                break
            if index == 2:
                raise DecodeFault
        if expected > MAX_OUTPUT:
            raise DecodeFault

        while position < length:
            if position >= available:
                raise Truncated
            tag = received[position]
            kind = tag & 3
            if kind == 0:
                code = tag >> 2
                if code < 60:
                    take(1)
                    count = code + 1
                else:
                    field = take(1 + code - 59)
                    count = int.from_bytes(field[1:], "little") + 1
                if position + count > length:
                    raise DecodeFault
                if len(out) + count > expected:
                    raise DecodeFault
                out += take(count)
                continue

            # the tag byte gives a copy's length, so its overflow comes
            # before the offset bytes
            count = 4 + ((tag >> 2) & 7) if kind == 1 else (tag >> 2) + 1
            if len(out) + count > expected:
                raise DecodeFault
            if kind == 1:
                field = take(2)
                offset = ((tag >> 5) << 8) | field[1]
            else:
                field = take(3 if kind == 2 else 5)
                offset = int.from_bytes(field[1:], "little")
            if offset == 0 or offset > len(out):
                raise DecodeFault
            start = len(out) - offset
            for index in range(count):
                out.append(out[start + index])

        if len(out) != expected:
            raise DecodeFault
    except DecodeFault:
        return None, CAUSE_DECODE
    except Truncated:
        return None, CAUSE_TRUNCATED
    return bytes(out), CAUSE_NONE


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Configuration:
    def __init__(self, num_decoders):
        self.num_decoders = num_decoders
        self.present = (1 << num_decoders) - 1
        self.crc_enable = 1
        self.drop_errors = 0
        self.decoder_mask = self.present

    def write(self, word):
        """Return the cause of one configuration word, storing it when it is good."""
        mask = (word >> 8) & 0xF & self.present
        if word & CONFIG_RESERVED or mask == 0:
            return CAUSE_CONFIG
        self.crc_enable = word & 1
        self.drop_errors = (word >> 1) & 1
        self.decoder_mask = mask
        return CAUSE_NONE


# ----------------------------------------------------------------------------
# Data chunks
# ----------------------------------------------------------------------------

def data_chunk_result(chunk_type, payload, length, crc_enable, drop_errors):
    """Output (data or None, cause) of a data chunk with `payload` of `length` received."""
    if len(payload) < 4:
        return None, CAUSE_TRUNCATED
    stored = int.from_bytes(payload[:4], "little")
    body = payload[4:]
    body_length = length - 4

    if chunk_type == TYPE_COMPRESSED:
        data, cause = decode_block(body, body_length)
    elif len(body) < body_length:
        data, cause = None, CAUSE_TRUNCATED
    else:
        data, cause = bytes(body), CAUSE_NONE
    if cause:
        return None, cause

    if crc_enable and masked_crc32c(data) != stored:
        return (None if drop_errors else data), CAUSE_CRC
    return data, CAUSE_NONE


# ----------------------------------------------------------------------------
# Per-context parser
# ----------------------------------------------------------------------------

class ContextParser:
    def __init__(self, block, context):
        self.block = block
        self.context = context
        self.output = []
        self.new_page()

    def new_page(self):
        self.buffer = bytearray()
        self.first_chunk = True
        self.drop_page = False
        self.skip = 0
        self.skip_reported = False
        self.pending = None

    def emit(self, data, cause):
        self.output.append((data, cause))

    def beat(self, data, last):
        self.buffer += data
        self.advance()
        if last:
            self.page_end()

    def advance(self):
        while True:
            if self.drop_page:
                self.buffer.clear()
                return
            if self.skip:
                count = min(self.skip, len(self.buffer))
                del self.buffer[:count]
                self.skip -= count
                if self.skip:
                    return
                continue
            if self.pending is None:
                if len(self.buffer) < 4:
                    return
                header = bytes(self.buffer[:4])
                del self.buffer[:4]
                self.header(header[0], int.from_bytes(header[1:], "little"))
                continue
            if len(self.buffer) < self.pending[1]:
                return
            length = self.pending[1]
            payload = bytes(self.buffer[:length])
            del self.buffer[:length]
            self.complete(payload)

    def start_skip(self, length, reported):
        self.skip = length
        self.skip_reported = reported

    def type_fault(self, chunk_type):
        """Cause that the type byte shows before the rest of the header, or 0."""
        if self.first_chunk and chunk_type != TYPE_STREAM_ID:
            return CAUSE_STREAM_ID
        if TYPE_UNCOMPRESSED < chunk_type < TYPE_CONFIG:
            return CAUSE_RESERVED_TYPE
        return CAUSE_NONE

    def header(self, chunk_type, length):
        if self.type_fault(chunk_type) == CAUSE_STREAM_ID:
            self.emit(None, CAUSE_STREAM_ID)
            self.drop_page = True
            return
        self.first_chunk = False

        if chunk_type == TYPE_STREAM_ID:
            if length != len(STREAM_ID_BYTES):
                self.emit(None, CAUSE_STREAM_ID)
                self.drop_page = True
                return
            self.pending = ("stream_id", length)
        elif chunk_type in (TYPE_COMPRESSED, TYPE_UNCOMPRESSED):
            least, greatest = (COMPRESSED_LENGTH if chunk_type == TYPE_COMPRESSED
                               else UNCOMPRESSED_LENGTH)
            if not least <= length <= greatest:
                self.emit(None, CAUSE_LENGTH)
                self.start_skip(length, True)
                return
            config = self.block.config
            slot = len(self.output)
            self.emit(None, None)
            self.pending = ("data", length, chunk_type, config.crc_enable,
                            config.drop_errors, slot)
        elif chunk_type < TYPE_CONFIG:
            self.emit(None, CAUSE_RESERVED_TYPE)
            self.start_skip(length, True)
        elif chunk_type == TYPE_CONFIG:
            if length != 4:
                self.emit(None, CAUSE_CONFIG)
                self.start_skip(length, True)
                return
            self.pending = ("config", length)
        else:
            self.start_skip(length, False)

    def complete(self, payload):
        kind = self.pending[0]
        if kind == "stream_id":
            if payload != STREAM_ID_BYTES:
                self.emit(None, CAUSE_STREAM_ID)
                self.drop_page = True
        elif kind == "config":
            cause = self.block.config.write(int.from_bytes(payload, "little"))
            if cause:
                self.emit(None, cause)
        else:
            _, length, chunk_type, crc_enable, drop_errors, slot = self.pending
            self.output[slot] = data_chunk_result(chunk_type, payload, length,
                                                  crc_enable, drop_errors)
        self.pending = None

    def page_end(self):
        if self.drop_page:
            pass
        elif self.skip:
            if not self.skip_reported:
                self.emit(None, CAUSE_TRUNCATED)
        elif self.pending is not None:
            if self.pending[0] == "data":
                _, length, chunk_type, crc_enable, drop_errors, slot = self.pending
                self.output[slot] = data_chunk_result(chunk_type, bytes(self.buffer),
                                                      length, crc_enable, drop_errors)
            elif self.pending[0] == "stream_id" and not STREAM_ID_BYTES.startswith(self.buffer):
                # wrong identifier byte before the page's end
                self.emit(None, CAUSE_STREAM_ID)
            else:
                self.emit(None, CAUSE_TRUNCATED)
        elif self.buffer:
            self.emit(None, self.type_fault(self.buffer[0]) or CAUSE_TRUNCATED)
        self.new_page()


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """Beats are taken in list order, so a configuration reaches other contexts at the
    point where its beat stands in the list."""

    def __init__(self, num_decoders=4):
        assert 2 <= num_decoders <= 4
        self.config = Configuration(num_decoders)
        self.contexts = [ContextParser(self, c) for c in range(CONTEXTS)]

    def beat(self, tid, data, last):
        assert 1 <= len(data) <= BEAT_BYTES
        assert last or len(data) == BEAT_BYTES
        self.contexts[tid].beat(bytes(data), last)

    def run(self, beats):
        for tid, data, last in beats:
            self.beat(tid, data, last)
        return self.outputs()

    def outputs(self):
        """Per context, the completed output chunks as (data or None, cause)."""
        result = []
        for parser in self.contexts:
            chunks = []
            for data, cause in parser.output:
                if cause is None:
                    break
                chunks.append((data, cause))
            result.append(chunks)
        return result


def run(beats, num_decoders=4):
    return Block(num_decoders).run(beats)


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def tuser(cause):
    return (cause << 1) | (1 if cause else 0)


def output_beats(chunks):
    """Output beats of one context as (data, keep_count, last, user)."""
    beats = []
    for data, cause in chunks:
        user = tuser(cause)
        if not data:
            beats.append((bytes(BEAT_BYTES), 0, 1, user))
            continue
        for start in range(0, len(data), BEAT_BYTES):
            piece = data[start:start + BEAT_BYTES]
            last = 1 if start + BEAT_BYTES >= len(data) else 0
            beats.append((piece.ljust(BEAT_BYTES, b"\0"), len(piece), last, user))
    return beats


def tkeep(keep_count):
    return (1 << keep_count) - 1


def page_beats(tid, page):
    """Input beats of one page on context `tid`."""
    beats = []
    for start in range(0, len(page), BEAT_BYTES):
        piece = page[start:start + BEAT_BYTES]
        beats.append((tid, piece, start + BEAT_BYTES >= len(page)))
    return beats
