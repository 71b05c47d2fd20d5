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
crosses the block on the fabric clock in two register stages. The released block is one flat
level, ``chameleon_dcmp``, on ASAP7 at 900 ps, with two decoders and 26 SRAM macros. The
four-decoder derivative, with 44 SRAM macros, hardens each decoder as a tile under the top
``chameleon_dcmp4`` (section `Four-decoder derivative`_). The behavior at the ports is given
in the Chameleon-DCMP interface specification.

Units
=====

Each unit below is one module in its own file under ``rtl/``.

========================= ========= ============================================================
Module                    Instances Function
========================= ========= ============================================================
``chameleon_dcmp``        1         Top level, reset synchronizers
``dcmp_chunk_parser``     1         Ingress buffers, chunk headers, configuration, dispatch
``dcmp_decoder``          N         One decoder with its reset stages, clock gates and command
                                    crossing, the tile of the four-decoder derivative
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
three cycles never overruns it. From the fourth or fifth rising edge after ``core_rst_n``
rises until the core is reset again, ``s_axis_tready`` is high and the room flags follow
that rule.

A decoder is free when its front end holds no chunk, or when the front end has sent the last
command of its chunk and has received all of the chunk's input, of which it discards any
bytes not read, and, while three or more decoders are enabled, when in addition its window
is clear or the last chunk given to it is older than the last chunk given to every other
enabled decoder whose window is not clear. A window is clear once the last chunk given to
its decoder has been released or has left the window, that is, once the reorder buffer has
taken the chunk's last drained row or the chunk's result carries no data. Ages count from
the head of the release order. With two decoders enabled or one, a decoder held back by
the window rule would wait only for the other, whose front end takes the header itself once
free, so the rule is off there. The copy engine may still be finishing or
draining its window's chunk, and it takes the next chunk's commands behind that drain. The
window rule keeps a new chunk from waiting behind a younger chunk's drain, which would wait
for the release of every older chunk in the other decoders. A header is dispatched only to
a free enabled decoder, and only while fewer than 16 chunks are in flight. Framing errors take a sequence number when they are found and need no decoder.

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

Each decoder has one such interface, which crosses the boundary of ``dcmp_decoder`` with the
flow control of section `Tile boundary`_ in both configurations. Signals are in core_clk,
and the parser drives all but the ready and the credit. The descriptor fields and the
write bus are shared by all decoders, with a valid for each.

====================== ===== ======================================================================
Signal                 Width Meaning
====================== ===== ======================================================================
desc_valid             1     A chunk is dispatched to this decoder, one-cycle pulse
desc_ready             1     The decoder is free (registered level from the front end)
desc_seq               5     Sequence number
desc_tid               2     Context
desc_uncompressed      1     1 for chunk type 0x01
desc_length            17    Payload bytes, including the 4 CRC bytes
desc_offset            5     Byte offset of the payload in its first row
desc_crc_enable        1     Configuration in force at dispatch
desc_drop_errors       1     Configuration in force at dispatch
ib_wr_valid            1     One row of payload for the input buffer, sent against a credit
ib_wr_credit           1     One receive entry freed (pulse from the decoder)
ib_wr_data             256   The beat as received
ib_wr_bytes            6     Payload bytes of this chunk in this row (0 only with ib_wr_truncated)
ib_wr_truncated        1     The page ended inside the chunk and this is its last row
====================== ===== ======================================================================

A descriptor comes before the first row of its chunk, in the same cycle or earlier.

Front end to copy engine
------------------------

Commands pass two register stages inside ``dcmp_decoder`` in each direction. The command word
is given below.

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

Each decoder has one result channel and one drain channel, each sent against credits that
the reorder buffer returns (section `Tile boundary`_).

====================== ===== ======================================================================
Signal                 Width Meaning
====================== ===== ======================================================================
res_valid, res_credit  1, 1  Chunk result, and one result entry freed (pulse from the reorder buffer)
res_seq                5     Sequence number
res_tid                2     Context
res_length             17    Output bytes
res_cause              3     Error cause, 0 for none
res_has_data           1     Rows follow (no error, or a CRC error with drop_errors 0)
drain_valid            1     One window row
drain_credit           1     One row entry freed (pulse from the reorder buffer)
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
than 14 um. Each macro has a 2 um halo. A soft blockage over each macro and 10 um beyond
its edges keeps the placer's cells out of every channel, which then carries only wires
(Chameleon-DCMP keep-out record), and soft blockages keep them out of the column mouths.
Over the macros only M5 to M7 carry signals. The scripts find every macro by its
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

Four-decoder derivative
=======================

Levels
------

