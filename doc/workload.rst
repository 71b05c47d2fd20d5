=========================
Chameleon-DCMP workload
=========================

.. sectnum::

Workload
========

The throughput of the block is measured on one fixed workload: a text column of
1,048,576 bytes, cut into 16 chunks of 65,536 bytes, compressed by a greedy Snappy
encoder and sent as four pages in four contexts. The generator, the encoder and the
framer below are defined exactly, so that the reference model (``model/workload.py``,
``model/encoder.py``) and the testbench's own generator and encoder produce the same bytes.
The parameters were set once, to a compression ratio of 2:1, and are frozen. They are
not tuned for decoder speed.

All arithmetic in this document is on unsigned 32-bit integers, with products and shifts
taken modulo 2^32, and ``/`` and ``%`` are unsigned integer division and remainder.

Generator
=========

Random numbers
--------------

Every random number comes from one xorshift32 generator. Its state starts at the seed and
each call updates it as below and returns the new state.

.. code-block:: text

   x = x ^ (x << 13)
   x = x ^ (x >> 17)
   x = x ^ (x << 5)

The vocabulary is drawn first and the column after it, from the same generator without a
new seed.

Parameters
----------

The generator's parameters are given in the table below.

==================== ============== ==========================================
Parameter            Value          Use
==================== ============== ==========================================
SEED                 0x2545f491     Initial state of the generator
VOCABULARY_SIZE      1088           Words in the vocabulary (V)
WORD_MIN_LENGTH      2              Shortest word
WORD_LENGTH_SPAN     9              Word lengths are 2 to 10
VALUE_MAX_WORDS      6              Words in one value, 1 to 6
CHUNK_COUNT          16             Chunks in the workload
CHUNK_BYTES          65,536         Uncompressed bytes in one chunk
CONTEXT_COUNT        4              Contexts, one page each
==================== ============== ==========================================

The vocabulary size is the one parameter that sets the ratio. It was chosen once, from a
sweep of 1,024 to 1,200 in steps of 16, as the value closest to 2:1. The other parameters
were fixed with the generator's structure before the sweep.

Vocabulary
----------

Word w, for w from 0 to V - 1, is drawn as follows. One call gives its length,
``WORD_MIN_LENGTH + r % WORD_LENGTH_SPAN``. Then one call for each letter, in order,
gives the letter ``0x61 + r % 26`` (``a`` to ``z``). Words may repeat.

Column
------

The column is a sequence of values, each ended by a newline (0x0a), as a column store
writes a string column in its plain encoding. One call gives the word count of a value,
``1 + r % VALUE_MAX_WORDS``. For each word two calls give ``a = r1 % V`` and ``b = r2 % V``,
and the word is ``vocabulary[(a * b) / V]``, which favors the low indices. Words in a value
are separated by one space (0x20), and the last word is followed by the newline. Values are
appended until the column holds at least 1,048,576 bytes, and the column is then cut to
exactly 1,048,576 bytes, so the last value is cut short.

Chunk k (0 to 15) is bytes ``65,536 k`` to ``65,536 k + 65,535`` of the column. Values
cross chunk boundaries. The column starts with the 64 bytes below (hexadecimal, first byte
first).

.. code-block:: text

   66686a637a697774206c626562756c6a77672076746a61667472206563717a64
   746f760a67666179756e667820616e71652062756c786c207a6e7a687a616c0a

This is the text ``fhjcziwt lbebuljwg vtjaftr ecqzdtov`` and ``gfayunfx anqe bulxl
znzhzal``, each followed by a newline.

Encoder
=======

Each chunk is compressed on its own into one Snappy block. The block starts with the
uncompressed length as a little-endian base-128 number (``0x80 0x80 0x04`` for 65,536),
followed by the tags.

Match search
------------

The encoder keeps a hash table of 2^14 signed entries, all set to -1 at the start of each
chunk. ``load32(p)`` is the little-endian 32-bit word of bytes p to p + 3 of the chunk, and
the hash is ``(load32(p) * 0x1e35a7bd) >> 18``. With n the chunk length, the search runs as
below, with p and the literal start s both starting at 0.

.. code-block:: text

   while p + 4 <= n
       h = hash(p)
       c = table[h]
       table[h] = p
       if c >= 0 and p - c <= 65535 and load32(c) == load32(p)
           if s < p
               emit literal of bytes s to p - 1
           len = 4
           while p + len < n and len < 64 and chunk[c + len] == chunk[p + len]
               len = len + 1
           emit copy with offset p - c and length len
           p = p + len
           s = p
       else
           p = p + 1
   if s < n
       emit literal of bytes s to n - 1

The table is written at every position that the loop examines. The positions inside a
copy are passed over and never entered. A copy is at most 64 bytes, and a longer repeat
goes on only where the search finds a match again at the position after the copy. A copy
may overlap its own output (offset below length) when the source repeats.

