=======================
Chameleon-DCMP plan
=======================

.. sectnum::

Design
======

Chameleon-DCMP is one decompression slice of a columnar database scan accelerator. It takes
Snappy framed streams in up to four contexts on a 256-bit AXI4-Stream at the west edge,
decodes each data chunk in one of ``NUM_DECODERS`` tag decoders, and releases the chunks in
order on a 256-bit AXI4-Stream at the east edge. A 544-bit bus of the neighboring slice
crosses the block on the fabric clock in two register stages. The block is one flat level,
``chameleon_dcmp``, on ASAP7 at 900 ps, with 44 SRAM macros. The behavior at the ports is
given in the Chameleon-DCMP interface specification.

Units
=====

Each unit below is one module in its own file under ``rtl/``.

========================= ========= ============================================================
Module                    Instances Function
========================= ========= ============================================================
``chameleon_dcmp``        1         Top level, reset synchronizers, command crossings
``dcmp_chunk_parser``     1         Ingress buffers, chunk headers, configuration, dispatch
``dcmp_tag_frontend``     N         Input buffer, input window, tag loop, command issue
``dcmp_copy_engine``      N         Command FIFO, window, history, merge, drain
``dcmp_crc32c_lane``      N         CRC-32C of the output and masked compare
``dcmp_reorder_buffer``   1         Pages, bank crossbar, in-order release, output stream
``dcmp_fabric_pipe``      1         Two register stages of the pass-through bus
``dcmp_sram_64x256``      N         Input buffer macro wrapper
``dcmp_sram_256x256``     8N        Window macro wrapper
``dcmp_sram_256x128``     8         Reorder buffer macro wrapper
``dcmp_clock_gate``       2N        Clock gate around the kit's integrated clock gate
``dcmp_sync2``            2         Two-flop reset synchronizer
``dcmp_reset_stage``      6N + 2    Registered core reset of one unit or clock gate
========================= ========= ============================================================

N is ``NUM_DECODERS``. Behavioral models of the three macros, with exactly the pins of their
LEF views, are in ``tb/models/``.

Data flow
=========

A beat enters the ingress buffer of its context. The chunk parser takes one step a cycle
from the head of one ingress buffer. A step reads one chunk header, or moves the payload of
the current chunk of that context into its decoder's input buffer, one beat at a time. A
data chunk header is dispatched when a decoder is free and a sequence number is available,
and it then takes the next sequence number. Otherwise it stays at the head of its ingress
buffer, its context's room flag falls, and the parser serves the other contexts.

The tag front end reads its input buffer into a 64-byte input window, decodes one tag a
cycle, and issues commands that describe the output 16 bytes at a time. The commands cross
to the copy engine through two register stages under credit control. The copy engine builds
the output in its 64 KiB window from literal bytes, from its history of the most recent
output, or from copy reads of the window. When the chunk is complete and its CRC is checked,
the engine drains the window into the reorder buffer, which releases the chunks in sequence
order.

Ingress and dispatch
====================

This section replaces the plan's queueing of a chunk behind a busy decoder. With the input
buffer of a busy decoder as the only place for a waiting chunk, a context could be left
without a decoder, and a seventeenth chunk in flight could stop the link.

Each context has an ingress buffer of four beats in flip-flops. Its room flag is high while
all four entries are free at the start of the cycle, so a sender with a latency of up to
three cycles never overruns it. ``s_axis_tready`` is high whenever the core is out of reset.

A decoder is free when it holds no chunk, or when its front end has read all of its
chunk's input and its copy engine has started the drain of that chunk. A header is
dispatched only to a free enabled decoder, and only while fewer than 16 chunks are in
flight. Framing errors take a sequence number when they are found and need no decoder.

A chunk whose header is dispatched is the only chunk in its decoder's input buffer. The
oldest chunk in flight therefore never waits for a younger one. Its decoder had no older
chunk left, its context's beats ahead of it have all been read, and the reorder buffer
always gives it a page.

Tag front end
=============

Input buffer
------------

The input buffer is one ``fakeram7_64x256`` macro, a ring of 64 rows of 32 bytes. The parser
writes whole beats. The first row of a chunk starts at the byte offset that the descriptor
gives, and the last row ends at the chunk's length. The front end reads rows into a 64-byte
input window with two rows prefetched. Its single port serves a waiting write and a waiting
read in turn.

