======================================
Chameleon-DCMP interface specification
======================================

.. sectnum::

Overview
========

Chameleon-DCMP decompresses column pages in the Snappy framing format. Pages arrive on a
256-bit AXI4-Stream input in up to four interleaved contexts. Each data chunk is decoded by
one of ``NUM_DECODERS`` tag decoders, 2 in the released block and 4 in the four-decoder
derivative (section `Decoder count`_), and the decoded chunks leave on a 256-bit AXI4-Stream
output in the order in which the block accepted their headers, each with
an error flag and cause. A 544-bit bus of the neighboring slice passes through the block in
two register stages on its own clock.

This document states what is seen at the ports of the block and of its decoder tile.
Internal structure and budgets are in the block's plan (Chameleon-DCMP plan). Figures that
verification needs are given once here.

Decoder count
=============

The decoder count is set at build time by the define ``DCMP_NUM_DECODERS``, which the
package ``dcmp_pkg`` reads into ``NUM_DECODERS``, with 2 when the define is absent. The
parameter ``NUM_DECODERS`` of ``chameleon_dcmp`` takes that value by default. The released
block ``chameleon_dcmp`` is built with 2, and the four-decoder derivative ``chameleon_dcmp4``
with 4, from the same RTL. A testbench must be built with the same define as the block,
since the count decides the scan port width and which decoder mask bits are present
(section `Configuration chunk`_). Apart from the scan ports, the ports of the two
configurations are the same.

Ports
=====

All ports are listed in the table below. Directions are as seen from the block.

================== ===== ===== =========== ================================================
Port               Dir   Width Clock       Description
================== ===== ===== =========== ================================================
core_clk           in    1                 Core clock, 900 ps
core_rst_n         in    1     async       Core reset, active low
fab_clk            in    1                 Fabric clock, 1,000 ps, asynchronous to core_clk
fab_rst_n          in    1     async       Fabric reset, active low
s_axis_tdata       in    256   core_clk    Input stream data, byte 0 in bits 7:0
s_axis_tkeep       in    32    core_clk    Input byte enables
s_axis_tlast       in    1     core_clk    Last beat of a page
s_axis_tid         in    2     core_clk    Context of the beat
s_axis_tvalid      in    1     core_clk    Input beat valid
s_axis_tready      out   1     core_clk    Input beat accepted
s_axis_room        out   4     core_clk    Room for four more beats, one bit per context
m_axis_tdata       out   256   core_clk    Output stream data, byte 0 in bits 7:0
m_axis_tkeep       out   32    core_clk    Output byte enables
m_axis_tlast       out   1     core_clk    Last beat of a chunk
m_axis_tid         out   2     core_clk    Context of the chunk
m_axis_tuser       out   4     core_clk    Bit 0 error flag, bits 3:1 error cause
m_axis_tvalid      out   1     core_clk    Output beat valid
m_axis_tready      in    1     core_clk    Output beat accepted
fab_in_data        in    544   fab_clk     Pass-through bus input
fab_in_valid       in    1     fab_clk     Pass-through bus input valid
fab_out_data       out   544   fab_clk     Pass-through bus output
fab_out_valid      out   1     fab_clk     Pass-through bus output valid
scan_en            in    1     both        Scan shift enable
scan_mode          in    1     both        Scan test mode
scan_in            in    8+5N  both        Scan chain inputs
scan_out           out   8+5N  both        Scan chain outputs
================== ===== ===== =========== ================================================

N is ``NUM_DECODERS``, so the scan ports are 18 bits wide at two decoders and 28 at four
(section `Scan chains`_). A beat is transferred on a rising edge of its clock where both
valid and ready are high.
In functional operation ``scan_en`` and ``scan_mode`` are 0. The scan chains are inserted
during implementation. In the RTL ``scan_out`` is driven low and ``scan_in`` is unused.

Input stream
============

Pages and contexts
------------------

A page is one complete framed stream. It starts with a stream identifier chunk and ends on
the beat that carries ``s_axis_tlast``. Each context (``s_axis_tid``) carries a sequence
of pages, and the beats of different contexts may be interleaved in any order. Bytes are
taken in the order of the beats of their context and, within a beat, from byte 0 upwards.

