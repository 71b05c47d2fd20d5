# ----------------------------------------------------------------------------
# cycles.py  Tag, piece and command counts of a Snappy block
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

HALF_ROW         = 16
ROW              = 32
HISTORY_HALVES   = 8
TAG_QUEUE        = 4
WINDOW_LOOKAHEAD = 48
CHUNK_COMMANDS   = 2


@dataclass
class Tag:
    copy: bool
    destination: int
    length: int
    offset: int = 0


@dataclass
class Counts:
    output_bytes: int = 0
    tags: int = 0
    literals: int = 0
    copies: int = 0
    pieces: int = 0
    segments: int = 0
    commands: int = 0
    window_reads: int = 0
    double_read_cycles: int = 0
    underrun_cycles: int = 0
    cycles: int = 0
    extra: dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# Tag list of a block
# ----------------------------------------------------------------------------

def block_tags(block):
    """Tags of a well-formed Snappy block with their output positions."""
    position = 0
    expected = 0
    for index in range(5):
        byte = block[position]
        position += 1
        expected |= (byte & 0x7F) << (7 * index)
        if not byte & 0x80:
            break

    tags = []
    produced = 0
    while position < len(block):
        tag = block[position]
        kind = tag & 3
        if kind == 0:
            code = tag >> 2
            if code < 60:
                count = code + 1
                position += 1
            else:
                extra = code - 59
                count = int.from_bytes(block[position + 1:position + 1 + extra], "little") + 1
                position += 1 + extra
            tags.append(Tag(False, produced, count))
            position += count
        else:
            if kind == 1:
                count = 4 + ((tag >> 2) & 7)
                offset = ((tag >> 5) << 8) | block[position + 1]
                position += 2
            elif kind == 2:
                count = (tag >> 2) + 1
                offset = int.from_bytes(block[position + 1:position + 3], "little")
                position += 3
            else:
                count = (tag >> 2) + 1
                offset = int.from_bytes(block[position + 1:position + 5], "little")
                position += 5
            tags.append(Tag(True, produced, count, offset))
        produced += count
    assert produced == expected
    return tags


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def effective_offset(offset, done):
    """Offset of a copy's next segment after `done` of its bytes were produced."""
    value = offset
    while 2 * value <= done + offset:
        value *= 2
    return value


def next_segment(tag, done):
    """(start, length, offset) of the tag's next segment, or None when the tag is done."""
    if done >= tag.length:
        return None
    start = tag.destination + done
    room = HALF_ROW - start % HALF_ROW
    length = min(room, tag.length - done)
    offset = 0
    if tag.copy:
        offset = effective_offset(tag.offset, done)
        length = min(length, offset)
    return start, length, offset


def pieces(tags):
    """Parts of tags that fall in one aligned half-row of the output."""
    total = 0
    for tag in tags:
        first = tag.destination // HALF_ROW
        last = (tag.destination + tag.length - 1) // HALF_ROW
        total += last - first + 1
    return total


# ----------------------------------------------------------------------------
# Command issue
# ----------------------------------------------------------------------------

class WindowReads:
    """Row pair kept by the copy engine after its last window read."""

    def __init__(self):
        self.rows = None

    def needs_window(self, start, offset):
        half = start // HALF_ROW
        source_half = (HALF_ROW * half - offset) // HALF_ROW
        return source_half < half - (HISTORY_HALVES - 1)

    def fresh(self, start, length, offset):
        first = (start - offset) // ROW
        last = (start - offset + length - 1) // ROW
        if self.rows is not None and self.rows <= first and last <= self.rows + 1:
            return False
        self.rows = first
        return True