The derivative raises the decoder count to the planned four, with 44 SRAM macros. Four
decoders in one level gave 204,137 cells at the first synthesis (section `Size and decoder
count`_), nearly twice the 110,000 cells that one sign-off level fits on the implementation
machine. The decoder is therefore hardened as a tile, ``dcmp_decoder``, and placed four
times under the top ``chameleon_dcmp4``. The released two-decoder block stays one flat level
and is built from the same RTL.

The levels are given below. The cell and flop counts of the two new levels are the plan's
estimates, which the first synthesis of each level replaces.

==================== ====================== ============================================== ======== ======= ===========
Level                RTL top                Contents                                       Cells    Flops   Macros
==================== ====================== ============================================== ======== ======= ===========
``dcmp_decoder``     ``dcmp_decoder``       Reset stages and clock gates of one decoder,   47,000   8,900   9
                                            tag front end with its input buffer, command
                                            crossing, copy engine with its eight window
                                            banks, CRC lane
``chameleon_dcmp4``  ``chameleon_dcmp``,    Reset synchronizers and top reset stages,      46,000   12,400  8 and four
                     four decoders          chunk parser with its ingress buffers, reorder                  tiles
                                            buffer with its eight banks and crossbar,
                                            pass-through pipe, four tiles
``chameleon_dcmp``   ``chameleon_dcmp``,    Release 1.0, flat                              131,395  29,542  26
                     two decoders
==================== ====================== ============================================== ======== ======= ===========

The release's figures are those of its sign-off run (Chameleon-DCMP integration datasheet,
section Open items). A first synthesis of both levels, with the hierarchy kept and on RTL
that is not yet frozen, gave the tile 47,300 to 48,200 cells and 9,340 to 9,600 flops in two
runs, and the top's own logic 51,636 cells and 13,365 flops. That is 5 to 8% more flops than
planned at each level, which section `Scan chains of the levels`_ accounts for, and 12% more
cells at the top. The synthesis of the frozen RTL sets the figures. Each level has its own
sign-off configuration, which includes the specification's limits of its name. The tile is signed off whole first, and then the top,
which takes the tile as a macro with its abstract, its GDS and a timing model for each
corner. Project scripts cover what a hierarchy leaves to no single level: timing, skew and
drop over every level flat, the rule report over the whole block, and scan shift through
every chain.

Decoder count
-------------

``rtl/dcmp_pkg.sv`` reads the define ``DCMP_NUM_DECODERS`` into the localparam
``NUM_DECODERS``, with 2 when the define is absent, and the parameter ``NUM_DECODERS`` of
``chameleon_dcmp`` takes that value by default. The design description of the released
block (``design.json``) sets no define, so it has 2 decoders. The descriptions of the
derivative's top (``designs/chameleon_dcmp4.json``) and of the tile, whose bench is the
top's (``designs/dcmp_decoder.json``), set the define to 4.
The testbench takes the count from the same define, since it cannot read the parameter of
the block, and both counts run the whole bench. ``dcmp_decoder`` is one module with no
parameter that the top overrides, so one tile serves all four places
(``g_decoder[k].u_decoder``).

Tile boundary
-------------

Every tile input ends at a tile flip-flop, through at most an enable or a small mux, and
every tile output is driven straight from a tile flip-flop. No path crosses the tile
combinationally, and every path across the boundary is timed in two halves by the budgets
of section `Boundary timing`_. The top's ends of the same buses, the parser's outputs and the
reorder buffer's inputs, are also driven from and captured in flip-flops. A ready that would
have to cross the boundary and return within one cycle is replaced by credits or by a
registered ready, as the table below gives.

================== ============ ========================== ======= ========== =================================
Channel            Direction    Flow control               Entries Round trip Rate needed
================== ============ ========================== ======= ========== =================================
Descriptor         top to tile  Registered ready level,    1       3 cycles   One descriptor per chunk
                                ``desc_ready``
Input buffer write top to tile  Credits, ``ib_wr_credit``  2       4 cycles   One row in nine cycles at 2:1 and
                                                                              7 output bytes a cycle, one in two
                                                                              for literals
Result             tile to top  Credits, ``res_credit``    1       4 cycles   One per chunk
Drain              tile to top  Credits, ``drain_credit``  3       3 cycles   One window row a cycle
================== ============ ========================== ======= ========== =================================

The descriptor keeps a ready level because the parser may dispatch only to a front end that
is free (section `Ingress and dispatch`_). ``desc_ready`` comes from a tile flip-flop, and
the parser captures it in another. The parser treats a tile as busy in the cycle of a
descriptor and the cycle after it, in which the ready that it holds still shows the front
end's state before the descriptor arrived, so no second descriptor is sent to a tile whose
previous one is still held. The ready falls only behind a descriptor, so a ready that the
parser has seen high is still high when its descriptor arrives. Its receive entry is the
front end's register for the next chunk.

