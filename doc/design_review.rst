===============================
Chameleon-DCMP design review
===============================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work. Each finding is listed
below with its failing case, its severity, the fix or the reason for none, and the test or
run that covers it. The status column says whether that test or run has been made and what
it gave. Section `Status`_ gives the evidence for each row.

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
R4    A gated decoder misses the synchronous       medium   The core reset, from a registered stage of   Four-state reset simulation;     passes
      reset while idle.                                     the gate's own, is ORed into every clock     bench run ``reset``
                                                            gate's enable.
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
R10   The limits file allows 170,000 cells, has    medium   No change. The sizing parameter holds the    Skew script; first synthesis     partly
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

The status is that of release 1.0, commit 4cce05a, whose RTL is frozen at commit 4839894.
Most of the evidence comes from its whole sign-off run (``make signoff``, which runs
``signoff run signoff/chameleon_dcmp.toml -j 8 --record``, verdict SIGNOFF OPEN), which is
called the sign-off run below. Its figures are in ``runs/signoff.csv`` and in the record
"Release 1.0 of chameleon_dcmp". In that run the bench passed 16 of 16 items, all its runs
on the RTL, and the netlist simulations
passed 24 of 24, each run on the synthesized and the final netlist from three random
starts and from all ones. "passes" means that the named test ran and passed, "done" that
the named run was made, "partly" that one part of the test is met and another is open,
and "open" that the test fails.

The table below gives the status of each finding with its evidence.

===== ======== ==================================================================================
No.   Status   Evidence
===== ======== ==================================================================================
R1    passes   Bench run ``contexts`` passes in the sign-off run, on the RTL and on both
               netlists. The dispatch model passes in its runs ``plan`` (10,355,543 states) and
               ``plan_two_in_flight`` (Chameleon-DCMP model check, section Results).
R2    open     The workload gives 12.888 output bytes a cycle against 28 in the sign-off run's
               goals check, the one check that stays open (``signoff/pending``). The model
               counts 6.72 output bytes a tag on the fixed workload (Chameleon-DCMP workload,
               section Decoder counts), so two decoders at one tag a cycle are bound to 13.4.
               The decoder cycle census counts 4.7% of cycles lost against a 2.5% budget,
               3.39% of them window-bank waits (record "Closure runs of chameleon_dcmp").
R3    passes   Bench run ``history`` (every offset from 1 to 200 with every length from 4 to
               64, CRC compare off) passes in the sign-off run. The read-bound assertions stand
               in ``rtl/dcmp_copy_engine.sv`` with N at 48 bytes (Chameleon-DCMP plan, section
               History and copy reads).
R4    passes   Since commit 4839894 each clock gate's enable takes the core reset from a
               registered stage of its own, one of the 14 stages of the core reset
               (Chameleon-DCMP plan, section Clocks, resets and test). On that RTL
               ``make check-reset`` passes 17 of 17 items, with the core outputs low from
               the fourth edge of the reset, and bench run ``reset`` passes in the sign-off
               run on the RTL and on the netlists from random and all-ones starts. The
               four-state check runs on the RTL only, where an unknown reset takes the else
               branch, so a four-state run of the netlist would be stricter. It has not been
               made. Since 2264523 bench run ``reset`` ends with a phase in ``scan_mode``,
               in which the pins drive the resets directly. It passes on the RTL and on
               both netlists, and the mutation check catches both mutants of the stages'
               bypass (``tb/README.rst``, Scan-mode reset).
R5    passes   Bench run ``config`` passes in the sign-off run. It sends the masks 0x4, 0x8 and
               0xc, which name only absent decoders at two decoders, and the zero mask.
R6    passes   Sixteen core chains of 1,778 flops and two fabric chains of 545 hold the 29,538
               scan flops. ``make check-scan-final`` passed 19 of 19 items on the final
               netlist of release 1.0, and ``make check-floorplan`` 37 of 37 on its
               placement. The sign-off run gives shift mode +181.6 ps of setup slack at SS
               and +6.3 ps of hold at FF.
R7    done     The first synthesis by unit is in the record "Synthesis of chameleon_dcmp". The
               copy engine is about 25,400 cells against the 12,000 planned, and the block 2.1
               times the planned count at four decoders, which set the decoder count to two.
R8    passes   The sign-off run's macro check finds 0 overlaps. ``make check-floorplan``
               passed its column, spacing and overlap items on the placement of release 1.0. Note that the two-decoder
               floorplan starts the input buffer column at 60.26 um, not at the 61.75 um of the
               fix, because the outline and column widths were derived again from the
               synthesized block (Chameleon-DCMP plan, section Floorplan).
