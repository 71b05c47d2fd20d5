# ----------------------------------------------------------------------------
# workload.py  Fixed text column workload for throughput runs
# ----------------------------------------------------------------------------

from model.encoder import CHUNK_BYTES, compress, frame_page

# ----------------------------------------------------------------------------
# Frozen parameters
# ----------------------------------------------------------------------------

SEED             = 0x2545F491
VOCABULARY_SIZE  = 1088
WORD_MIN_LENGTH  = 2
WORD_LENGTH_SPAN = 9
VALUE_MAX_WORDS  = 6
CHUNK_COUNT      = 16
CONTEXT_COUNT    = 4


class Xorshift32:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def vocabulary(rng, size=None):
    size = VOCABULARY_SIZE if size is None else size
    words = []
    for _ in range(size):
        length = WORD_MIN_LENGTH + rng.next() % WORD_LENGTH_SPAN
        words.append(bytes(0x61 + rng.next() % 26 for _ in range(length)))
    return words


def column(total_bytes=CHUNK_COUNT * CHUNK_BYTES, size=None):
    """Newline-terminated values of 1 to VALUE_MAX_WORDS space-separated words."""
    size = VOCABULARY_SIZE if size is None else size
    rng = Xorshift32(SEED)
    words = vocabulary(rng, size)
    out = bytearray()
    while len(out) < total_bytes:
        count = 1 + rng.next() % VALUE_MAX_WORDS
        for index in range(count):
            first = rng.next() % size
            second = rng.next() % size
            out += words[first * second // size]
            out.append(0x20 if index + 1 < count else 0x0A)
    return bytes(out[:total_bytes])


def chunks(size=None):
    data = column(size=size)
    return [data[k * CHUNK_BYTES:(k + 1) * CHUNK_BYTES] for k in range(CHUNK_COUNT)]


def pages(size=None):
    """Page of context c holds chunks c, c + 4, c + 8 and c + 12 in that order."""
    parts = chunks(size)
    return [frame_page(parts[c::CONTEXT_COUNT]) for c in range(CONTEXT_COUNT)]


def ratio(size=None):
    blocks = [len(compress(part)) for part in chunks(size)]
    return CHUNK_COUNT * CHUNK_BYTES / sum(blocks), blocks