On a credit channel the receiver owns a buffer of D entries and the sender holds D credits
after reset. The sender sends a transfer, a one-cycle valid pulse, only while it holds a
credit, and each credit pulse from the receiver returns one credit when the receiver frees
an entry. A channel of round trip R (from a send to the return of its credit at the sender)
moves at most D / R transfers a cycle. With flip-flops at both ends, a transfer reaches the
receiver's port flip-flop in the cycle after it is sent, the receiver's credit flip-flop is
set at the earliest for the cycle in which the entry is freed, and the sender captures the
credit one cycle later and spends it in the next, so R is at least three cycles. The drain
must move one window row a cycle, because a decoder's next chunk writes its window behind
the drain of the last one and the release reads 32 bytes a cycle. Its credit is set for
exactly the cycle in which the reorder buffer takes a row, so R is three cycles and the
drain has three entries. The input buffer write has a round trip of four cycles. The
workload's chunks at 2:1 need about 3.5 bytes of input a cycle, but a chunk of long literals
or an uncompressed chunk takes up to 16, one row in two cycles, so the write has two
entries. The result needs one a chunk and has one entry. Each entry beyond these would cost
flip-flops (up to 263 for a row) against the scan chains of section `Scan chains of the
levels`_. The input buffer's entries are the front end's receive register and a spare
register, which replaces its skid register of release 1.0, the result's entry is the
reorder buffer's result register, and the drain's three entries are a row queue for each
decoder in the reorder buffer.

The depths were set from the testbench's workload run, whose figures are given below in
output bytes a cycle. Release 1.0's RTL, without the boundary, gives 12.888 at two decoders
and 26.046 at four. The figures are those of the RTL before the copy engine's window-bank
fix.

=============================== =============== ===============================================
Entries (row, result, drain)    Two decoders    Four decoders
=============================== =============== ===============================================
1, 1, 3                         12.766          25.761
2, 1, 3 (the RTL)               12.880          25.956
2, 1, 2                                         19.290, and the testbench's copy-run cycle
                                                bound fails
2, 1, 4                                         25.814
=============================== =============== ===============================================

With one row entry the decoders waited for their input buffer in 0.82% of their cycles,
against 0.26% with two. The Chameleon-DCMP interface specification, section Decoder tile, gives
what is seen at the tile's ports.

The room flags keep their meaning. They describe the parser's ingress buffers, and the
parser moves a beat out of an ingress buffer only in a step that sends it to a decoder
against a credit. A row that has no credit stays in its ingress buffer and lowers only its
own context's flag, exactly as a full input buffer did in release 1.0, so the longer path to
the tile changes when beats leave the ingress buffer but not what the flag promises.

The descriptor fields and the input buffer write bus are each one bus shared by the four
tiles at the top, with a valid for each tile, and at most one input buffer is written in a
cycle. The tile's clock, reset and test ports are ``core_clk`` (its only clock), the
synchronized core reset ``core_rst`` from the top's synchronizer, the reset pin
``core_rst_n`` for the scan bypass of the tile's six reset stages, ``scan_en``,
``scan_mode`` and five scan chains. The reset stages are the flip-flops at which the top's
reset wire ends, so the reset reaches the tile's logic in the same cycle as in release 1.0.
The descriptor's and the rows' receive registers, with their flags ``next_valid``,
``desc_ready`` and ``row_fresh``, are clocked ahead of the decoder's clock gate, and the gate
opens from those flags one cycle later, as the rest of the front end sees them. No tile input
therefore reaches a clock gate's enable. Release 1.0 took ``desc_valid`` and ``ib_wr_valid``
into the enable, which in the tile left an input about 70 ps after the gate's early clock
(section `Boundary timing`_).

Boundary timing
---------------

A path from a top register to a tile register, or back, has 900 ps, less 27 ps of setup
uncertainty, up to 60 ps of skew between the two registers (section `Clock tree of the
levels`_) and about 20 ps of OCV on the clock paths that the two registers do not share.
That leaves about 790 ps for data, which the plan divides into 480 ps outside the tile and
310 ps inside, for each input and each output in ``func``. The sum is 897 ps, so 3 ps are
left. The tile's budgets are the project's own and stand in the tile's sign-off
configuration. They count from the tile's mean clock arrival, so the tile's own timing
allows 900 - 27 - 480 = 393 ps inside, of which the plan keeps 83 ps for the skew and OCV
that only a flat timing sees. In ``shift`` every port of either level has 2.5 ns outside, as
at the top.