Tag encoding
------------

Each literal and copy is written as one tag. The tag forms are given in the table below,
where L is the literal length, c = L - 1, and the bytes are listed in order. Multi-byte
fields are little-endian.

=========================== ============== ====================================================
Tag                         Used when      Bytes
=========================== ============== ====================================================
Literal, short              c < 60         ``c << 2``, the L bytes
Literal, 1-byte length      60 <= c < 256  ``0xf0``, c, the L bytes
Literal, 2-byte length      256 <= c       ``0xf4``, c[7:0], c[15:8], the L bytes
Copy, 1-byte offset         len <= 11 and  ``0x01 | (len - 4) << 2 | offset[10:8] << 5``, offset[7:0]
                            offset < 2048
Copy, 2-byte offset         otherwise      ``0x02 | (len - 1) << 2``, offset[7:0], offset[15:8]
=========================== ============== ====================================================

The encoder never writes a copy with a 4-byte offset or a literal with a 3-byte or 4-byte
length, although the decoder accepts them.

Framer
======

A data chunk is a compressed chunk (type 0x00) when its Snappy block is shorter than the
uncompressed data, and an uncompressed chunk (type 0x01) otherwise. Its payload is the
masked CRC-32C of the uncompressed data (4 bytes, little-endian), followed by the block or
the data. A page is the stream identifier chunk ``ff 06 00 00 73 4e 61 50 70 59`` followed
by its data chunks. Every chunk of the workload is compressed.

The page of context c holds chunks c, c + 4, c + 8 and c + 12 in that order. Each page is
sent on its context as 32-byte beats, the page's byte 0 in byte 0 of its first beat. Every
beat carries 32 bytes except the last one of the page, which carries the rest and has
``s_axis_tlast`` set. The order in which the contexts' beats are interleaved is the
testbench's choice, within the room flags.

Expected figures
================

The compression ratio of a chunk is 65,536 divided by the length of its Snappy block,
counted from the first byte of the length preamble to the last byte of the last tag. The
chunk header and the 4 CRC bytes are not counted. The workload ratio is 1,048,576 divided
by the sum of the 16 block lengths.

The figures below were computed by the reference model. A generator or encoder that
differs in any detail shows a different block length or checksum.

===== ======= =========== ======== ================ ================
Chunk Context Block bytes Ratio    Masked CRC       CRC-32C of block
===== ======= =========== ======== ================ ================
0     0       32,737      2.0019   0xde2b0ffa       0xec62f3b9
1     1       32,676      2.0056   0xcf9dc1e7       0x5f981a91
2     2       32,968      1.9879   0xc50ce885       0xcc7a59fa
3     3       32,866      1.9940   0xb771ba1a       0xb47111b8
4     0       32,657      2.0068   0x7feab090       0x242844e8
5     1       32,669      2.0061   0x4400d92e       0x171fcabc
6     2       32,634      2.0082   0xb7eace7a       0x97f400a7
7     3       32,959      1.9884   0xd86dd783       0x0218df30
8     0       32,752      2.0010   0x77145cf0       0xab034b54
9     1       32,915      1.9911   0xd8b2de33       0x6b50f878
10    2       32,691      2.0047   0xc5727846       0x024d3ca4
11    3       32,786      1.9989   0x186ae613       0xa34579d1
12    0       32,807      1.9976   0xd224e63a       0xc8e71739
13    1       32,890      1.9926   0x4da4bdd3       0x0a38a4df
14    2       32,920      1.9908   0x8afeb17d       0x58a19c2b
15    3       32,661      2.0066   0x0770ccdf       0xeea153c5
===== ======= =========== ======== ================ ================

The 16 blocks hold 524,588 bytes, so the workload ratio is 1.9989, within 0.06% of 2:1.
Every chunk lies between 1.9879 and 2.0082. The four pages are 130,995, 131,192, 131,255
and 131,314 bytes long (contexts 0 to 3), stream identifier and chunk headers included.

Decoder counts
==============

The figures in this section are model estimates, counted by ``model/cycles.py`` on the 16
blocks of the workload before any decoder RTL exists. They follow the command rules of the
tag front end in the Chameleon-DCMP plan and leave out the stalls that only the RTL can
show (input buffer port turns, window bank conflicts with the drain, credit waits).

Counting rules
--------------

The model issues one command a cycle for one aligned 16-byte half-row of the output, as
described below.

- The tag loop decodes one tag a cycle into a queue of four tags. A tag decoded in cycle t
  can be used by a command from cycle t + 1 on. After a literal longer than 48 bytes the
  next tag is decoded only once the literal's commands have reached its last 48 bytes,
  because the next tag lies outside the 64-byte input window until then.