Every beat of a page carries 32 bytes (``s_axis_tkeep`` all ones) except the last, whose
enables must be contiguous from byte 0 and name at least one byte. Other enable patterns
are not allowed.

Room flags
----------

Each context has an ingress buffer of four beats. From the fourth or fifth rising edge
after ``core_rst_n`` rises until the core is reset again, ``s_axis_room[c]`` is high in a
cycle when context c's ingress buffer has four free entries at the start of that cycle. A sender
may send a beat of context c in cycle t only if ``s_axis_room[c]`` was high in cycle t - L,
where L is the sender's own fixed latency of 0 to 3 cycles. A sender that keeps this rule
never finds an ingress buffer full. The room flags alone bound the input rate of one
context, and no rate is guaranteed to it.

``s_axis_tready`` is high from the fourth or fifth rising edge after ``core_rst_n`` rises
until the core is reset again. A context whose
next chunk is waiting for a decoder or a sequence number holds its beats in its ingress
buffer and lowers only its own room flag, so it never stops the other contexts.

Framing
-------

Each chunk starts with a 4-byte header, one type byte followed by a 24-bit length in
little-endian order, and the length counts the bytes after the header. The table below
gives the action for each chunk type.

============ =========================== =====================================================
Type         Name                        Action
============ =========================== =====================================================
0xff         Stream identifier           Checked, then dropped
0x00         Compressed data             Dispatched to a decoder
0x01         Uncompressed data           Dispatched to a decoder
0x02 - 0x7f  Reserved, unskippable       Framing error, chunk skipped
0x80         Configuration               Applied, then dropped
0x81 - 0xfd  Skippable                   Dropped
0xfe         Padding                     Dropped
============ =========================== =====================================================

A stream identifier chunk has a length of 6 and the bytes ``sNaPpY``. It must be the first
chunk of a page, and it may be repeated later in the page.

A data chunk's payload starts with the masked CRC-32C of its uncompressed data (4 bytes,
little-endian). The rest is a Snappy block (compressed chunk) or the data itself
(uncompressed chunk). The masked CRC is ``((crc >> 15) | (crc << 17)) + 0xa282ead8`` over 32
bits, where crc is the CRC-32C (Castagnoli polynomial 0x1edc6f41, reflected, initial value
and final XOR 0xffffffff) of the uncompressed data.

The lengths that are accepted are given in the table below. A chunk outside them is a framing
error.

===================== ============= ==============
Chunk                 Least length  Greatest length
===================== ============= ==============
Compressed data       5             76,494
Uncompressed data     5             65,540
Configuration         4             4
Stream identifier     6             6
===================== ============= ==============

Configuration chunk
-------------------

The configuration chunk carries one 32-bit little-endian word. Its fields are given below.

======== ====================== =========================================================
Bits     Field                  Meaning
======== ====================== =========================================================
0        crc_enable             1 compares each data chunk's CRC, 0 skips the compare
1        drop_errors            0 delivers a chunk with a CRC error with its flag, 1 drops it
7:2      reserved               Must be 0
11:8     decoder_mask           Decoders that may take chunks, bit d for decoder d
31:12    reserved               Must be 0
======== ====================== =========================================================

A word with a reserved bit set, a mask that names none of the present decoders, or a chunk
whose length is not 4 is a framing error with cause 7, and it leaves the configuration
unchanged. Otherwise all three fields are stored, with only the mask bits of present
decoders kept. After a core reset ``crc_enable`` is 1, ``drop_errors`` is 0 and every
present decoder is enabled.

A configuration applies to every data chunk whose header is dispatched after the
configuration chunk is read. Within one context this is every later chunk. Between
contexts the order in which headers are read is free, so a sender that needs a
configuration to apply to another context's chunks must wait until the configuration's
context has been read up to that point (for example by waiting for the release of a chunk
that follows the configuration in that context). A chunk keeps the ``crc_enable`` and ``drop_errors`` that were in
force when it was dispatched, and a decoder that is disabled finishes its current chunk.

Output stream
=============

Chunks and beats
----------------

Each data chunk and each framing error leaves as one output chunk. An output chunk is a
sequence of beats ending with ``m_axis_tlast``. ``m_axis_tid`` is the context of the chunk,
and ``m_axis_tuser`` is the same on every beat of it. The beats of one output chunk are
contiguous on the stream.