The 480 ps outside hold the top's register, its wire and the repeaters of the middle column.
The longest such wire, from the parser to an east tile, is about 300 um with repeaters every
tile width or less (section `Top floorplan`_), and fits. The 310 ps inside hold the tile's
wire from its pin to its port flip-flop and the flip-flop's setup, or its clock-to-output
and its wire to the pin. Each level passes its own timing against these budgets, and only a
flat timing of both levels, with each level's netlist and parasitics, shows a boundary path
whole. The project's flat timing script times every boundary path for setup and hold at the
slow and the fast corner in both modes.

The reset pin ``core_rst_n`` reaches a register beyond its synchronizer only through the
reset stages' scan bypass, at the top and in each tile, so only in scan mode. The block
allows that path one core period (0.9 ns) in every mode. In shift mode the period is
shared as 450 ps from the top's port to each tile's ``core_rst_n`` pin and 450 ps from that
pin to the tile's registers, and each level's shift constraints hold its half, since each
level's own constraints otherwise take the whole period and a flat timing then finds the
path the top's wire longer. In functional operation the pin reaches only the synchronizer,
within one core period.

Top floorplan
-------------

The derivative's content is 106,836 um2 of macros and about 35,000 um2 of cells, 141,836 um2
in all. The macros are given below.

=================== ===== ================ ================ ===============
Macro               Count Size (um)        Level            Area (um2)
=================== ===== ================ ================ ===============
fakeram7_256x256    32    33.25 x 84.00    tile, 8 each     89,376
fakeram7_64x256     4     33.25 x 46.80    tile, 1 each     6,224
fakeram_256x128     8     16.72 x 84.00    top              11,236
Total               44                                      106,836
=================== ===== ================ ================ ===============

The cell area is an estimate. The frozen netlist of release 1.0 takes 0.147 um2 a cell by
the cells' LEF sizes (19,300 um2 for 131,395 cells), which gives about 6,900 um2 for a tile
of 47,000 cells and about 6,800 um2 for the top's own 46,000, or 34,400 um2, rounded up to
35,000 um2 for the repeaters of the top's long wires. Starting utilization is counted over
every level's cells and macros against the top's core, as the flow counts it. At 61% the
core is 141,836 / 0.61 = 232,518 um2. At 1.6:1 its width is the square root of 1.6 times
that area, 609.9 um, and its height 381.2 um, so the core is about 610 x 381 um.

The layout of both levels at the present RTL counts 6,998 um2 of cells in a tile and
7,872 um2 in the top by their LEF sizes, 35,864 um2 in all. The tile needs 13.824 um more
width than planned (section `Tile floorplan`_), and the top's global route needs a middle
column of about 27.6 um, so the bands no longer fit in a 610 um core. The top's floorplan
script therefore fixes the core on the site and row grid at 632.880 x 386.100 um (1.639:1),
which the floorplan target check finds at about 58.4% over every level, against the
specification's 61% at 1.6:1. Both misses are listed in ``signoff/pending``. The outline joins the
limits at the derivative's RTL freeze.

The four tiles stand in two rows of two. The south row is placed ``R0`` and the north row
``MX``, so one tile serves all four places, every tile keeps the parser's interfaces west
and the reorder buffer's east, and the clock and test pins of both rows face a west-east channel in the middle. The
south row stands flush with the core's south edge and the north row flush with its north
edge, so two tiles of 176.032 um leave about 386.1 - 2 x 176.032 = 34.0 um for that channel
(33.9 um once the rows are on the reserved-track grid). Tiles 0 and 1 form the west
pair, next to the parser, with tile 0 in the north row, and tiles 2 and 3 form the east pair
in the same order. The regions from west to east are given below.

======================= =========== ============================================================
Region                  Width (um)  Contents
======================= =========== ============================================================
West band               40          Input and pass-through input pins, ingress buffers, parser,
                                    pass-through stage 1, the top's reset synchronizers
West tile pair          248.832     Tiles 0 (north, ``MX``) and 1 (south, ``R0``)
Middle column           27.648      Repeaters and pipeline registers of the top's buses, clock
                                    drops
East tile pair          248.832     Tiles 2 (north, ``MX``) and 3 (south, ``R0``)
East band               about 67.5  Reorder buffer with its banks and crossbar, release logic,
                                    output registers, pass-through stage 2, output pins
Total                   632.880
======================= =========== ============================================================