R9    passes   Bench run ``burst`` passes in the sign-off run. Every run checks that
               ``s_axis_tready`` stays high from the end of a core reset to the next one.
R10   partly   ``scripts/clock_skew.tcl`` measures skew over every register and SRAM clock pin
               in ``make check-skew`` and ``make check-skew-final``, and the latter is one of
               the own checks of ``make signoff``. On the final database of release 1.0 it
               gives 45.37 ps at SS and 35.46 ps at FF on core_clk, with 0 of 26 SRAM clock
               pins after the latest register, and 12.17 ps and 11.02 ps on fab_clk, each
               against 60 ps. The synthesized netlist has 131,395 cells by the sign-off run's
               count, against the planned 85,000, at two decoders and 26 SRAMs. That size stays
               open in the README. The sign-off size check allows 255,000.
S1    passes   Bench run ``contexts`` (one-decoder masks with two contexts) passes in the
               sign-off run. The dispatch model shows the original plan's failure (Chameleon-DCMP
               model check, section Context left without a decoder).
S2    passes   Bench run ``contexts`` (sixteen chunks in flight behind a 64 KiB head chunk,
               forty one-byte chunks on another context) passes in the sign-off run. The
               dispatch model shows the original plan's stop (Chameleon-DCMP model check,
               section In-flight limit with the head chunk short of input).
S3    passes   Bench run ``backpressure`` passes in the sign-off run. Its credit stall case
               holds the output for 14,214 and 2,526 cycles with the front end out of credits
               inside the 4 KiB literals and compares every byte. The front end's credit
               assertion and the copy engine's FIFO overflow assertion are in the RTL.
S4    passes   Bench run ``workload`` passes in the sign-off run. Its chunk of back-to-back
               window copies takes 9,814 cycles against a bound of 10,632 (Chameleon-DCMP
               top testbench, section Window copies).
===== ======== ==================================================================================

S1 to S4 came from a second review of the plan. S1 and S2 are fixed by the per-context
ingress buffers, S3 by one credit per transfer and S4 by the two kept row pairs.

Four-decoder derivative
=======================

Derivative findings
-------------------

The derivative's plan (Chameleon-DCMP plan, section Four-decoder derivative) was reviewed
against the requirements and the plan alone, before its RTL and layout work, for failures
against the budgets and across the boundary between the decoder tile ``dcmp_decoder`` and
the top ``chameleon_dcmp4``. Each fix is now in the plan. The findings are listed below with
their failing case, severity, fix, and the test or run that covers them. "open" in the
status column means that the covering run has been made and the item is not met, "met" that it is.

===== ============================================ ======== ============================================ ================================ ==========
No.   Failing case                                 Severity Fix                                          Test or run                      Status
===== ============================================ ======== ============================================ ================================ ==========
D1    The tile cannot route without M6. Its        high     M6 and M7 over a tile are shared by a        Global and detailed routing of   open
      window columns are two banks high (176 um),           declared rule. The top owns both layers      the tile within its share; the
      so the only horizontal room not over a                over a band of 575 M6 tracks (36.7 um)       rule report's section on the
      macro is the 8 um of halos, about 116                 centred on the tile, and the tile owns the   tile's abstract, which counts
      usable M4 tracks, while the row write, the            rest (about 1,140 usable M6 tracks). The     the top's tracks left open and
      drain select and the joined read span need            reserved tracks stay open, and the abstract  the reserved tracks
      about 640 wires across the macro columns.             obstructs exactly the tile's share.
      An abstract that leaves M6 to the top
      cannot be built.
D2    The busiest cut is miscounted. With every    high     The parser's interfaces on the tile's west   The top's global routing         open
      tile pin facing the channel, the results              edge and the reorder buffer's on its east,   overflow and the project's count
      and drains of all four tiles (1,152) and              so the busiest cut, over the east pair,      of track use at each cut; the
      the pass-through bus (544) cross the                  carries 1,158 wires against about 1,265      top's floorplan target check
      channel's east end, 1,696 wires against               usable top tracks in the middle channel and  (starting utilization over every
      about 575 tracks. A channel wide enough               the two M6 bands. The widths are 45 + 235 +  level, aspect ratio)
      gives about 49% starting utilization, and             25 + 235 + 70 = 610 um, and a short cut is
      the bands added up to 615 um in a 610 um              fixed at the tiles' arrangement or share,
      core.                                                 never by widening the channel.