A chunk with data is sent in 32-byte beats, byte 0 of the chunk in bits 7:0 of the first
beat. Every beat has all 32 enables set except the last, whose enables are contiguous from
byte 0. A chunk without data is one beat with ``m_axis_tkeep`` zero and
``m_axis_tlast`` high, and its ``m_axis_tdata`` is not defined.

A data chunk with no error and no bytes (a Snappy block of length 0) is one beat without
data and with ``m_axis_tuser`` zero.

Order
-----

Output chunks leave in the order in which the block read their headers. Within one context
this is the order of the chunks in its pages. Between contexts the order is free, and a
testbench should check each context's chunks in order and every chunk once. A context that
pauses inside a data chunk keeps that chunk's decoder, and every chunk read after it waits
for it.

Backpressure on ``m_axis_tready`` holds the output beat and everything behind it. The input
keeps flowing until the block's buffers are full, or until the next header waits for a
decoder, which then lowers the room flags.

Error causes
------------

Bit 0 of ``m_axis_tuser`` is set when bits 3:1 hold a cause other than 0. The causes are
given in the table below.

====== ================= ============================================================================
Cause  Name              Condition
====== ================= ============================================================================
0      none              No error
1      stream_id         The first chunk of a page is not a stream identifier, or an identifier has a
                         length other than 6 or other bytes than ``sNaPpY``
2      reserved_type     A chunk of type 0x02 to 0x7f
3      length            A data chunk whose length is outside the accepted range
4      truncated         The page ends (``s_axis_tlast``) inside a chunk or a header
5      decode            The Snappy block is malformed, as listed below
6      crc               ``crc_enable`` is 1 and the masked CRC of the output differs from the stored one
7      config            A configuration chunk with a bad length or word
====== ================= ============================================================================

A Snappy block is malformed (cause 5) when any of the following holds.

- Its preamble (the uncompressed length, a little-endian base-128 number) has more than three
  bytes, does not end inside the chunk, or gives more than 65,536.
- A tag or the bytes that it needs run past the end of the chunk.
- A copy has an offset of 0 or an offset greater than the number of bytes already produced.
- The tags produce more bytes than the preamble gives, or the chunk ends with fewer.

