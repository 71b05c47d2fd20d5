=====================================
Chameleon-DCMP dispatch model check
=====================================

.. sectnum::

Model
=====

The Murphi model ``model/murphi/dispatch.m`` describes how chunks move from the input
stream to the output stream: the per-context ingress buffers and room flags, the chunk
parser's dispatch, the decoders (front end and copy engine with its window and drain),
sequence numbers, reorder-buffer pages and in-order release. It is checked with rumur
(2025.02.02), whose C output is compiled with ``cc -O2 -mcx16``. ``model/murphi/run.sh``
generates, compiles and runs every configuration of section 4, or the ones named on its
command line, with four threads unless ``MODEL_THREADS`` gives another count and a time-out
of 300 s, and fails when a run times out, when a run of the current plan finds an
error, or when a run that must fail does not stop on its expected error.

Every component is a set of rules that fire in any order, so the model covers every
interleaving of the senders, the parser, the decoders, the drains and the release. A beat,
an input-buffer row, a result or a drained row that the receiving state does not expect
stops the check with an assertion.

Sizes
=====

The model is run at the smallest size at which requests meet on every shared resource.
Its sizes, and the design's sizes that they stand for, are given below.

===================== ========== ========== =======================================================
Item                  Design     Model      Scaling
===================== ========== ========== =======================================================
Contexts              4          2          Two contexts meet on the parser and the decoders
Decoders              2 to 4     2          Two decoders meet on dispatch and on the drain
Ingress buffer        4 beats    2 beats    Room flag high only while the buffer is empty
Input buffer          64 rows    1 beat     A two-beat chunk must refill it
Chunk input           any        1 or 2     Beats of payload after the header
Chunk output          to 64 KiB  0, 1 or 4  Window rows, 4 being longer than the reorder buffer
Window                2,048 rows 4 rows     Holds one whole chunk
Reorder buffer pages  64         3          One window row a page
Pages kept for head   4          1          See section 5
Chunks in flight      16         3 (and 2)  2 in the run that reaches the limit case
Sequence numbers      32         4 (and 6)  Start at 2, so that they wrap in every run
Chunks per context    unbounded  2          The model starts again when all are released
===================== ========== ========== =======================================================

Each context sends two chunks, each one a data chunk, a framing error or a configuration
chunk. A configuration chunk enables one decoder or both.

Left out
--------

The model leaves out the following.

- Contents of the chunks. A data chunk's decode, CRC result and error cause are not
  modeled. Framing errors are modeled as chunks without data that take a sequence number.
  A data chunk without rows (an empty block, a decode error, or a CRC error that the error
  policy drops) is sent only in the run ``plan_without_rows``.
- Cycle timing. The input-buffer port, the window banks, the bank pairs of the reorder
  buffer and the command credits are not modeled, and neither are the four drain reads in
  flight, which the plan allows to complete out of order. The output rate that the dispatch
  rule of section 5 protects is therefore not checked here but in the testbench's workload
  runs.
- A beat that holds the end of one chunk and the next header. A header is its own beat, which
  is the state of the parser after it has moved the tail of the previous chunk.
- The configuration's ``crc_enable`` and ``drop_errors``, resets, and the pass-through bus.
- More than two chunks per context. With three chunks in flight the limit case of section
  6.2 needs three chunks of one context, which made the state space too large, so that case
  is covered by the run with two chunks in flight.
- With three chunks in flight, a configuration chunk and a framing error in the same run,
  a configuration that enables both decoders again after one was disabled, and chunks
  without rows together with configurations, framing errors or two beats of input. One run
  with configurations and framing errors took 351 s with two threads (9,638,347 states, no
  error), over the time-out, so it is split into ``plan_framing`` and ``plan_mask``, and
  ``plan_without_rows`` is smaller again. The run with two chunks in flight still holds
  every kind of chunk but those without rows.
- A decoder enabled again while it holds a chunk older than a drain that another decoder
  decodes behind. The case needs five chunks in one run (the older chunk, two
  configurations, the drained chunk and the chunk behind it). A run with three chunks a
  context, one beat of input, configurations and no framing error found no error in
  12,040,000 states but did not end within 300 s with three threads, so it is not part of
  section 4.

Properties
==========

The model checks the properties in the table below.

===================== ======================================================================
Property              Check
===================== ======================================================================
Ingress               A beat that the room flag allowed never finds its ingress buffer full
Input                 The front end reads only beats of its own chunk, in order
Page ownership        Every page is free or holds exactly one undelivered row of one chunk
In flight             The in-flight count equals the number of open reorder-buffer entries
Data                  Every released row holds the data that its chunk wrote to that row
Release order         Rows of a chunk leave once and in order, chunks in sequence order and,
                      for each context, in the order of that context's chunks