D3    No repeater sites over the tiles. Abutted    high     A middle column of 25 um between the tile    The top's slew, capacitance and  open
      tile pairs leave the pass-through wire                pairs holds the top's repeaters and          setup checks on the pass-through
      about 500 um of unbuffered M6 (about 5.9              pipeline registers, so no top wire runs      and boundary nets; the flat
      kohm and 88 fF), over the fabric clock's              more than one tile width (235 um) between    timing script
      slew and delay budget.                                repeaters.
D4    The boundary budgets leave nothing for skew  high     About 790 ps of data on a boundary path,     The flat setup and hold script   open
      or OCV. With 550 ps outside the tile, 320             480 ps outside the tile and 310 ps inside.   across the levels at the slow
      inside and 27 ps of uncertainty, a parser             Skew is shared as 30 ps inside a tile and    and fast corners in both modes;
      flop clocked 30 ps late and a tile flop               30 ps between the top's registers and the    the skew script over every
      clocked 30 ps early give -57 ps while each            tiles' insertion points.                     register and SRAM pin of every
      level passes its own check.                                                                        level
D5    The drop along the tile's M8 falls between   medium   The tile's analysis is fed only where the    The tile's drop check with that  met
      the levels. Fed at every M8 pin, the tile             top's M9 straps cross its M8 straps, and     feed; the project's flat drop
      takes each strap as ideal, and the top                the east tile pair stands a whole number of  script against 2%
      stops at those pins, so both pass (8.4 and            M9 periods from the west pair, so all four
      5.6 mV) while the flat drop exceeds 14 mV.            placements see the same crossings. A flat
                                                            analysis of the whole grid checks the 2%.
===== ============================================ ======== ============================================ ================================ ==========