The plan's widths were 45 + 235 + 25 + 235 + 70 = 610 um. The middle column's width is
set by the power grid of section `Power grid of the levels`_. The east pair must stand a
whole number of steps of 15.36 um east of the west pair, the common period of the M9
straps of one rail (5.12 um), the reserved M7 tracks (0.256 um) and the M5 tracks
(0.048 um). At 18 steps, 276.48 um, the middle column is 27.648 um wide. At 17 steps
(12.288 um) the top's global route ended with 855 gcell edges short of free tracks beside
the west tiles' east edges, where the tiles' output pins and the top's wires into the east
tiles meet, and at 18 steps with 3, which detailed routing closed.

The east band holds the reorder buffer's eight banks in two columns of four, 4 x 84 um plus
halos, which the 386 um height allows. The columns face a crossbar channel of 16 um, even
banks west with their pins east and odd banks east with their pins west. Each column stands
as two banks flush with the south edge and two flush with the north edge, so that the break
between them faces the middle channel, and the channel's wires run straight on east at
their height. A gap of 8 um between the east tiles and the reorder buffer's west column
gives the east tiles' output wires room to climb from M4 to M6, since 4 um overflowed in
global routing. The gap, the two columns and the channel take 8 + 2 x 16.72 + 16 = 57.4
um, and the rest of the band, about 10 um, lies along the east edge with pass-through stage
2. The stream's output registers stand 15 um into the band at their pins' heights and are
held there, since the detailed placer's wire-length passes drew the side-band registers
back into the channel. The west band no longer holds the front ends, which moved into the
tiles, so 40 um (15,400 um2) hold the ingress buffers, the parser and stage 1.

The top can place no cell inside a tile. Its wires therefore run between repeaters in the
bands, the middle column and the channel, and no top wire runs more than one tile width
(249 um) between repeaters. A design whose tracks do not suffice (section `Tracks at the
west-east cuts`_) is changed at the tile's arrangement or its share of the tracks, not by
widening the channel, since a channel of 75 um would bring the starting utilization at 1.6:1
to about 49%.

Tile floorplan
--------------

A tile's eight window banks stand in four columns of two. A column is two banks of 84 um
with a gap of 0.576 um (twelve M4 tracks) between them, 168.576 um. With the 2 um halos, a
margin of 1.08 um at the die's edges for the pins, and a strip of about 5 um above the
columns for the clock, reset and test pins, it sets the tile's height of about 176 um. Each
bank's pin edge faces a channel inside the tile, as in release 1.0.

The tile's width follows from its use of area. Its macros take 8 x 2,793 + 1,556 = 23,900
um2 and its cells about 6,900 um2 (section `Top floorplan`_), 30,800 um2 in all. At about
75% of the tile's area this gives 30,800 / 0.75 / 176 = 233 um, rounded to 235 um. At that
width the routing did not hold (see below), so the tile is 248.832 x 176.032 um
(43,802 um2). The layout at the present RTL has 6,998 um2 of cells, 72.5% of the tile's
core.

The macros stand in five columns flush with the south edge of the core, as given below from
west to east. Columns B and C stand back to back, and D stands against the core's east
edge, since the east pins are on M6, which crosses it. Columns A and B face the west engine
channel of 24 um, and C and D the east engine channel of about 37.6 um.

========== ======================= =========== =============================
Column     Macros, south first     Pins face   Region in front of the pins
========== ======================= =========== =============================
Input      input buffer            east        front region, 18.1 um
A          banks 0 and 2           east        west engine channel
B          banks 4 and 6           west        west engine channel
C          banks 1 and 3           east        east engine channel
D          banks 5 and 7           west        east engine channel
========== ======================= =========== =============================

The even banks face the west engine channel and the odd banks the east one, because the
copy engine builds its read selects by bank parity behind kept nets (``even_word``,
``odd_word``, ``drain_even`` and ``drain_odd``). A copy read takes one even and one odd
bank, so each lane's select stays in one channel, and only the odd lane's word, the odd
drain word and the row write data cross between the channels, about 800 wires with their
controls. The south bank of each column stands mirrored about x, so that its read pins lie
along its north edge beside the north bank's, and the read pins of a channel span 74 um of
its height rather than 121 um. A mirrored bank is lifted by the part of an M4 pitch that
brings its pins back onto the M4 tracks. Every row beside a macro is at least 14 um long
between the halos. Cells are placed without regions, by their connections to the pins and
the macros.

