===============================
Chameleon-DCMP design review
===============================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work. Each finding is listed
below with its failing case, its severity, the fix or the reason for none, and the test or
run that covers it. The status column says whether that test has run on the RTL.

===== ============================================ ======== ============================================ ================================ ==========
No.   Failing case                                 Severity Fix                                          Test or run                      Status
===== ============================================ ======== ============================================ ================================ ==========
R1    All decoders busy when a context's next      high     Each context has its own ingress buffer,     Bench run ``contexts``; the      passes
      header arrives. Beats already allowed by              and a header waits there for a free decoder  dispatch model (Chameleon-DCMP
      the room flag have nowhere to go, and                 while the link stays open. This replaces     model check)
      holding them blocks the head chunk.                   the queue behind a busy decoder (see S1).
R2    Throughput under 28 bytes a cycle at         high     Writes are cut at 16-byte boundaries of the  Bench run ``workload``; the      open
      7.2 bytes a tag with one piece a cycle.               output, two segments share a command, and    model's counts in the workload
                                                            the model counts commands on the fixed       document
                                                            workload before the RTL.
R3    A copy of offset N + 1 to N + 15 reads a     high     The history serves every copy whose source   Bench run ``history``; the copy  passes
      window row that is not yet written.                   half-row is within seven half-rows of the    engine's read-bound assertion
                                                            destination; the window serves only reads
                                                            at least N + 16 bytes behind the output.
R4    A gated decoder misses the synchronous       medium   The synchronized reset is ORed into every    Four-state reset simulation;     passes
      reset while idle.                                     clock gate's enable.                         bench run ``reset``
R5    A mask that names only absent decoders       medium   Such a mask is a framing error (cause 7),    Bench run ``config``             passes
      stops the block without an error.                     and only present bits are stored.
R6    Sixteen chains of 1,500 flops are too few.   medium   At most 2,000 flops a chain, the count set   Floorplan and scan target check; passes
                                                            by the first synthesis.                      scan shift simulation
R7    Registering every macro output costs         medium   Read data is registered after the bank       First synthesis by unit          done
      10,240 flops and overruns the engine.                 select.
R8    The input buffer column overlaps tile 0.     low      The column starts at 61.75 um.               Floorplan target check           passes
R9    A single-port input buffer under a burst     low      ``s_axis_tready`` is high whenever the core  Bench run ``burst``              passes
      lowers ``s_axis_tready`` for every                    is out of reset. A full input buffer holds
      context.                                              its context in its ingress buffer.
R10   The limits file allows 170,000 cells, has    medium   No change. The sizing parameter holds the    Skew script; first synthesis     open
      no goal for the 60 ps skew and adds an                design near 85,000 cells, the project's own  cell count
      8 ps fabric hold uncertainty.                         script measures skew over every sink, and
                                                            8 ps is the chip's hold uncertainty.
S1    A decoder counted free is taken by another   high     Ingress buffer per context, dispatch at the  Bench run ``contexts`` (one-     passes
      context, so the next header of the first              head of that buffer, and a sequence number   decoder mask, two contexts);
      context has no decoder and no queue.                  only at dispatch.                            dispatch model
S2    Sixteen chunks in flight while the head      high     A seventeenth header waits in its context's  Bench run ``contexts`` (long     passes
      chunk still needs input on another context            ingress buffer and lowers only that          head, one-byte chunks); dispatch
      stops the link.                                       context's room flag.                         model
S3    Credits count only commands, so the data     high     Every command transfer, literal data         Bench run ``backpressure`` (4    passes
      beats of a long literal overrun the FIFO.             included, takes one credit.                  KiB literals behind a held
                                                                                                         drain)
S4    Two window copies in a row lose a cycle      medium   The engine keeps its last row pair and       Bench run ``workload`` (timed    passes
      each, which the throughput budget omits.              reuses it for the next segment of the same   back-to-back window copies); the
                                                            copy. The model counts engine cycles.        model's command count
===== ============================================ ======== ============================================ ================================ ==========

Status
======

The status column is that of the commit that last changed this table. "passes" means the
named test ran on the RTL and passed; "partly" and "open" are explained below.

- R2: the model counts 6.72 output bytes a tag on the fixed workload, so a decoder that takes
  one tag a cycle cannot average 7 bytes a cycle. The workload run gives 12.9 bytes a cycle at
  the delivered two decoders against the specification's 28 (signoff/pending).
- R4: the bench's reset run passes in both simulators, and the project's four-state reset
  check (``make check-reset``) passes 17 of 17 items. It is an RTL check, and a gate-level
  version would be stricter, because an unknown reset takes the else branch in RTL.
- R6: sixteen core chains of 1,771 or 1,772 flops and two fabric chains of 545 are stitched,
  the floorplan check traces them, and the scan shift check (``make check-scan``) passes every
  chain. The shift check runs outside CI.
- R7: the first synthesis by unit is in runs/synthesis.rst. The copy engine is 25,000 cells
  against the 12,000 planned, and the block 2.1 times the planned count at four decoders,
  which set the decoder count to two.
- R10: the skew script over every sink is not written, since the clock tree is not built in
  a committed run yet.
- S1 to S4 came from a second review of the plan. S1 and S2 are fixed by the per-context
  ingress buffers and are covered by the bench's contexts run and by the dispatch model, whose
  variant with the plan's queue shows both counterexamples. S3 is fixed by one credit per
  transfer, checked by the front end's credit assertion and the copy engine's FIFO overflow
  assertion in every run, including the burst run's long literals under backpressure. S4 is
  fixed by the two kept row pairs; the model counts 12 commands with two fresh window reads
  in the 16 workload chunks, and the workload run times a chunk of back-to-back 8- and
  9-byte window copies against one tag a cycle (9,814 cycles against a bound of 10,632).
  The backpressure run holds a chunk with 4 KiB literals behind a held drain and compares
  every byte.