Tag loop
--------

The tag loop is one cycle. From the input window it selects the tag byte at the tag pointer
and the four bytes after it, decodes the tag, and adds its header length, and for a literal
the literal's length, to the pointer. A literal longer than the input window holds stops
the tag loop until its bytes have been read out.

Commands
--------

The front end describes the output in commands, each for one aligned 16-byte half-row of
the output and for at most two segments of it. A segment is the part of one tag that falls
in the half-row. Literal bytes travel in the command at their output lanes. A copy segment
carries its offset. One command leaves each cycle, and a cycle can end one tag and start the
next. The rules below bound what one command holds.

- Every segment of a command lies in the command's half-row.
- A command holds at most two segments, and the first continues the previous command's tag
  or starts a new tag at the half-row's first free lane.
- A copy segment never reads its own bytes or a later command's: its offset is at least its
  length. A copy whose offset o is smaller than its length is sent with an effective offset,
  a multiple of o that starts at o and doubles once twice its value is no more than the
  bytes already produced by that copy plus o.
- The source bytes of a second segment precede the command's first byte.

Credits
-------

Every command is one transfer and takes one credit. The front end holds as many credits as
the copy engine's command FIFO has entries, and the FIFO is at least two entries deeper
than the credit loop, so the command path needs no combinational handshake across the die.

Copy engine
===========

Window
------

The window is eight ``fakeram7_256x256`` macros. Output byte a lies in row a[15:5], bank
row[2:0] and word row[10:3]. A row is written only when it is full or the chunk ends,
because the macros have no write mask. Each bank serves one access a cycle, in the order
row write, copy read, drain read.

History and copy reads
----------------------

The history holds the most recent output in eight aligned half-rows (128 bytes) of
flip-flops, including the half-row being filled. A copy segment for half-row h with offset o
needs source half-rows A = floor((16h - o) / 16) and A + 1. It is served from the history
when A is at least h - 7, and from one even and one odd window row otherwise. The engine
keeps the last two row pairs that it read in two lane register pairs, so that a later
segment whose source lies inside either pair needs no read. N, the largest count of output
bytes not yet readable from the window when a copy read is issued, is counted from the RTL
(48 bytes in the present pipeline), and every window read, and every byte of a kept pair,
must stay at least N + 16 bytes behind the newest output. With the history's reach of 112
bytes the kept pairs end at least 65 bytes behind, and an assertion in the RTL checks the
bound on every read.

A command whose two segments both need a fresh window read, the second outside the first's
pair, takes two cycles.

Drain
-----

When a chunk is complete and its CRC result is known, the engine sends a result to the
reorder buffer and then, if the chunk is delivered with data, drains its rows in order at
one row a cycle. The next chunk writes the window from address 0 behind the drain, and the
engine stalls if a row write would reach the lowest row not yet drained.

CRC lane
--------

The CRC lane takes each completed half-row of output (16 bytes) in one cycle and the last
partial half-row one byte a cycle. At the end of the chunk it compares the masked CRC with
the value stored in the chunk.

Reorder buffer
==============

The reorder buffer is eight ``fakeram_256x128`` macros, 2,048 rows of 16 bytes, bank row[2:0].
It is managed in 64 pages of 512 bytes, taken from a free list and linked in order for each
chunk. A window row is written as one row pair (two adjacent banks). The release reads one
row pair a cycle for the head chunk and sends it as one output beat.

The head chunk may take any free page. A later chunk may take a page only while more than
four pages are free. The release reads only rows already written, so the head chunk's
output can leave while it is still draining. Sequence numbers are 5 bits, with at most 16
chunks in flight.

Internal interfaces
===================

Parser to front end
-------------------

Each decoder has one such interface. Signals are in core_clk and the parser drives all but
the ready signals.