The first routed arrangements held banks 0 to 3 west and 4 to 7 east, with the selects by
index, and the top's band across the middle of the tile. Their global routes ended with
150,000 to 200,000 tracks of overflow, with about 2,500 nets between the engine channels
over 1,387 M6 tracks. The parity split, the share of one track in eight and the mirrored
south banks brought this to 6 gcell edges over the adjusted capacity by one track, each
with free tracks. That margin did not last. A change of 192 cells in the RTL (the reset of
two front-end flags) took the global route at 235 um from 39 tracks over the adjusted
capacity to 20,888, with 40% of the die above what detailed routing can fill and the
global route's wire demand 15% up. With 6.912
um more in the east channel it ended at 30,551. With 13.824 um more in the east channel
every edge ended within its free tracks (424 tracks over the adjusted capacity at the end
of the stage), the wire demand fell by 12%, and M6 use over the tile fell from 51% to 38%.
The same width in the west channel ended with 2 edges short of tracks, and the share of
one track in four at the wider outline with 34,287 tracks over.

The outline is fixed on the kit's grids as 248.832 x 176.032 um. The width is 972 periods of
the reserved tracks (0.256 um) and 4,608 sites. The height is 2,750 M6 tracks of 0.064 um
with the grid's offset of 0.016 um at both edges, so the tile's M6 grid is symmetric about
its centre. Under ``MX`` track k of the tile maps to track 2,750 - k, which keeps index 3
modulo 4 at index 3 (section `Shared and reserved tracks over a tile`_).

The tile's pins are placed by interface, as given below in the tile's own coordinates. The
data flows west to east, so the parser's interfaces enter on the west edge and the reorder
buffer's leave on the east edge, and each interface keeps its ready or credit beside its
data, towards its peer. The north edge faces the middle channel in both orientations,
because ``MX`` turns it to the south.

====== ====== ======================================================================
Edge   Layer  Pins
====== ====== ======================================================================
West   M6     The descriptor and input buffer write interfaces, with ``desc_ready``
              and ``ib_wr_credit``, and ``scan_in[4:0]``
East   M6     The result and drain interfaces, with ``res_credit`` and
              ``drain_credit``, and ``scan_out[4:0]``
North  M5     ``core_clk``, ``core_rst``, ``core_rst_n``, ``scan_en`` and ``scan_mode``,
              within 10 um of the middle of the edge
South         None
====== ====== ======================================================================

The west and east pins are on M6, on the tile's own tracks. The tile's M6
grid is symmetric about its centre, so a pin on an M6 track of the tile lies on an M6 track
of the top in ``R0`` and ``MX`` alike. M4 pins cannot, because at a position that keeps the
reserved tracks the M4 grid of a mirrored tile falls half a pitch (0.024 um) off the top's,
and the layer allows no pin wide enough to reach both. The abstract opens M6 around each
pin, and a pin access check of the top's placement holds every tile pin to an access point.

Tracks at the west-east cuts
----------------------------

A tile is 176 um of macros high, so its copy engine must cross its own macro columns on M6
with the row write, the drain select and the joined read span, about 640 wires. The top in
turn must carry its west-east buses past the tiles. The traffic across each tile pair is
given below, as the plan estimated it before the tile's ports were fixed.

========================================================= ==================== ====================
Traffic west to east                                      Across the west pair Across the east pair
========================================================= ==================== ====================
Input buffer write bus and descriptors to the east tiles  345
Results and drains of the west tiles                                           576
Pass-through bus                                          544                  544
Total                                                     889                  1,120
========================================================= ==================== ====================

Counted from the tile's ports, with each interface on the edge towards its peer, the cuts
carry the wires given below.

============================================================ ==================== ====================
Wires west to east, from the ports                           Across the west pair Across the east pair
============================================================ ==================== ====================
Shared input buffer write bus and descriptor fields,         295
263 and 32 bits
Valids of the east tiles                                     4
Readies and write credits of the east tiles, to the parser   4
Results (29) and drains (258) of the west tiles                                   574
Result and drain credits of the west tiles                                        4
Scan inputs of the east tiles, scan outputs of the west      10                   10
tiles
Pass-through bus with its valid                              545                  545
Framing errors and the release pulse, parser to reorder      13                   13
buffer
The top's own scan chains, at most                           8                    8
Reset and test nets of the tiles, along the channel          4                    4
Total                                                        883                  1,158
============================================================ ==================== ====================

The capacity at a cut is given below. M4 has a track every 0.048 um and M6 every 0.064 um,
one M6 track in four is reserved, and 70% of the free tracks are taken as usable.

================================================== ============ ============== =======
Resource across one tile pair                      Free tracks  Usable at 70%  Owner
================================================== ============ ============== =======
Middle channel, 33.9 um, M4                        706          494            top
Middle channel, 33.9 um, M6                        397          278            top
Top's M6 share, one track in eight, in each tile   2 x 344      2 x 241        top
Tile's own M6 tracks, in each tile                 2 x 1,719    2 x 1,203      tile
================================================== ============ ============== =======