When a chunk has several faults, the first one in the order of the chunk's bytes gives the
cause. A decode fault is placed at the byte that shows it (a preamble byte, a tag byte or a
literal's last length byte), so a tag that declares bytes past the chunk's end is cause 5
even when the page then ends before the chunk does. A copy's offset fault is placed at its
last offset byte. A framing fault is placed at the first
byte that shows it in the same way. A header cut by the page's end is thus cause 1 when it
begins the page with a type byte other than 0xff, and cause 2 when its type byte is 0x02 to
0x7f. A header's length is judged once its last byte has arrived, so any other header cut by
the page's end is cause 4. A stream identifier whose payload byte differs from ``sNaPpY``
is cause 1 at that byte, so a page that ends later inside the same payload gives cause 1,
not 4. A configuration word is judged as one word once its fourth byte has arrived, so a
word that the page's end cuts is cause 4 whatever its arrived bytes hold, and the
configuration is unchanged. A CRC compare is made only for a chunk without any other fault.

Error policy
------------

A chunk with cause 6 (crc) is delivered with all its data and its flag when ``drop_errors``
is 0, and as one beat without data when it is 1. A chunk with any other cause is always one
beat without data. A chunk of cause 6 whose block holds no bytes is one beat without data in
either case.

Actions after errors
--------------------

Each framing error takes its place in the output order as described above. After the
error the block continues as follows.

====== ===========================================================================================
Cause  Continuation
====== ===========================================================================================
1      The rest of the page, up to and including its ``s_axis_tlast`` beat, is dropped
2      The chunk's length is skipped and parsing continues with the next chunk
3      The chunk's length is skipped and parsing continues with the next chunk
4      The next beat of the context starts a new page
7      Parsing continues with the next chunk
====== ===========================================================================================

A chunk of cause 5 or 6 has already used its full length, and parsing continues with the
next chunk. A decoder that finds a fault reads and discards the rest of the chunk's payload.

One input chunk gives at most one output chunk. A chunk already reported with cause 2, 3 or
7 at its header that the page's end then cuts gives no second error. Any other chunk, of any type, that the
page's end cuts after its header has begun is reported with cause 4.

Limits
------

At most 16 output chunks are in flight, counted from the reading of their headers to the
last beat of their output. A header that would be the seventeenth waits in its ingress
buffer. Only a header that gives an output chunk waits. Other headers are read, and an
error found later in their chunk waits for a sequence number like a header. A data chunk's output holds at most 65,536 bytes.

Shared resources
================

Requests meet on the resources listed in the table below. For each one the table gives the
outcome or states that the order is free. None of them changes the output, only its timing.

===================================== ================================= ===========================================================================
Resource                              Requests                          Outcome
===================================== ================================= ===========================================================================
Chunk parser                          Beats waiting in several contexts The contexts are served in turn, one step a cycle, skipping a context whose
                                                                        head waits for a decoder or a sequence number
Decoders                              A header and several free         The lowest-numbered free enabled decoder takes it. A decoder is free when its
                                      decoders                          front end holds no chunk or has all of its chunk's input and, while three or
                                                                        more decoders are enabled, its window is clear or its last chunk is older
                                                                        than that of every other enabled decoder whose window is not clear. A window
                                                                        is clear once its last chunk has been released, has been drained whole, or
                                                                        has a result without data
Sequence numbers                      Headers of several contexts       Given in the order in which headers are read, one a cycle
Input buffer port (one per decoder)   Parser write and front-end read   Taken in turn when both wait; neither waits more than one cycle
Window bank (eight per decoder)       Row write, copy read, drain read  Copy read first, then the row write, which waits one cycle in a hold register
                                                                        and then goes ahead of every read, and the drain read last
Reorder buffer bank pair              Release read, decoder drains      Release first, then the drains in turn
Reorder buffer pages                  Head chunk and later chunks       The head chunk may take any free page; a later chunk only while more than
                                                                        four pages are free
===================================== ================================= ===========================================================================

Clocks and resets
=================

The two clocks have no path between them. Either clock may stop while the other domain
runs. Each reset input is asynchronous and is brought
into its clock by two flip-flops. The core reset then passes one more register beside each
unit, so it acts on the logic from the third or fourth rising edge after it changes, and the
fabric reset from the second or third.

The minimum length of each reset is given below, in cycles of its own clock with the clock
running.

=========== ================ ==============================================================
Reset       Minimum length   What it clears
=========== ================ ==============================================================
core_rst_n  8 core_clk       Ingress buffers, parser, decoders, reorder buffer, configuration
fab_rst_n   8 fab_clk        Pass-through valid stages
=========== ================ ==============================================================

Core reset
----------

While the core is in reset, ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are
low. These outputs fall at the third or fourth rising edge after ``core_rst_n`` falls, the
edge at which the reset reaches the units, so no transfer completes at an edge at which the
logic behind a port is in reset. With ``scan_mode`` high they fall with the pin.
``s_axis_tready`` and ``s_axis_room`` are high again from the fourth or fifth rising edge
after ``core_rst_n`` rises. Every chunk in flight is lost, and an output chunk
in progress ends without ``m_axis_tlast``. The SRAM contents are not cleared and are not
read before they are written again. After the reset every context starts a new page, and
the configuration is the reset value. The fabric pipe keeps running.

Fabric reset
------------

While the fabric domain is in reset, ``fab_out_valid`` is low. It falls within three
fab_clk cycles after ``fab_rst_n`` falls, and it repeats ``fab_in_valid`` again from the
fourth or fifth fab_clk rising edge after ``fab_rst_n`` rises. The core keeps running.

Pass-through bus
================

``fab_out_data`` and ``fab_out_valid`` repeat ``fab_in_data`` and ``fab_in_valid`` two
fab_clk cycles later. The data stages are not reset, and ``fab_out_data`` is not defined
while ``fab_out_valid`` is low.

Scan chains
===========

Every flip-flop of the block but the four synchronizer stages is on a scan chain, and no
chain mixes the clocks. ``scan_in[i]`` starts the chain that ``scan_out[i]`` ends. The
chains are given below, with N the decoder count and k a decoder from 0 to N - 1.

====================== ========== ===================================================================
Bits                   Clock      Chains
====================== ========== ===================================================================
5 to 0                 core_clk   Six chains of the core flip-flops outside the decoders
6 + 5k + 4 to 6 + 5k   core_clk   Five chains of decoder k, through the tile's ``scan_in[4:0]`` and
                                  ``scan_out[4:0]`` in the four-decoder derivative
6 + 5N + 1 to 6 + 5N   fab_clk    Two chains of the fabric flip-flops
====================== ========== ===================================================================

At two decoders the core chains are bits 15 to 0 and the fabric chains bits 17 and 16, the
mapping of release 1.0, whose sixteen core chains are stitched by location over all its core
flip-flops. At four decoders the core chains are bits 25 to 0 and the fabric chains bits 27
and 26. No chain holds more than 2,000 flip-flops, so a full load takes at most 2,000 shift
cycles, 20 us at 100 MHz. In shift ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
10 ns. The length and polarity of each chain follow from the layout and are given with it.

Latency
=======

No latency through the block is specified. The registers at the boundary of the decoder
tile (section `Decoder tile`_) change nothing else at the block's ports. The order of the
chunks, their error causes, the room flags (section `Room flags`_) and the reset timing
(section `Clocks and resets`_) are the same at both decoder counts and the same as in
release 1.0. The boundary adds a few cycles to each chunk's path, at the descriptor's ready,
at the input buffer's receive entries and at the reorder buffer's entries, against the
several thousand cycles in which a decoder decodes a 64 KiB chunk. On the workload it costs
0.06% of the output at two decoders, 12.880 against 12.888 bytes a cycle. The added cycles
for each chunk have not been measured.

Throughput
==========

The block's output is bounded by one 32-byte beat a cycle. On the workload of the plan
(64 KiB chunks compressed 2:1, four contexts, ``m_axis_tready`` high) it must average at
least 28 bytes a cycle, counted from the last beat of the fourth released chunk to the last
beat of the last chunk.

Decoder tile
============

Tile ports
----------

In the four-decoder derivative each decoder is the hardened tile ``dcmp_decoder``, placed
four times as ``g_decoder[k].u_decoder``. The released block holds the same module, flat.
This section states what is seen at the tile's ports. The testbench reaches the tile only
through the block's ports, so the tile's channel rules below are held by the RTL's own
assertions, which run in every testbench run, and the tile's own sign-off times its
ports. The ports are listed below, with directions as seen from the tile. Every port but
the asynchronous ``core_rst_n`` is in core_clk.

=================== ===== ===== ===== =========================================================
Port                Dir   Width Edge  Description
=================== ===== ===== ===== =========================================================
core_clk            in    1     north Core clock, the tile's only clock
core_rst            in    1     north Synchronized core reset from the top, active high
core_rst_n          in    1     north Core reset pin, for the scan bypass of the reset stages
scan_en             in    1     north Scan shift enable
scan_mode           in    1     north Scan test mode
scan_in             in    5     west  Inputs of the tile's five chains
scan_out            out   5     east  Outputs of the tile's five chains, driven low in the RTL
desc_valid          in    1     west  A descriptor for this tile, one-cycle pulse
desc_seq            in    5     west  Sequence number
desc_tid            in    2     west  Context
desc_uncompressed   in    1     west  1 for chunk type 0x01
desc_length         in    17    west  Payload bytes, including the 4 CRC bytes
desc_offset         in    5     west  Byte offset of the payload in its first row
desc_crc_enable     in    1     west  Configuration in force at dispatch
desc_drop_errors    in    1     west  Configuration in force at dispatch
desc_ready          out   1     west  The tile can take a descriptor, registered level
ib_wr_valid         in    1     west  A row for this tile's input buffer, one-cycle pulse
ib_wr_data          in    256   west  The row as received, byte 0 in bits 7:0
ib_wr_bytes         in    6     west  Payload bytes of the chunk in this row (0 only with
                                      ib_wr_truncated)
ib_wr_truncated     in    1     west  The page ended inside the chunk and this is its last row
ib_wr_credit        out   1     west  One input buffer receive entry freed, one-cycle pulse
res_valid           out   1     east  A chunk result, one-cycle pulse
res_seq             out   5     east  Sequence number
res_tid             out   2     east  Context
res_length          out   17    east  Output bytes
res_cause           out   3     east  Error cause, 0 for none (section `Error causes`_)
res_has_data        out   1     east  The chunk's rows follow on the drain channel
res_credit          in    1     east  One result entry freed at the reorder buffer, one-cycle
                                      pulse
drain_valid         out   1     east  One window row, one-cycle pulse
drain_data          out   256   east  Row data, byte 0 in bits 7:0
drain_last          out   1     east  Last row of the chunk
drain_credit        in    1     east  One row entry freed at the reorder buffer, one-cycle pulse
=================== ===== ===== ===== =========================================================

The descriptor fields and ``ib_wr_data``, ``ib_wr_bytes`` and ``ib_wr_truncated`` are buses
that the top shares between its tiles. They hold this tile's descriptor or row only in a
cycle in which its own valid is high, and they are not defined in any other cycle. At most
one tile's ``ib_wr_valid`` is high in a cycle.

Every input is captured in a flip-flop of the tile, through at most an enable or a small
mux, and every output is driven straight from a flip-flop. No output depends on an input in
the same cycle.

Descriptor
----------

``desc_valid`` is high for one cycle for each descriptor, and the descriptor fields hold it
in that cycle. The fields have the meaning given in the Chameleon-DCMP plan, section Parser
to front end. ``desc_ready`` is high while the tile can take a descriptor, which is when its
front end holds no chunk, or when it has sent the last command of its chunk and has
received all of the chunk's input. Once high, ``desc_ready`` stays high until the cycle
after a descriptor arrives, and it is low from that cycle until the tile can take the next
one. ``desc_valid`` may be high only in a cycle in which ``desc_ready`` is high.

The top captures ``desc_ready`` in a flip-flop and treats the tile as busy in the cycle of a
descriptor and the cycle after it, because the ready that it holds then was sampled before
the descriptor arrived. Its round trip, from the top's decision to dispatch to the top's
first sight of the fallen ready, is 3 cycles, so a tile takes at most one descriptor in
three cycles. A descriptor comes before the first input buffer row of its chunk, or in the
same cycle.

Input buffer write
------------------

``ib_wr_valid`` is high for one cycle for each row, and the write bus holds the row in that
cycle. The rows of a chunk arrive in order. The tile has two receive entries for rows, and
the top holds two credits for them after reset. The top sends a row only while it holds a
credit, and spends one with each row. The tile pulses ``ib_wr_credit`` for one cycle for
each row that leaves its entries, stored in the input buffer or dropped, and each pulse
returns one credit. When two rows leave in one cycle, their two pulses come in successive
cycles. The round trip from a row to the next row that its returned credit allows is 4
cycles, so the two credits let the top write one tile's input buffer once in two cycles, 16
bytes a cycle, the rate at which a decoder takes literals.

Result and drain
----------------

``res_valid`` is high for one cycle for each chunk, and the result fields hold the chunk's
result in that cycle. The reorder buffer has one result entry for each tile, and the tile
holds one result credit after reset. The tile sends a result only while it holds the
credit. The top pulses ``res_credit`` for one cycle in the cycle after the reorder buffer
takes the result from its entry, and the round trip is about 4 cycles.

When ``res_has_data`` is 1, the chunk's rows follow its result on the drain channel, in
order, and the last of them carries ``drain_last``. ``drain_valid`` is high for one cycle
for each row. A chunk without data sends no rows. The reorder buffer has three row entries
for each tile, and the tile holds three drain credits after reset. The top pulses
``drain_credit`` for one cycle in the cycle in which the reorder buffer takes a row from its
entries. The round trip is 3 cycles, so the three credits let the tile send one row in
every cycle while the reorder buffer takes them.

Tile reset
----------

Every unit of the tile takes its reset from one of the tile's six reset stages, which are
clocked by the free-running ``core_clk`` and take ``core_rst``. The top's own stages take
the same synchronized reset, so both ends of every channel are reset in the same cycles. A
transfer or a credit in flight is then lost at both ends, and after the reset every sender
holds the full credit count of its channel. While the tile is in reset, its valids and
credit pulses are low, and ``desc_ready`` is high, since the front end then holds no chunk. In ``scan_mode`` the stages pass ``core_rst_n`` directly, so the
tester drives the reset.