====================== ===== ======================================================================
Signal                 Width Meaning
====================== ===== ======================================================================
desc_valid             1     A chunk is dispatched to this decoder
desc_ready             1     The decoder is free (from the front end)
desc_seq               5     Sequence number
desc_tid               2     Context
desc_uncompressed      1     1 for chunk type 0x01
desc_length            17    Payload bytes, including the 4 CRC bytes
desc_offset            5     Byte offset of the payload in its first row
desc_crc_enable        1     Configuration in force at dispatch
desc_drop_errors       1     Configuration in force at dispatch
ib_wr_valid            1     One row of payload for the input buffer
ib_wr_ready            1     The row is taken (from the front end)
ib_wr_data             256   The beat as received
ib_wr_bytes            6     Payload bytes of this chunk in this row (0 only with ib_wr_truncated)
ib_wr_truncated        1     The page ended inside the chunk and this is its last row
====================== ===== ======================================================================

A descriptor comes before the first row of its chunk, in the same cycle or earlier.

Front end to copy engine
------------------------

Commands pass two register stages in the top level in each direction. The command word is
given below.

====================== ===== ======================================================================
Field                  Width Meaning
====================== ===== ======================================================================
kind                   2     0 data, 1 chunk start, 2 chunk end
half_row               12    Output half-row of a data command
first_lane             4     First lane of the first segment
split_lane             5     First lane of the second segment (equal to end_lane if none)
end_lane               5     Lane after the last segment
copy1, copy2           1, 1  Segment is a copy (else a literal)
offset1, offset2       16    Copy offsets
data                   128   Literal bytes at their lanes
====================== ===== ======================================================================

A chunk start command reuses the fields for the sequence number, context, uncompressed
length, CRC enable, drop policy and stored CRC. A chunk end command carries the front end's
cause (0, 4 or 5). Credits return as one pulse per freed FIFO entry.

Copy engine to reorder buffer
-----------------------------

Each decoder has one result channel and one drain channel.

====================== ===== ======================================================================
Signal                 Width Meaning
====================== ===== ======================================================================
res_valid, res_ready   1, 1  Chunk result
res_seq                5     Sequence number
res_tid                2     Context
res_length             17    Output bytes
res_cause              3     Error cause, 0 for none
res_has_data           1     Rows follow (no error, or a CRC error with drop_errors 0)
drain_valid            1     One window row
drain_ready            1     Taken by the reorder buffer
drain_data             256   Row data
drain_last             1     Last row of the chunk
====================== ===== ======================================================================

Parser to reorder buffer
------------------------

The parser reports framing errors on ``ferr_valid``, ``ferr_ready``, ``ferr_seq``,
``ferr_tid`` and ``ferr_cause``, which the reorder buffer stores as results without data.
The reorder buffer pulses ``seq_release`` once for each chunk whose last beat has left, and
the parser counts chunks in flight from it.

Clocks, resets and test
=======================

``core_clk`` (900 ps) clocks the parser, decoders and reorder buffer, and ``fab_clk``
(1,000 ps) clocks the fabric pipe. Each reset passes a ``dcmp_sync2`` and then acts as a
synchronous reset, since the scan flip-flops have no asynchronous reset. The fabric pipe
takes the fabric reset from its synchronizer directly.

The synchronized core reset then passes one more flip-flop, a ``dcmp_reset_stage`` for each
unit, so that the long wires from the synchronizer end at flip-flops and not at unit logic
or clock gate enables, and each stage has a whole cycle to reach its unit. The parser and
the reorder buffer have one stage each. Each decoder has six, for its front end, its
command crossing, its copy engine, its CRC lane and each of its two clock gates. Every
stage takes the same input on the ungated ``core_clk``, so all of them are asserted in the
same cycles, and the core reset acts on the logic one cycle later than the fabric reset
(Chameleon-DCMP interface specification, section Clocks and resets). The stages are scan
flip-flops. In ``scan_mode`` the synchronizers and the stages are bypassed, and the pin
drives every reset directly.

Each decoder and each CRC lane has a ``dcmp_clock_gate``. Its enable is the unit's activity
ORed with the output of the gate's own reset stage, so that every gated flip-flop sees its
reset, and its test enable is ``scan_en``.

Size and decoder count
======================

The first synthesis gave the cell counts below at the slow corner, with registers kept as
written (Chameleon-DCMP synthesis record). The plan had estimated about 97,000 cells at four
decoders.