Window                A chunk is decoded behind a drain only when no decoder that was enabled
                      at its dispatch still decodes an older chunk than that drain's
Dispatch              A data header that the in-flight limit allows waits for a decoder
                      only while an enabled decoder is decoding
Deadlock              Every state other than the final one has a rule that changes the state
Reach                 Both cases of section 6 are reached (cover properties)
===================== ======================================================================

Every rule other than the final restart advances a bounded count (beats sent and moved,
rows read, written, drained and released), so no run can loop without progress. The check
that no state is stuck therefore also shows that from every state the release of every
chunk is reached, with the sender sending only under its room flag and the receiver taking
the output whenever it is ready. The sender may send up to two beats after it has seen the
room flag high, which covers every sender latency of 0 to 3 cycles at the design's sizes.

Results
=======

The runs below were made on this machine with three threads (``MODEL_THREADS=3``). Times
are the verifier's own.

=================== ============================================= ============ ======== ======
Run                 Configuration                                 States       Time     Result
=================== ============================================= ============ ======== ======
plan_framing        Current plan, no configuration, 3 in flight   5,112,173    131 s    pass
plan_mask           Current plan, no framing error, masks of one  6,359,620    170 s    pass
                    decoder, 3 in flight
plan_two_in_flight  Current plan, 2 in flight, limit case covered 2,972,403    57 s     pass
plan_without_rows   Current plan, data chunks with and without    940,804      23 s     pass
                    rows only, one beat of input, 3 in flight
original_mask       Original plan, 3 in flight                    167          0 s      fails
original_taken      Original plan, no configuration, 4 in flight  27,939       1 s      fails
original_limit      Original plan, no configuration, 2 in flight  198          0 s      fails
front_end_rule      Current plan, decoder freed by its decode     53,687       0 s      fails
                    slot alone
head_rule           Current plan, drain empty or the head, no     10,898       0 s      fails
                    framing error, masks of one decoder
drain_rule          Current plan, windows compared by their       25,016       1 s      fails
                    drains
no_page_reserve     Current plan without pages kept for the head  4,658,114    96 s     fails
no_window_stall     Current plan without the stall at the drain   49,065       1 s      fails
=================== ============================================= ============ ======== ======

The first four runs find no error and reach both cases of section 6. Each of the other
eight stops on the error that ``run.sh`` expects, so every group of properties is seen to
fail once. The dispatch rule never acts with two chunks in flight, because a decoder whose
drain holds a chunk other than the head then leaves the in-flight count at its limit, so
``plan_two_in_flight`` gives the same state count with the decoder freed by its decode slot
alone. With several threads the trace that a failing run prints, and the state count at
which it stops, can differ from run to run, and the traces in section 6 are ones that the
runs printed.

Decisions
=========

The points below had to be decided while the model was written. They are part of the
specification.

- A decoder is free when its decode slot is empty and its drain slot is empty or holds a
  chunk older than the last chunk given to every other enabled decoder whose window is
  held. A window is held while the last chunk given to its decoder is in the decode or the
  drain slot. Ages count from the head, so the head chunk's drain always qualifies. With
  the decode slot empty, the chunk in the drain slot is the decoder's own last chunk, so
  this is the plan's rule that the last chunk has been released, has left the window or is
  the oldest of the held windows. A chunk leaves the decode slot when its front end has read
  all of its input, its rows are written and the drain of the previous chunk has ended, and
  its result goes to the reorder buffer at that moment. A decoder therefore holds at most
  two chunks, one draining and one decoding. The model frees a decoder later than the plan,
  whose front end takes the next chunk while its copy engine is still finishing the last
  one.
- The design applies the window rule only while three or more decoders are enabled. With two
  or one, a decoder that the rule held back would wait only for the other decoder, whose
  front end takes the header itself once free, so the rule is off there and a decoder is
  free with its decode slot empty, as in the rule without windows, which passed every run of
  the plan before the window property was added (run ``front_end_rule`` now stops on that
  property). The model has two decoders, and its runs
  of the plan apply the rule to them so that it is checked at the smallest size at which
  windows meet, standing in for three or more.
- The rule compares the last chunk given to each decoder, not the oldest chunk in its
  window. Compared by drains alone, a decoder that is still decoding its first chunk has no
  drain and does not count, and a chunk is again decoded behind a drain that waits for
  that decode (run ``drain_rule``, section 6.8).