The top then has about 1,254 usable tracks across each tile pair, against 883 wires across
the west pair (70%) and 1,158 across the east pair (92%). The tile keeps about 1,203 usable M6 tracks against
its crossing of about 800 wires (67%). The figures are checked at the top's global routing,
by its overflow and by the project's count of the track use at each cut, and at the tile's
routing within its share.

Shared and reserved tracks over a tile
--------------------------------------

M6 and M7 over a tile are shared between the tile and the top by the rule below, and the
tile's abstract obstructs exactly the tile's share.

- The top owns the M6 and M7 tracks whose index in the tile's grid is 0 modulo 8, 344 M6
  and 459 M7 tracks over a tile, spread evenly over its whole height and width.
- The tile owns every other unreserved track, 1,719 M6 and 2,295 M7 tracks.
- The reserved tracks (index 3 modulo 4 of the kit's M6 and M7 grid) belong to neither. The
  tile obstructs them like every level and its abstract leaves them open, so the chip's
  routes pass over the tiles.

Under ``MX`` track k maps to track 2,750 - k, so the top's tracks over the north tile row
are those of index 6 modulo 8 of the tile's grid counted from the top's side, and not the
same tracks of the top's grid as over the south row. The abstract carries the open tracks
of each orientation, so the top's router needs nothing else. A band across the tile's middle
for the top, the first rule, left the tile 1,387 M6 tracks in two strips and its supply
straps out of the band, which the drop could not afford.

The top's west-east wires thus run in the middle channel and on its share of each tile row,
which they reach from the bands and the middle column. The tile's reserved tracks must stay
on the block's grid in both orientations. Because the tile's M6 grid is symmetric about its
centre and its width is a whole number of periods, it is enough that every tile's
lower-left corner stands at x and y multiples of 0.256 um from the top's die origin, in
``R0`` and ``MX`` alike. The tile's reserved tracks are then the top's reserved tracks, and
the channel's height takes up the rounding.

Clock tree of the levels
------------------------

``core_clk`` enters at the west edge at the channel. Its top trunk runs west to east along
the channel on M6, with M7 drops to the parser, to each tile's clock pin at the middle of
its north edge, and to the reorder buffer. The top's tree takes each tile clock pin as a
sink with the tile's insertion delay from the tile's timing model, so that the tile's
registers are balanced with the top's. Inside the tile the trunk runs on the tile's M6 and
M7 from its clock pin to its channels. The tile's models from its placement have an ideal
clock, with 0 ps of insertion delay, so the insertion delay that the top balances to is
first given by the tile's clock tree stage. ``fab_clk`` also enters at the west edge at the
channel and serves only the two pass-through stages and their two chains.

Skew is at most 60 ps over every register of every level, SRAM clock pins included. It is
shared as 30 ps inside a tile, over its registers and its nine SRAM clock pins from the
tile's clock pin, and 30 ps between the top's registers and SRAM pins and the tiles'
insertion points, counting each tile's mean register arrival. The sign-off command's skew of
a level counts only that level's registers, so a project script measures skew flat, with
every level's netlist and parasitics, against 60 ps.

Power grid of the levels
------------------------

The tile's grid has M1 and M2 followpins, M5 straps over its channels and macros, and M8
straps, which are its supply pins. It has no M9. A VDD and a VSS strap of M5 (0.12 um wide)
stand 0.512 um apart, and a VDD and a VSS strap of M8 (0.48 um) 1.024 um apart, each pair
every 3.072 um over the tile's whole width and height. Each M5 strap lies on an M7 track and
each M8 strap on an M6 track of index 5 modulo 8, so that every M5-M8 via lands on the
tile's own tracks, away from the top's (0) and the reserved ones (3 and 7). That is half the
flat block's strap density, because each M5-M8 via takes an M6 and an M7 track where it
lands and the tile has only M6 to cross its macro columns. The top adds M5 straps in its
bands, channel and middle column, M8 straps outside the tiles, and the M9 straps over the
whole core, which are the block's supply pins under the chip's bumps. The top's M9 straps
join the tiles' M8 straps where they cross them.

The 2% drop limit (14 mV at 0.70 V) is shared as 1.2% (8.4 mV) inside a tile and 0.8%
(5.6 mV) at the top, since the drops of the two levels add. Every macro is taken as active.
A tile's macros take 8 x 3 mW plus 1.5 mW, 25.5 mW, and the whole block's 32 x 3 mW plus
12 x 1.5 mW, 114 mW. The tile's analysis is fed only where the top's M9 straps cross its M8
straps of the same rail, so the drop along the tile's M8 is counted in the tile. All four
placements must see the same crossings, so the east tile pair stands a whole number of M9
periods of one rail (5.12 um) east of the west pair, as section `Top floorplan`_ sets it.
Mirroring in y leaves the crossings' x positions unchanged. The top's analysis runs from
the bumps to those crossings and the top's own cells, and a project script analyses the
whole grid flat against 2%.

Both the project's analysis and the sign-off command's drop check of the tile take the same
feed. The project's flat analysis lists the crossings (2,688 a rail, 49 M9 straps over the
tile's 56 M8 straps of the rail) and writes them as the feed points of the tile's sign-off configuration,
which therefore must be written again after any change of either level's grid or of the
tiles' places. The top's sign-off check is fed at its M9 pins.

The project's analysis takes the logic's power at the slow corner (0.63 V) from the timer's
vectorless estimate, with every clock gate open, and bounds the activity of every data net
to one transition a cycle of the core clock, since glitches are not counted, as in the
sign-off command's power. Without that bound the estimate adds the densities of both inputs
at every XOR gate and full adder. The CRC lane's trees then reach 52 transitions a cycle,
put 4.7 mW into about 150 um2 of each tile. M5 straps three times as dense still left that
spot at 13.2 mV in the tile alone, and twice as dense already left the tile's global route
2,426 gcell edges short of free tracks (run record Supply drop of the derivative).

The table below gives the drop in the project's analysis on the final layouts of both levels
at the frozen RTL.

=================== ============= ============= =======
Analysis            VDD           VSS           Share
=================== ============= ============= =======
Flat, every level   6.51 mV       6.43 mV       14 mV
Tile alone          4.69 mV       4.07 mV       8.4 mV
Top alone           4.52 mV       4.26 mV       5.6 mV
=================== ============= ============= =======

Scan chains of the levels
-------------------------

The block's ``scan_in`` and ``scan_out`` are 8 + 5 x ``NUM_DECODERS`` bits wide, 18 at two
decoders and 28 at four. The chains are given below. At two decoders this is the released
mapping, with 16 core chains on bits 15 to 0 and the fabric chains on bits 17 and 16.

=============================== ========== ======================================== ==================
Chains                          Clock      Top ports                                Flops a chain
=============================== ========== ======================================== ==================
Six core chains of the top      core_clk   ``scan_in[5:0]``                         about 1,885
Five chains of tile k           core_clk   ``scan_in[6 + 5k +: 5]``, to the tile's  about 1,780
                                           ``scan_in[4:0]``
Two fabric chains               fab_clk    The two highest bits                     545, as released
=============================== ========== ======================================== ==================

The flop counts of the core chains are the plan's estimates. ``scan_out`` uses the same bit
for each chain as ``scan_in``. No chain holds more than 2,000
flops, and no chain mixes clocks. A tile chain runs from a top port through the tile and
back to a top port, and the tile's five chains are stitched inside the tile, so the tile's
flops must fit 5 x 2,000 = 10,000 (the plan's 8,900 give 1,780 a chain). The top's core
flops, 12,400 less the 2 x 545 of the fabric chains, give 11,310 over six chains, 1,885 a
chain. When the top has more than 12,000 core flops, the rest is stitched into the top's
part of the tile chains, between a tile's ``scan_out`` and the top's port, up to 2,000 flops
a chain. The first layout gives this case. Its top has 12,271 core scan flops (13,365
flops less the 1,090 of the fabric chains and the four synchronizer stages, which are not
scan flops), 271 over its six chains. With a tile of 9,340 flops, five chains of 1,868, the
top's first placement stitches the rest onto the 20 tile chains and balances all 26 core
chains at 1,909 flops. The tile of the present RTL has 9,599 flops, chains of 1,919 and
1,920, which leaves 80 flops of room in each, 1,600 in all, for the 271. The RTL drives
``scan_out`` low, and each level's layout stitches its own chains.

Throughput of the derivative
----------------------------

At one tag a cycle and the fixed workload's 6.72 output bytes a tag (Chameleon-DCMP
workload, section Decoder counts), four decoders are bound to 4 x 6.72 = 26.9 bytes a cycle,
under the required 28, so the goal stays open with its figure and cause. The workload run
gives 25.956 bytes a cycle at four decoders on the RTL of the tile boundary. Release 1.0's
decoder cycle census counted 3.39% of decoder cycles in waits for a window bank that a row
write holds, more than the stall budget of 2.5% for every cause together. These waits are
removed in the copy engine before the testbench is frozen for the derivative, and the
bound on N of section `History and copy reads`_ is then counted again from the RTL.
