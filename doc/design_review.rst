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
R1    All decoders busy when a context's next      high     Each context has its own ingress buffer,     Bench run ``contexts``; the      see 2
      header arrives. Beats already allowed by              and a header waits there for a free decoder  dispatch model (Chameleon-DCMP
      the room flag have nowhere to go, and                 while the link stays open. This replaces     model check)
      holding them blocks the head chunk.                   the queue behind a busy decoder (see S1).
R2    Throughput under 28 bytes a cycle at         high     Writes are cut at 16-byte boundaries of the  Bench run ``workload``; the      see 2
      7.2 bytes a tag with one piece a cycle.               output, two segments share a command, and    model's counts in the workload
                                                            the model counts commands on the fixed       document
                                                            workload before the RTL.
R3    A copy of offset N + 1 to N + 15 reads a     high     The history serves every copy whose source   Bench run ``history``; the copy  see 2
      window row that is not yet written.                   half-row is within seven half-rows of the    engine's read-bound assertion
                                                            destination; the window serves only reads
                                                            at least N + 16 bytes behind the output.
R4    A gated decoder misses the synchronous       medium   The synchronized reset is ORed into every    Four-state reset simulation;     see 2
      reset while idle.                                     clock gate's enable.                         bench run ``reset``
R5    A mask that names only absent decoders       medium   Such a mask is a framing error (cause 7),    Bench run ``config``             see 2
      stops the block without an error.                     and only present bits are stored.
R6    Sixteen chains of 1,500 flops are too few.   medium   At most 2,000 flops a chain, the count set   Floorplan and scan target check; see 2
                                                            by the first synthesis.                      scan shift simulation
R7    Registering every macro output costs         medium   Read data is registered after the bank       First synthesis by unit          see 2
      10,240 flops and overruns the engine.                 select.
R8    The input buffer column overlaps tile 0.     low      The column starts at 61.75 um.               Floorplan target check           see 2
R9    A single-port input buffer under a burst     low      ``s_axis_tready`` is high whenever the core  Bench run ``burst``              see 2
      lowers ``s_axis_tready`` for every                    is out of reset. A full input buffer holds
      context.                                              its context in its ingress buffer.
R10   The limits file allows 170,000 cells, has    medium   No change. The sizing parameter holds the    Skew script; first synthesis     see 2
      no goal for the 60 ps skew and adds an                design near 85,000 cells, the project's own  cell count
      8 ps fabric hold uncertainty.                         script measures skew over every sink, and
                                                            8 ps is the chip's hold uncertainty.
S1    A decoder counted free is taken by another   high     Ingress buffer per context, dispatch at the  Bench run ``contexts`` (one-     see 2
      context, so the next header of the first              head of that buffer, and a sequence number   decoder mask, two contexts);
      context has no decoder and no queue.                  only at dispatch.                            dispatch model
S2    Sixteen chunks in flight while the head      high     A seventeenth header waits in its context's  Bench run ``contexts`` (long    see 2
      chunk still needs input on another context            ingress buffer and lowers only that          head, one-byte chunks); dispatch
      stops the link.                                       context's room flag.                         model
S3    Credits count only commands, so the data     high     Every command transfer, literal data         Copy engine and front-end unit   see 2
      beats of a long literal overrun the FIFO.             included, takes one credit.                  tests; bench run ``backpressure``
S4    Two window copies in a row lose a cycle      medium   The engine keeps its last row pair and       The model's command count on the see 2
      each, which the throughput budget omits.              reuses it for the next segment of the same   workload; bench run ``workload``
                                                            copy. The model counts engine cycles.
===== ============================================ ======== ============================================ ================================ ==========

Status
======

The status of each finding's test is kept in the README's table of open items. A test that
has not run yet leaves its finding open.