============= ======== ======== =====================
NUM_DECODERS  Cells    Flops    Cell area (um2)
============= ======== ======== =====================
2             118,113  25,424   16,882
3             167,482  33,397   23,416
4             204,137  41,370   28,794
============= ======== ======== =====================

Two decoders come nearest the planned 85,000 cells, and only two fit the sign-off run on
the implementation machine (about 110,000 cells for one level on ASAP7), so the delivered
block has two decoders and 26 SRAM macros. A decoder (front end, copy engine and CRC lane)
costs about 39,600 cells, against 20,000 planned. Two decoders cannot reach the required
28 bytes a cycle, and one decoder that takes one tag a cycle cannot average 7 bytes a cycle
on the fixed workload (Chameleon-DCMP workload, section on decoder counts). Both stay open.

Floorplan
=========

The floorplan follows the data flow from west to east. Input and pass-through pins, the
ingress buffers, the parser and the front ends sit in the west band. The input buffers form
one column beside the first decoder tile, with their pins facing west. Each decoder tile
holds the eight window banks around a channel that holds the copy engine and its CRC lane,
the reorder buffer's eight banks stand around a channel with its crossbar, and the release
logic and the output registers sit in the east band.

The macro area of the delivered block is given below.

======================= ===== ================ ===============
Macro                   Count Size (um)        Area (um2)
======================= ===== ================ ===============
fakeram7_256x256        16    33.25 x 84.00    44,688
fakeram7_64x256         2     33.25 x 46.80    3,112
fakeram_256x128         8     16.72 x 84.00    11,236
Total                   26                     59,036
======================= ===== ================ ===============

The core is a rectangle at 1.6:1 with the long side west to east, sized for 61% starting
utilization counted as the flow counts it (cell and macro area over core area). With A the
synthesized cell area, the core area is (59,036 + A) / 0.61, its width is the square root of
1.6 times that area, and its height is the width over 1.6. Each is rounded up to whole sites
(0.054 um) and rows (0.27 um).

The outline was fixed at RTL freeze from the frozen netlist, whose cells take A = 19,299.7 um2
by their LEF sizes. The core area is then 128,419 um2, or 453.29 x 283.31 um, rounded up to
453.33 x 283.50 um (8,395 sites by 1,050 rows). A margin of 2.16 um on each side, eight rows,
holds the pins and the edge of the power grid, so the die is 457.65 x 287.82 um, or
131,721 um2. The flow takes these figures as set numbers (``CORE_AREA`` and ``DIE_AREA``),
so a later netlist keeps the outline and only its starting utilization moves. The floorplan
check allows 61 +/- 1.5%, and a netlist outside that band calls for a new outline.

A column of four 84 um macros does not fit that height, so each column holds as many as
fit below a 17 um north strip for the clock spine: (283.5 - 17) / 84 gives three. Each group
of eight banks has a west column (banks 0, 2 and 4, pins east), an east column (banks 1, 3
and 5, pins west), and a centre column of two in the middle of its channel (bank 6 facing
west, bank 7 above it facing east), so every pin edge opens onto the channel of its own
logic. The widths from west to east are given below.

========================= ============================= ==========
Region                    Width (um)                    x (um)
========================= ============================= ==========
West band                 what is left                  0 to 60.26
Input buffer column       33.25                         60.26 to 93.51
Decoder tile 0            3 x 33.25 + 2 x 14 = 127.75   93.53 to 221.28
Decoder tile 1            3 x 33.25 + 2 x 14 = 127.75   221.29 to 349.04
Reorder buffer            3 x 16.72 + 2 x 18 = 86.16    349.06 to 435.22
East band                 18                            435.23 to 453.22
========================= ============================= ==========

Macro columns are flush with the south core edge, so that no row beside a macro is shorter
than 14 um. Each macro has a halo, and soft blockages keep the placer out of the column
mouths. Over the macros only M5 to M7 carry signals. The scripts find every macro by its
hierarchy name and compute each position from the core's size. The reorder buffer's
channels are 18 um wide, because 12 um pushed about 2,000 of its flops into the east band
and overflowed M6 across its east column (Chameleon-DCMP routing record).

Clock tree
==========