- A disabled decoder does not count, so its chunk can hold up a drain that an enabled
  decoder decodes behind. This is the case with one enabled decoder, which then takes the
  next chunk as soon as its decode slot is empty, as the rule without windows did. The
  window property therefore counts only the decoders that were enabled at the dispatch,
  which the model records for that check.
- A chunk without rows leaves the window when its result arrives. It is a chunk whose result
  carries no data (``res_has_data`` 0), whatever its length, so a CRC error that the policy
  drops frees its decoder at its result.
- The rule needs one flag for each decoder, set at dispatch and cleared when the reorder
  buffer takes the last row of the decoder's chunk, stores its result without data or
  releases it. The decoder's last sequence number enters the comparison only while the
  flag is set, because a 5-bit number of a chunk released 32 chunks earlier can equal one
  in flight. With at most 16 chunks in flight the 5-bit ages of held chunks never wrap.
- The copy engine writes the last row of a chunk only after the front end has read all of the
  chunk's input. The drain of a chunk starts only after the drain of the decoder's
  previous chunk has ended.
- Among free enabled decoders the model takes any one. The design takes the lowest-numbered,
  which is one of the orders checked.
- A drained row takes any free page. The design's free-list order is one of the orders
  checked.
- Pages kept for the head (``RESERVE``) scale to 1. A later chunk takes a page only while more
  than ``RESERVE`` pages are free, so later chunks together hold at most ``PAGES - RESERVE``
  pages and the head always finds one. Any value of at least 1 keeps the head going, and the
  design's 4 (one page per decoder) also keeps a page ready for every decoder's drain after
  the head moves on. With 0 the model deadlocks (section 6.4).