- A segment is the part of one tag in the command's half-row. A copy segment whose
  effective offset is smaller than that part is cut to the effective offset, which starts at
  the copy's offset o and doubles while twice its value is no more than the copy's bytes
  already produced plus o.
- The first segment continues the current tag, or starts the next tag when the current one
  has ended. A second segment is added only when the first one ends before the half-row
  does, the command starts no more than one new tag, and a copy's source bytes all precede
  the command's first byte. Otherwise the rest of the half-row goes to the next command.
- A copy segment for half-row h with offset o reads the window when
  ``(16 h - o) / 16 < h - 7``, and the history otherwise. A window read fetches the row of
  the segment's first source byte and the row after it. A segment whose source lies in the
  row pair of the previous read needs no fresh read. A command whose two segments both need
  a fresh read takes one extra cycle.
- Each chunk adds a chunk start and a chunk end command.

Figures
-------

The per-chunk counts are given in the table below. A piece is the part of one tag in one
half-row without the effective-offset cut.

===== ===== ====== ======== ======== ============ ============ ====== ===============
Chunk Tags  Pieces Segments Commands Window reads Double reads Cycles Bytes per cycle
===== ===== ====== ======== ======== ============ ============ ====== ===============
0     9,717 13,235 13,236   9,822    7,488        1            9,826  6.670
1     9,764 13,223 13,223   9,852    7,510        0            9,855  6.650
2     9,760 13,266 13,266   9,867    7,484        0            9,870  6.640
3     9,816 13,254 13,254   9,899    7,479        1            9,903  6.618
4     9,783 13,238 13,238   9,871    7,514        0            9,874  6.637
5     9,743 13,235 13,236   9,845    7,456        0            9,848  6.655
6     9,695 13,193 13,193   9,796    7,451        1            9,800  6.687
7     9,841 13,292 13,293   9,925    7,530        0            9,928  6.601
8     9,730 13,231 13,231   9,842    7,473        3            9,848  6.655
9     9,779 13,252 13,252   9,873    7,454        0            9,876  6.636
10    9,709 13,204 13,204   9,812    7,500        1            9,816  6.676
11    9,712 13,158 13,158   9,822    7,456        2            9,827  6.669
12    9,716 13,210 13,212   9,823    7,458        2            9,828  6.668
13    9,819 13,272 13,273   9,905    7,497        0            9,908  6.614
14    9,769 13,238 13,239   9,885    7,468        0            9,888  6.628
15    9,710 13,198 13,198   9,801    7,480        1            9,805  6.684
===== ===== ====== ======== ======== ============ ============ ====== ===============

The averages over the 16 chunks are given below.

========================== ========== ==================================================
Figure                     Value      Derivation
========================== ========== ==================================================
Tags per chunk             9,753.9    2,132 literals and 7,622 copies on average
Output bytes per tag       6.719      65,536 / 9,753.9
Literal bytes per chunk    9,551      mean literal 4.5 bytes, mean copy 7.3 bytes
Tags over 16 bytes         83         0.85% of tags
Pieces per chunk           13,231     1.36 pieces per tag
Commands per chunk         9,852.5    tags plus 99 for tags over 16 bytes and late sources
Double-read cycles         0.75       12 in the 16 chunks
Cycles per chunk           9,856.2    commands, double reads, start and end commands
Decoder bytes per cycle    6.649      65,536 / 9,856.2
Block bytes per cycle      26.60      4 x 6.649, below the 32-byte release ceiling
========================== ========== ==================================================

Findings
--------

The estimate falls short of the 7 bytes a cycle per decoder that the block's throughput
of 28 bytes a cycle (Chameleon-DCMP interface specification, section Throughput) needs
from four decoders. The tag loop decodes one tag a cycle and a command starts at most one
new tag, so a decoder never takes fewer cycles than the chunk has tags. On this workload
that bounds a decoder at 6.72 bytes a cycle and four decoders at 26.9, before any stall.
A budget of 7 bytes a cycle needs about 9,100 tags a chunk (7.2 bytes a tag), and the
frozen workload has 9,754. The shortfall comes from the workload and the one-tag-a-cycle
loop, not from the command rules, which add only 1% of cycles.

Back-to-back window copies cost almost nothing. About 7,480 copy segments of a chunk read
the window. A command starts at most one new tag, and its first segment, when it continues
a tag, finds its source in the row pair read for that tag's previous segment. A second
fresh read in the same command is needed only when that previous segment was served from
an older row pair and the continuation runs past it. This happened 12 times in the 16
chunks, fewer than one cycle in 10,000.

Overlapped copies are rare in this workload (13 in the 16 chunks), so the effective-offset
rule has no measurable effect on its rate. The directed copy cases exercise it instead.

The counts are reproduced by ``python3 -m model.cycles``.