Each clock enters at the north edge. Its trunk runs as a spine on M6 in the north strip with
M7 drops into the west band, each tile channel and the east band, and the leaf nets route
below M6. Skew is at most 60 ps over every sink of a clock, SRAM clock pins included, and the
SRAM pins sit at the early end of that window to ease hold at their inputs. The fabric tree
is balanced between stage 1 at the west edge and stage 2 at the east edge. Flip-flops and
clock buffers are LVT, and SLVT is used for at most 25% of cells.

Power grid and drop
===================

The supplies are VDD and VSS. The grid uses M1 and M2 followpins, M5 straps in the channels
and over the macros (joining the macros' M4 pins), and an M8 and M9 mesh whose M9 straps are
the block's supply pins. The drop limit is 2% of 0.70 V, 14 mV on each rail, with every
macro taken as active. The macro load of the delivered block is 16 x 3 mW plus 10 x 1.5 mW,
63 mW, to which the logic's power from the workload is added. Figures that rest on the
typical-only SRAM model are estimates.

The M9 straps run north to south, 1.5 um wide, each rail's straps 5.12 um apart over the
whole core height. A reserved-track period is four M6 or M7 tracks (0.256 um). The M5
straps stand six periods (1.54 um) apart, because the cell rails between straps eleven
periods apart gave 2.9% of drop in the flow's own analysis at global routing. Each M5
strap reaches M8 through a stack of single cuts, which must keep off the reserved tracks,
and with M8 straps 1.5 um wide at 20 periods these stacks carried most of the drop (2.09%
at the clock tree). The M8 straps are therefore 0.48 um wide, under the width from which
the wide-metal spacing applies, and stand six periods apart, which gave 1.34% on the same
database. The extra via stacks take M6 and M7 tracks, and global routing then ends with
39 gcell edges over the adjusted capacity by 40 tracks in all, each with free tracks.

The chip connects to the block through its supply bumps, which stand over the block in rows
50 um apart (the first at y = 19 um). Along each row VDD and VSS bumps alternate 25 um
apart, each row starting with the other rail, so each rail has a bump every 50 um along
its rows and 54 bumps over the block. Each bump has a 16 um pad that lands on the M9 straps
of its own rail beneath it, about three straps a pad. Both the sign-off command and the
flow's own drop analysis take this feed. The sign-off configuration feeds each covered
strap at three points under the pad, and the flow feeds the pad's square. Both files are
written by scripts/supply_feed.py from the final DEF. The two analyses still differ in
power and resistance: the sign-off command takes the workload's power at the typical
corner (0.70 V) and the kit's resistances, and the flow takes its own vectorless power at
the slow corner (0.63 V) and the platform's layer resistances, so the flow's figure is the
higher.

Manufacturability rules
=======================

The three rules are applied by scripts to the installed kit at build time.

- Every fourth M6 and M7 track across the block (track index 3 modulo 4 of the kit's grid)
  carries a routing obstruction and no power shape.
- Every master with five or more signal pins, found by query, gets one site of placement
  padding on each side before every legalization.
- Clock nets above the leaf level are constrained to M6 and M7.

A rule report on the routed database gives the shapes on reserved tracks, the padding
violations and the share of clock trunk length on M6 and M7.

Timing budgets
==============

The port budgets count from the mean clock arrival at the registers. The table below gives
what is left inside the block at 900 ps with 27 ps of setup uncertainty and at 1,000 ps with
30 ps.

================== ========= ========= ============================================================
Interface          Outside   Inside    Consequence
================== ========= ========= ============================================================
Input stream       405 ps    468 ps    Ingress registers at the west edge, one gate level of decode
Ready and room     315 ps    558 ps    Driven from registers at the west edge
Output stream      315 ps    558 ps    Driven from registers at the east edge
Output ready       405 ps    468 ps    Captured by registers at the east edge
Pass-through       500 ps    470 ps    Stage 1 at the west edge, stage 2 at the east edge
================== ========= ========= ============================================================

The pass-through wire from stage 1 to stage 2 crosses the whole core in one fabric cycle,
about 250 ps with repeaters in the channels. The command path from a front end in the west
band to its copy engine has two register stages, so each segment of it is well under one
core cycle.