The first full pass (runs record "First full pass of the four-decoder derivative") ran the
covering checks, and each item is open with a figure. D1: the tile routes within its share
only when the top keeps one M6 and M7 track in eight, and at the present RTL only with the
tile 13.824 um wider than planned (runs record "Wider decoder tile and the derivative's
outline"): at 235 um its global route ended with 20,888 tracks of overflow, and at 248.832
um with every edge within its free tracks and 0 router violations. The band that this
finding planned left it 150,356 tracks of overflow. D2: with one track in eight and a
middle column of 26.1 um the top's detailed routing stopped at 52 violations over the
tiles. With the wider tiles, a middle column of 27.6 um and a channel of 33.9 um it routes
with 0 violations, but its core is then 632.88 x 386.1 um, 1.639:1 and about 58.4% against
1.6:1 and 61%, and with a 12.3 um middle column its global route ended 855 gcell edges
short. One track in four leaves the tile 34,287 tracks of overflow even at the wider
outline. D3: the first pass read 0.484 ns of slew at the end of a 250 um hop across a
tile, against 0.32 ns, on 291 pass-through repeater inputs. At the frozen RTL (runs record
"Repairs and RTL freeze of the four-decoder derivative") about 430 of the 564 wires across
the west pair detour through the channel between the rows, and the top reads 121 slew pins
(worst 0.912 ns) and -24.9 ps of setup on 11 endpoints at sign-off after repeaters were
put on the detouring hops. D4: on both levels' final databases the flat timing script
reads -51.7 ps of setup in func mode (-44.1 ps on a path across a tile's edge), +13.7 ps in
shift mode and +8.5 ps of hold; the tile's own spread of 74.7 ps is over its 30 ps share and
the tiles' insertion points stand up to 50.8 ps from a top register against 30 ps. D5: the
flat drop reads 5.13% against 2%, since the tile's supply straps stand at half the flat
block's density to leave M6 for its crossing (the first pass read the tile alone at 16.85
mV against its 8.4 mV). D1, D2 and D3 point at the same change, repeater sites for the top within
the tile rows or a tile arrangement that crosses its own columns less, which is the next
design step.

The closure pass (runs record "Closure of the four-decoder derivative: trials by class")
revised D2 to D5. D2 and D3: the tile's interface pins at the channel end took the top's
global route from -176.3 to +29.2 ps with 19 long hops over 1.25 times their span instead
of 207, but in five arrangements the tile's global route ended 436 to 10,849 gcell edges
short of free tracks, so the pins stayed. The top reads 46 slew pins and -0.71 ps of setup
on one path inside the reorder buffer at sign-off, and three outline attempts missed the
die-area goal. D4: the tile's own clock tree brings its skew to 26.98 ps against its 30 ps
share and the flat skew over every sink of both levels to 58.59 ps against 60 ps, but the
tiles' insertion points stand 48.0 ps from a top register against 30 ps, and flat setup
reads -28.2 ps in func mode (-4.8 ps across a tile's edge) and -20.2 ps in shift mode. D5
is met: the tile's drop check is fed only at the top's M9 crossings (0.368% against 1.2%),
and the flat analysis reads 0.908% against 2%, after its activity estimate was bounded to
one transition a cycle a net; the grid is unchanged.

The review also found these sound: the area and outline (141,836 um2 of macros and cells at
61% gives 610 x 381 um at 1.6:1, which the layouts above could not keep), the tile's use
of its area, the scan chains (about 1,780 flops a tile chain and 1,885 a top core chain,
28 scan ports at four decoders), the cell estimates of each level, and the throughput
bound of 4 x 6.72 = 26.9 bytes a cycle at one tag a cycle on the fixed workload, which
stays under the required 28 and is open.

Dispatch rule
-------------

The change of the plan's section Ingress and dispatch that makes a decoder free only with its
window clear or holding the oldest chunk was reviewed against the requirements and the
changed plan alone, before its RTL was kept, by working cases through it and through the
dispatch model (Chameleon-DCMP model check). A first version freed a decoder only when its
last chunk was the head or had left the window. The findings are listed below.

===== ============================================ ======== ============================================ ================================ ==========
No.   Failing case                                 Severity Fix                                          Test or run                      Status
===== ============================================ ======== ============================================ ================================ ==========
W1    Four decoders, the workload, a sender that   high     A decoder takes a header only with its       Edge bench run ``interleave``;   met
      serves the contexts with room in turn at a            window clear or holding a chunk older than   model run ``front_end_rule``
      latency of three cycles. The fifth header             the last chunk of every other enabled        must fail
      goes to the decoder whose window holds the            decoder whose window is not clear.
      fourth chunk while the first three sit in
      other decoders, and the output idles 4,345
      cycles (21.7 bytes a cycle).
W2    The first version, one decoder enabled,      high     The oldest held window counts, not only the  Bench runs ``backpressure`` and  met
      ``m_axis_tready`` low: a head chunk longer            head, so one decoder behaves as before.      ``contexts``; model run
      than the reorder buffer, then two error                                                            ``head_rule`` must fail
      chunks. The second error chunk's header
      waits for the first, which waits for the
      head's drain, and the input stops. It also
      cost 1.3 bytes a cycle on the bench's own
      sender at four decoders.
W3    Compared by drains, a decoder still          medium   The plan compares the last chunk given to    Model run ``drain_rule`` must    met
      decoding its first chunk has no drain and             each decoder.                                fail
      does not count, and W1 returns.
W4    Two decoders: a decoder held back waits      low      The rule applies only while three or more    Twelve senders at two decoders   met
      only for the other one, whose front end               decoders are enabled.                        (13.08 to 13.30 bytes a cycle,
      takes the header itself once free, so the                                                          11.83 and 11.84 before the fix)
      rule only delays. Two of twelve senders
      fell to 11.8 bytes a cycle.
W5    The parser cannot see when a chunk has left  medium   The reorder buffer reports each decoder's    Parser unit bench; the RTL's     met
      its decoder's window.                                 window clear with the chunk's sequence       dispatch assertion
                                                            number, and the parser keeps a flag a
                                                            decoder, set at dispatch.
W6    A chunk dropped by the error policy has a    low      A chunk without rows is one whose result     Model run ``plan_without_rows``  met
      length but no rows. Read by its length, its           carries no data (``res_has_data`` 0).
      decoder stays held until it is the head.
W7    "Has been released" compared on 5-bit        low      The per-decoder flag is compared with the    Parser unit bench                met
      sequence numbers: a decoder unused while 32           head only while it is set.
      chunks pass reads a released chunk as in
      flight.
W8    A context that pauses mid-workload for       low      None. The specification's throughput is      Not measured on the RTL          open
      2,000 cycles costs its full length under              stated for the bench's sender.
      the rule, against none under the present
      rule (estimate, 26.5 against 27.9 bytes a
      cycle).
W9    The input stops with input buffers empty     low      The specification's Order section says that  None                             open
      while the oldest held chunk still decodes,            the input also stops while a header waits
      against "the input keeps flowing until the            for a decoder.
      block's buffers are full".
===== ============================================ ======== ============================================ ================================ ==========

W1, W2 and W4 were measured on the RTL of this checkout with twelve senders, the round robin
at a latency of three cycles from each first context and eight random choices among the
contexts with room: 26.77 to 27.15 bytes a cycle at four decoders (21.7 to 26.9 before the
rule) and 13.08 to 13.30 at two. The locked bench passes at both counts. W8 rests on a
cycle estimate made for the review, not on the RTL.