def count_block(block):
    """Cycle count of one block under the front end's command rules."""
    tags = block_tags(block)
    counts = Counts()
    counts.tags = len(tags)
    counts.copies = sum(1 for tag in tags if tag.copy)
    counts.literals = counts.tags - counts.copies
    counts.output_bytes = sum(tag.length for tag in tags)
    counts.pieces = pieces(tags)

    window = WindowReads()
    decoded = 0
    ready_cycle = [0] * (len(tags) + 1)
    current = None
    done = 0
    cycle = 0
    next_decode = 0
    literal_gate = None

    # tag loop and command issue, one command per cycle
    while True:
        # tag decode into the queue, one per cycle
        queued = decoded - (current + 1 if current is not None else 0)
        if (decoded < len(tags) and queued < TAG_QUEUE and cycle >= next_decode
                and literal_gate is None):
            ready_cycle[decoded] = cycle + 1
            tag = tags[decoded]
            decoded += 1
            next_decode = cycle + 1
            if not tag.copy and tag.length > WINDOW_LOOKAHEAD:
                literal_gate = (decoded - 1, tag.length - WINDOW_LOOKAHEAD)

        if current is None or done >= tags[current].length:
            head = 0 if current is None else current + 1
            if head >= len(tags):
                break
            if head >= decoded or ready_cycle[head] > cycle:
                counts.underrun_cycles += 1
                cycle += 1
                continue
            current = head
            done = 0

        first = next_segment(tags[current], done)
        started_new = done == 0
        command_start = first[0]
        segment_list = [(current, first)]
        done += first[1]
        half_end = (command_start // HALF_ROW + 1) * HALF_ROW

        # second segment
        second_tag = current
        second_done = done
        if second_done >= tags[current].length:
            second_tag = current + 1
            second_done = 0
        if (first[0] + first[1] < half_end and second_tag < len(tags)
                and not (second_done == 0 and started_new)
                and (second_tag == current or
                     (second_tag < decoded and ready_cycle[second_tag] <= cycle))):
            second = next_segment(tags[second_tag], second_done)
            sources_ok = True
            if tags[second_tag].copy:
                sources_ok = second[0] - second[2] + second[1] <= command_start
            if sources_ok:
                segment_list.append((second_tag, second))
                current = second_tag
                done = second_done + second[1]
            else:
                counts.extra["second_source_late"] = counts.extra.get("second_source_late", 0) + 1

        # window reads
        fresh = 0
        for tag_index, segment in segment_list:
            tag = tags[tag_index]
            if tag.copy and window.needs_window(segment[0], segment[2]):
                if window.fresh(segment[0], segment[1], segment[2]):
                    fresh += 1
                    counts.window_reads += 1
        counts.segments += len(segment_list)
        counts.commands += 1
        cycle += 1
        if fresh == 2:
            counts.double_read_cycles += 1
            cycle += 1

        # literal longer than the input window
        if literal_gate is not None:
            gate_tag, gate_bytes = literal_gate
            if current > gate_tag or (current == gate_tag and done >= gate_bytes):
                literal_gate = None
                next_decode = max(next_decode, cycle)

    counts.cycles = cycle + CHUNK_COMMANDS
    return counts


# ----------------------------------------------------------------------------
# Workload report
# ----------------------------------------------------------------------------

def workload_report():
    from model import encoder, workload
    rows = [count_block(encoder.compress(part)) for part in workload.chunks()]
    chunk_count = len(rows)
    output = sum(row.output_bytes for row in rows)
    cycles_total = sum(row.cycles for row in rows)
    lines = ["chunk  tags  pieces  segments  commands  window_reads  double_reads  cycles  bytes_per_cycle"]
    for index, row in enumerate(rows):
        lines.append(f"{index:5d} {row.tags:5d} {row.pieces:7d} {row.segments:9d} {row.commands:9d}"
                     f" {row.window_reads:13d} {row.double_read_cycles:13d} {row.cycles:7d}"
                     f" {row.output_bytes / row.cycles:16.3f}")
    tags = sum(row.tags for row in rows)
    lines.append(f"tags_per_chunk        {tags / chunk_count:.1f}")
    lines.append(f"bytes_per_tag         {output / tags:.3f}")
    lines.append(f"pieces_per_chunk      {sum(row.pieces for row in rows) / chunk_count:.1f}")
    lines.append(f"commands_per_chunk    {sum(row.commands for row in rows) / chunk_count:.1f}")
    lines.append(f"cycles_per_chunk      {cycles_total / chunk_count:.1f}")
    lines.append(f"decoder_bytes_per_cycle {output / cycles_total:.3f}")
    lines.append(f"block_bytes_per_cycle   {min(32.0, 4 * output / cycles_total):.2f}")
    return "\n".join(lines)


if __name__ == "__main__":
    print(workload_report())