- The head chunk's output may leave while it is still draining, and its released pages go
  back to the free list. (The RTL frees a page one beat later than the model, when the release
  reads the page's link to the next page, since a page and its link are one object here.) This is what lets a chunk longer than the whole reorder
  buffer (4 rows in 3 pages) pass.
- A framing error takes a sequence number and counts against the in-flight limit, and it
  waits at the head of its ingress buffer when the limit is reached, like a data header.
- A configuration chunk needs no sequence number and acts when the parser reads it, so a
  header behind it in the same context sees the new mask.

Counterexamples
===============

Each case below is a concrete input sequence for the testbench. Contexts are called A and
B, decoders 0 and 1, and "short" and "long" chunks are small chunks and chunks longer than
the reorder buffer. Cases 6.1 to 6.3 belong to the original plan, in which a chunk that
finds no free decoder is queued in the input buffer of the decoder of its context's current
chunk and the room flag describes that input buffer. The current plan handles each of them,
and the testbench should run each sequence against it and check that every chunk is
released in order.

Context left without a decoder
------------------------------

This is the first case of the second review. In the original plan the chunks of two
contexts mix in one input buffer.

1. Context B sends the header of a short chunk, which goes to decoder 0, and then its
   payload.
2. Context A sends the header of a long chunk, which goes to decoder 1, and its payload.
3. Decoder 0 finishes B's chunk and starts its drain, so it is free.
4. Context A sends the header of a second chunk, which takes decoder 0. Its payload is not
   yet sent.
5. Context B sends the header of its second chunk. No decoder is free, and decoder 0 holds
   B's current chunk (draining), so the chunk is queued behind A's second chunk.
6. Context B sends its payload, which the room flag of decoder 0's input buffer allows.

Decoder 0's front end now finds B's beat where it needs A's, and the check stops with
"front end read a beat of another chunk". In the current plan B's header waits at the head
of its ingress buffer until a decoder is free, and the cover property of this case is
reached without error.

In-flight limit with the head chunk short of input
--------------------------------------------------

This is the second case of the second review, found with two chunks in flight.

1. Context B sends the header of a short chunk, which goes to decoder 0 and becomes the head.
   Its payload is not yet sent.
2. Context A sends a chunk of reserved type (a framing error), which takes the second
   sequence number.
3. Context A sends the header of a data chunk.

The header finds no sequence number. In the original plan it holds the input stream, so
B's payload never enters and the head chunk never ends, which is a deadlock. In the current
plan only context A's room flag falls, B's payload passes, and the cover property of this
case is reached without error. At the design's size the same sequence has 15 chunks ahead
of A's header.

Context with no chunk and no enabled decoder free
-------------------------------------------------

The enable mask gives a third case in the original plan.

1. Context B sends the header of a long chunk of two beats, which goes to decoder 0. Its
   payload is not yet sent.
2. Context A sends a configuration chunk that enables decoder 0 only.
3. Context A sends the header of a data chunk.

No enabled decoder is free and context A has no current chunk to queue behind, so the
header holds the input stream, B's payload never enters, and the model deadlocks. In the
current plan the header waits in A's ingress buffer until decoder 0 is free.

Head chunk without a page
-------------------------

This case shows why pages are kept for the head. It fails only with ``RESERVE`` set to 0.

1. Context A sends a short chunk, which goes to decoder 1 and becomes the head.
2. Context B sends a chunk of reserved type (a framing error).
3. Context A sends a long chunk, which goes to decoder 0.
4. Decoder 0 finishes first and drains three rows into all three pages.
5. Decoder 1 finishes the head chunk, and its drain finds no free page.

The later chunk cannot be released before the head, so the block stops. With one page kept
for the head, step 4 stops after two rows and the head drains into the third page.

Window row written before it is drained
---------------------------------------

This case shows why the copy engine stalls at the lowest row not yet drained. It fails
only with the stall removed.

1. Context A sends a short chunk of one row, which goes to decoder 1.
2. Decoder 1 writes the row and starts the drain, so it is free.
3. Context B sends a long chunk of two beats, which takes decoder 1. Its front end reads the
   first beat and its copy engine writes row 0.
4. The drain of A's chunk reads row 0.

The row released for A's chunk holds B's data, and the check stops with "released row holds
other data". The testbench case is a short chunk followed on another context by a long
chunk with an early copy, with the output stream held back so that the first drain is slow.

Chunk decoded behind a drain that waits for a decode
----------------------------------------------------

This case shows why a decoder takes a header only when its window is clear or holds the
oldest chunk of the held windows. It fails with the decoder freed by its decode slot alone
(run ``front_end_rule``).

1. Context B sends the header of a long chunk of two beats, which goes to decoder 0 and
   becomes the head. Its payload is not yet sent.
2. Context A sends a short chunk, which goes to decoder 1.
3. Decoder 1 reads A's beat, writes its row and starts its drain.
4. Context A sends the header of a second short chunk, which takes decoder 1.

The check stops with "decoding behind a drain that waits for a decode". A's second chunk
can write only the rows that A's first drain gives up, and that drain takes pages only
while more than ``RESERVE`` are free until B's chunk, which has not yet received its input,
is released. With the rule the header waits until decoder 0 has finished B's chunk and
takes decoder 0 behind the head, or until A's first chunk has left decoder 1's window. At the design's size this is the workload with the first
headers from contexts 1, 2, 3 and 0 and a sender latency of 3 cycles, in which sequence 4
went to the decoder of sequence 3 while sequences 0 to 2 were held in the other decoders
and the output stopped for 4,345 cycles.

Header held by a drain that is not the head
-------------------------------------------

This case shows why the oldest held window counts and not only the head. It fails with a
decoder freed only when its drain is empty or holds the head (run ``head_rule``).

1. Context A sends the header of a short chunk, which goes to decoder 0 and becomes the
   head. Context A then sends its beat and the header of a second short chunk.
2. Context B sends a short chunk, which goes to decoder 1, and a configuration that enables
   decoder 1 only.
3. Decoder 1 reads B's beat, writes its row and starts its drain.

The check stops with "header waits with no enabled decoder decoding". A's second header
waits although the only enabled decoder has nothing left to decode, and it waits until
A's first chunk is released or B's chunk has drained. With one decoder and the output held
back, the head is a chunk that has left the window and waits to be released, and the
decoder's drain holds a later chunk that cannot end in the free pages, so the header waits
for the output and the input stops. With the rule decoder 1 holds the only held window of
the enabled decoders and takes the header.

Windows compared by their drains
--------------------------------

This case shows why the rule compares the last chunk given to each decoder. It fails with
a decoder freed when its drain holds the oldest chunk of the enabled decoders' drains (run
``drain_rule``).

1. Context B sends the header of a long chunk of two beats, which goes to decoder 1 and
   becomes the head, and then its first beat.
2. Context B sends its second beat and the header of a short chunk, which goes to
   decoder 0.
3. Decoder 0 reads B's beat, writes its row and starts its drain.
4. Context A sends the header of a short chunk, which takes decoder 0, since decoder 1 has
   no drain.

The check stops with "decoding behind a drain that waits for a decode", as in section 6.6.
Decoder 1 is still decoding the head, so its window holds an older chunk than decoder 0's.
