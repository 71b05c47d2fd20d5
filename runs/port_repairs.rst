==================================================
Repairs at the ports and in the constraints
==================================================

.. sectnum::

Faults
======

Four faults were repaired together and laid out once at every level. Each RTL commit
declares the RTL freeze again. The commits and the checks that show each fault are listed
below. The edge bench is ``tb/chameleon_dcmp_edge_tb.sv``, run by ``make bench-edge`` and
``make bench-edge-four`` and as an extra bench of each sign-off configuration.

===== ================================================ ========================= =======================================
No.   Fault                                            Commits                   Check, before and after the repair
===== ================================================ ========================= =======================================
1     A decode fault shown before the page's end was   de62ecb (front end, held  Edge run ``fault_causes``: 43 of 95
      reported as truncation (cause 4 for 5)           back by e82538b),         cases fail, then pass; the front end's
                                                       e4284eb (model)           unit bench: 339 checks fail, then pass
2     A beat was taken in the cycle in which the core  5afe598                   Four-state reset check: 2 of 17 items
      reset reached the parser                                                   fail, then pass; edge run
                                                                                 ``reset_entry``: 32 of 32 resets fail,
                                                                                 then pass
3     The workload rate at four decoders depended on   82e6ba0, f9c7198          Edge run ``interleave`` at four
      the interleave and fell to 21.7 bytes a cycle                              decoders: 21.699, then 26.789 bytes a
                                                                                 cycle against its bound of 26.5
4     The tile's half of the reset pin's budget was    91104a1                   Flat timing in shift mode (section
      never written                                                              `Layouts and sign-off`_)
===== ================================================ ========================= =======================================

Fault 1. The front end judged a tag's header bytes and a literal's bytes only against the
bytes received, and took the run's cause (4 once the page had ended) where they fell
short. It now keeps the chunk's declared end in a register and judges each queued tag
against it, so a tag that declares bytes past the chunk's end is cause 5 whatever has
arrived, and a copy longer than the preamble's remaining output is judged at its tag byte.
The reference model gave cause 4 for that copy when the page ended inside its offset bytes
and now gives 5. No locked vector changes: the model regenerates all 42 files of
``tests/cases`` byte for byte. The front end's repair was held back, as section `Decoder
tile`_ gives, as ``eco/frontend_fault_causes.patch``, and stands in the RTL again since
42a5cdd, with the tile patched at its placement (record "Functional patch of the decoder
tile").

Fault 2. ``s_axis_tready`` and ``s_axis_room`` were registers that the parser's reset
cleared only at the edge after its reset stage had asserted, and ``m_axis_tvalid`` likewise
at the output register. Each is now gated by its unit's reset, so it falls at the edge at
which the reset reaches the units, and with the pin in scan mode.

Fault 3. A decoder counted as free from its front end alone. With a sender that serves the
contexts with room in turn at a latency of three cycles, the first four headers came from
contexts 1, 2, 3 and 0, decoder 3's front end finished first, and the fifth header went to
it while its window still held the fourth chunk. The copy engine writes no row at or beyond
the drain's accepted row, so the fifth chunk decoded behind the fourth's drain, which waited
for the first three to be released, and the output idled for 4,345 cycles. The dispatch
rule was changed in two steps, each reviewed (Chameleon-DCMP design review, section Dispatch
rule) and model-checked (Chameleon-DCMP model check).

The figures below are the workload's bytes a cycle, counted as the specification counts
the throughput. "Round robin" is the edge bench's sender at a latency of three cycles, from
each first context; "random" picks among the contexts with room, with eight seeds. The
probe that ran the twelve senders was a copy of the main bench outside the repository.

================================== ============== ============== ============== ==============
Rule                               Bench sender,  Edge bench,    Twelve         Twelve
                                   4 decoders     4 decoders     senders, 4     senders, 2
================================== ============== ============== ============== ==============
Front end alone (before)           26.802         21.699         20.80 to 26.89 13.08 to 13.30
Head or clear window (first try)   25.489         not run        25.47 to 25.74 13.22 to 13.23
Clear or oldest held window        26.824         26.789         26.77 to 27.15 11.83 to 13.31
The same, off at two decoders      26.824         26.789         26.77 to 27.15 13.08 to 13.30
================================== ============== ============== ============== ==============

The first try stopped the input of two locked bench cases that enable one decoder and hold
``m_axis_tready`` low, since the second of two error chunks behind a head chunk longer than
the reorder buffer waited for a window that the head's drain held. Counting the oldest held
window, not only the head, keeps one decoder as before. At two decoders that rule only
delayed a header that the other decoder's front end would take itself once free: two
senders ended with one context's last two chunks read last and fell to 11.83 and 11.84, so
the rule applies only while three or more decoders are enabled.

Fault 4. The top's constraints held its wire to each tile's ``core_rst_n`` within 450 ps
and said that the tile's constraints gave that pin 450 ps of input delay, but the tile's
gave it none and bounded its bypass at 900 ps from its own pin, so each level passed a path
of up to 1,350 ps against 900 ps. Both ways that the fault's report offered were tried in
the sign-off command. An input delay on the tile's pin with the hold check cut failed its
constrained check ("timed against a clock for setup, with hold cut (give an asynchronous
one a set_max_delay)"), and a bound by the tester's cycle as a maximum delay of 7,500 ps
failed its limits ("set_max_delay: 7.5 (at most 0.9)"), a limit of the specification. The
tile's shift constraints now bound the pin's paths at 450 ps (commit given in the README),
its functional constraints keep the 900 ps of the pin that reaches no register there, and
the top keeps 900 ps from its port and 450 ps to each tile's pin in shift mode. The layout
stages of both levels time the pin at one core period, and a second round of each level's
repair on its routed database sizes the pin's paths to that level's 450 ps (section `Reset
bypass in the tile's layout`_). The top's broadcast repeaters (section `Broadcast bits at
the top`_) keep its functional timing met on the tile's new views.

The ready, room and valid outputs now fall with the reset, so in scan mode the pin reaches
them through the bypass with no register between. Shift mode holds no timing relation on
those paths (a false path from the pin to the three outputs, with its reason), since the
tester strobes no functional output in shift and the pin changes only between loads; a
maximum delay of 5,000 ps there would break the same limit.

Decoder tile
============

With the front end's repair the tile's layout did not route. At cd04ee7 its global route
ended 1 gcell edge short of tracks (GRT-9038) and its detailed route closed in 11 rounds.
At the repaired RTL, 18 flops and about 500 gates more in the front end, every run failed.
The runs below went to global routing on 4 threads; the counts are the edges short of free
tracks that the routing gate reads (GRT-9012), and of tracks (GRT-9038).

=========================================================== ============ ============ ===============
Run                                                         Short, free  Short        Nets over the
                                                                                      middle columns
=========================================================== ============ ============ ===============
cd04ee7                                                     0            1            774
Repaired RTL, reset bound dropped from the flow             1,059        1,059        not counted
Repaired RTL, reset bound kept in the flow                  18,926       not counted  937
Timing-driven global placement off                          4,982        not counted  not counted
Fence of the copy engine's joining registers                183,521      not counted  2,416
Read select trees moved into their banks' channel           262          387          773
The same, row write data rebuilt, one far buffer            16           592          505
The same, one far buffer for each row                       195          358          not counted
The same, routability mode held at density 0.65             18,027       not counted  not counted
Placer's kept repairs off alone                             102          263          not counted
Placer's kept repairs off, select trees, write data by row  5            60           not counted
Placement from the registers' places of the present layout  35,229       35,666       not counted
=========================================================== ============ ============ ===============

The placement was chaotic under the small netlist change: the global placer's final
wire length went from 704,025 um to 754,342 um, its routability mode took its cell
swelling back and raised the target density to 0.68, and, with its kept repairs, it split
most of the 256 row write bits into a south and a north half that each crossed the two
back-to-back middle macro columns (50 bits kept whole against 108). The fence kept every
other cell out of the east channel. Holding the density made the route far worse. The
last run's detailed route, allowed to start from 5 short edges, fell from 161,932 to 7,081
violations in seven rounds and then stopped itself, since the count fell too slowly
(16,294 to 12,115 in 16 passes), with 4,269 of the violations on M6 over column C and the
east channel by the banks' mid-height pin edges, and nets unrouted. The same happened with
the pass limit raised from 64 to 200.

The last run (at de50f26 with the repair applied) started both global placements from the
places of the 9,617 registers and clock gates of the present tile's global placement,
written to a seed file by a script, with the placer going on from present places and the
gates first put among the registers. The placer's final wire length was 818,016 um against
704,025 um: its timing-driven passes after the first buffering doubled the weighted wire
length and spread the cells again. A seed of the registers alone therefore does not hold
the placement, and neither the seed file nor its scripts are kept. The two RTLs'
synthesized netlists differ in the input cones of 8,930 of 19,273 register and SRAM inputs
by a structural comparison of both netlists (gate names do not match between them), so a
patch that copies the changed cones into the routed tile would replace about half of its
logic; a functional patch has to pair the nets of both netlists by function first.

A first functional patch was then tried on the tile's routed database (the repair's
output, both rounds) in a scratch folder. ``eco/functional_patch.py`` simulates both
netlists on 4,096 random values of the registers, SRAM outputs and ports (half of them
leaning to zeros or ones), pairs their nets by these signatures, rewires the deepest gate
pins whose function differs and copies the new netlist's logic where no net of the layout
carries its function; ``eco/functional_patch.tcl`` applies the patch. It found 2 register
inputs to change (``u_frontend.end_cause[0]`` and ``u_frontend.cmd[185]``) and the 18 new
``declared_end`` registers, and added 226 gates and 18 scan flops stitched into the chain of
``u_frontend.chunk_offset[0]``. The new cells legalized with 28 of them moved up to 12.4 um,
and the 413 nets on them routed again with 0 violations in about a minute. The netlist
written back from the patched database simulates equal to the new netlist at every
endpoint, but the equivalence check finds it not equivalent to the repaired RTL (at
``desc_ready``; with an earlier version of the script, on 1,024 even values, at
``res_cause[0]``): some net pairs agree on every random value and still differ, so each
pairing that the patch relies on needs a proof. Its setup at SS reads -237.8 ps on 86
endpoints without any repair. Neither the patched database nor the patch is kept; the
two scripts stand in ``eco/``. The released block, built from its synthesis with the repair applied
in a scratch checkout on 8 threads, reached its repair with 0 gcell edges short of
tracks, 0 router violations, setup +19.0 ps in func and +163.9 ps in shift mode at SS
and hold +12.3 ps at FF in the flow; it was not signed off with it.

The front end's repair was therefore held back (e82538b). With the RTL of the front end and
the layout constraints of cd04ee7 in the flow (the reset pin's bound of one core period
kept there, ce9c087), the tile's global placement ends at the same 704,024.71 um, and the
tile reaches its GDS with placement +59.2 ps and repair +14.2 ps setup at SS and +9.5 ps
hold at FF, as before. The scripts of the runs above are not kept in the tree.

At e0d0965 the repair was part of the RTL again, the tile taking it by a functional patch of
its placement with every net pair that the patch relies on proved, and at 9303bbc it was held
back again, since the top did not route on the patched tile's views. Since 42a5cdd and
326f664 it stands again, the top's global route sparing the tile corners where its route had
stopped (record "Functional patch of the decoder tile"). Those proofs show that the simulated pairs above were wrong in
scale, not only in detail: 424 register and macro inputs change, not 2, since the repair
changes the command's select under conditions that random values seldom reach.

Reset bypass in the tile's layout
=================================

The tile's layout constraints hold ``core_rst_n`` at one core period in every stage, and
its placement stays that of the closure pass, since a tighter bound before placement
drives the placer's repairs to rebuild the reset tree across the macro columns (section
`Decoder tile`_). The tile's 450 ps half of the shift bound was then brought into the
stages after placement in three ways, each run from the same placement on 4 threads. The
figures are the flow's stage reports at SS; the clock tree stage's written constraints
reach the repair after global routing.

====================================== ============ ============ ============ =============
Where the 450 ps bound entered         Route, func  Repair, func Repair,      Nets routed
                                                                 shift        again
====================================== ============ ============ ============ =============
Nowhere (closure pass layout, kept)    -56.7 ps     +14.2 ps     -164.7 ps    1,013
The repair's round, with the slew fix  -56.7 ps     -132.0 ps    +43.1 ps     1,060
The clock tree stage's constraints     -144.9 ps    -144.9 ps    +61.8 ps     1,171, 1,440
                                                                              violations
A second repair round, bypass alone    -56.7 ps     +0.9 ps      +47.6 ps     1,013 + 374
====================================== ============ ============ ============ =============

In the one-round try, the 47 nets more that the sizing opened changed the reroute, and a
crossing net that the slew fix gives a new driver went round column B: 93.9 fF of wire,
439.5 ps into a buffer west of the column. With the bound from the clock tree on, the
repair after global routing took the reset paths to +47.4 ps but left the functional paths
at -499.4 ps on estimated wires and detailed routing at -144.9 ps, and the repair's reroute
ended with 1,440 violations, so the routing stage's database stood. The second round
(first run at 9c5b5a1, now the end of ``flow/dcmp_decoder/eco.tcl``) runs the first round unchanged, then times
only the paths from ``core_rst_n`` (every path that the clock launches is left out of that
round), sizes their cells to 25 ps above the 450 ps, and routes again the 374 nets on the
resized cells, with 0 violations. The tile then met both modes in the flow.

The top, built again on that tile's timing views, ended its repair at -35.0 ps of func
setup on 6 endpoints (TNS -109.4 ps; route -34.6 ps, clock tree -36.8 ps, placement
-6.7 ps), where the top built on the kept tile reads +2.9 ps. The failing paths are hops
from the parser's input buffer write registers to the east tiles' ``ib_wr_data`` pins. The
worst runs from ``u_parser.ib_wr_data[19]`` at (37.0, 240.6) um north along the west band
to a strong buffer at (38.7, 321.8) um, whose wire crosses tile 0 at the height of the
north tiles' pins (46.8 fF, 154.7 ps with the buffer at its end, at (293.2, 321.8) um),
and then down the middle column through twelve repeaters to tile 3's pin at
(318.8, 68.2) um: the repairs' buffer tree for the net's four tile pins takes its branch
to the east tiles over tile 0, where no repeater can stand, and not along the channel
between the rows. The round was therefore held back until the top placed those bits' repeaters
itself (section `Broadcast bits at the top`_); with them, the top built on this tile's views
meets func setup, and the round is part of the tile's repair.

Broadcast bits at the top
=========================

The parser drives 295 bits to all four tiles at once: the input buffer's write data and
byte count and the chunk descriptor, each a net with one pin on each tile's west edge. The
west tiles' pins stand beside the parser in the west band, and the east tiles' pins 277 um
further east at the same heights, across a west tile, where the top can place no cell.
After global placement the top now takes each such bit back to its driver (3,325
repeaters of the placement's buffering removed) and gives its east branch two dont_touch
BUFx12f at one height in the channel between the rows: one at the west band's east edge
and a hub in the middle column, which drives both east tiles' pins up and down the column
(``flow/chameleon_dcmp4/broadcast_repeaters.tcl``). The nets between them are left to the
repairs. Four pins of the east-north tile whose nets reach one tile only are passed over.

With the tile's new views the top's repair read -20.1 ps in shift mode on the reset pin's
wire to the east tiles against the top's 450 ps, since the repairs' buffer chain on that
wire now runs beside the broadcast repeaters. A second round of the top's repair times
those paths alone and sizes their cells, like the tile's, and routes again the 9 nets on
them (``flow/chameleon_dcmp4/eco.tcl``). The runs below are the flow's stage reports at SS
(func setup) on 4 threads, each from the top's floorplan.

============================================== ========== ========== ========== ========== ==========
Top                                            Placement  Clock tree Global     Route      Repair
                                                                     route
============================================== ========== ========== ========== ========== ==========
Kept tile, the repairs' own buffer trees       +11.7 ps   +34.1 ps   -14.1 ps   -2.0 ps    +2.9 ps
Tile with the second round, the repairs' trees -6.7 ps    -36.8 ps   -124.1 ps  -34.6 ps   -35.0 ps
Kept tile, broadcast repeaters                 +13.2 ps   +28.8 ps   +8.0 ps    7 router   not run
                                                                                violations
Tile with the second round, broadcast          +0.9 ps    -30.1 ps   +5.4 ps    -9.2 ps    +2.3 ps
repeaters, the top's second round
============================================== ========== ========== ========== ========== ==========

The run kept is the last: its global route ended 3 gcell edges short of free tracks, its
detailed route closed with 0 violations in 26 rounds, and its repair reads +2.3 ps of func
setup, +174.8 ps in shift mode and +9.8 ps of hold at FF, with 1 pin over the slew limit (30
before). Its clock tree stage reads -30.1 ps on a fab_clk pass-through bit launched 72.9 ps
after its capture clock, which the repairs after global routing mend. With the kept tile the
broadcast repeaters gave better stage figures, but detailed routing stopped itself after 20
rounds with 7 violations at the corner of tile 2 by the middle column and at the east band's
entry to the channel, so that layout was not taken further. 202 of 3,350 hops now route over
1.25 times their span at global routing, worst 1.84 times (206 of 3,001, worst 1.96 times,
before). In the flow's own scan_enable mode, which frees scan_en and scan_mode with the
tester's input budget, the repaired top reads -9.7 ps of hold at SS from scan_en to the
scan enable of the parser's input registers (+28.1 ps before); the sign-off command's
modes hold both inputs by case analysis, and the project's slack gate does not judge that
figure. It is listed here as a weakness of this layout and was not repaired.

Released block
==============

The released block failed global routing at the repaired RTL too (2,021 gcell edges short
of free tracks), for another cause: the stock macro placement step decides by its own
wiring estimate whether to keep cells off the macros, and at this netlist it kept none, so
the engine channels filled. Its floorplan now sets those keep-outs itself (record "Macro
keep-out of chameleon_dcmp"). At the present RTL it reaches its GDS with 25 gcell edges
over the adjusted capacity, all with free tracks, 0 router violations, and setup -13.5 ps
at global routing, +48.9 ps after routing and repair (SS), hold +12.2 ps (FF) after repair.

Layouts and sign-off
====================

The three levels were built again at e82538b, and the released block's whole run (``make
signoff``, ``-j 8``) was made on the files of d4c3866. The tile then took the second round of
its repair and the top its broadcast repeaters and its own second round (sections `Reset
bypass in the tile's layout`_ and `Broadcast bits at the top`_): the tile's repair and final
stages and the top from its synthesis ran again, 4 threads each, and both whole runs
(``--record``, rows in ``runs/signoff.csv``; the tile at ``-j 10``, the top at ``-j 11``) were
made on the files of 9b3c31c. The tile's placement and route are still those of the closure
pass. The figures below are the flow's stage reports and the whole sign-off runs.

=================================== ============================ ============================ ============================
Item                                Tile                         Top                          Released block
=================================== ============================ ============================ ============================
Setup at SS by stage (func)         +59.2, +27.6, -299.2,        +0.9, -30.1, +5.4, -9.2,     +74.6, +37.0, -13.5, +48.9,
(placement, clock tree, global      -56.7, +0.9 ps               +2.3 ps                      +48.9 ps
route, route, repair)
Shift setup after the repair        +47.6 ps                     +174.8 ps                    +116.9 ps
Hold at FF after the repair         +9.5 ps                      +9.8 ps                      +12.2 ps
Hold buffers (register, scan link,  753, 396, 335                3,045, 378, 608              not counted here
SRAM input)
Sign-off setup, func / shift        +17.0 ps / +56.3 ps          +23.7 ps / +178.2 ps         +57.2 ps / +160.4 ps
Sign-off hold (FF)                  +9.0 ps                      +7.4 ps                      +9.8 ps
Slew pins over 0.32 ns at SS        27                           19                           0
Whole run                           OPEN: mutants 83.3%,         OPEN: electrical, levels,    OPEN: goals (listed);
                                    electrical (listed)          goals (listed); mutants 90%, mutants 93.3%, coverage
                                                                 coverage 99.7%, DRC, LVS     99.7%, DRC, LVS, drop,
                                                                 pass                         gatesim pass
=================================== ============================ ============================ ============================

The checks across the levels on both final databases read: flat timing +0.9 ps of setup in
func mode at SS, hold +27.3 ps slow and +9.5 ps fast, and +227.8 ps in shift mode, the reset
pin's bypass into the tiles included; flat skew 34.16 ps slow and 36.83 ps fast over 51,494
sinks against 60 ps; the floorplan targets over both levels pass but for the outline items
(listed), the output register's valid flop now inside the east band; the tile abstract's
tracks, the rule report over the block, scan shift through all 28 chains, the tile's
netlists in the second simulator, and the reset and clock gating checks at four decoders
pass. The flat drop reads 0.907% on VDD and 0.906% on VSS against 2%. The tile's skew reads
28.25 ps slow and 20.74 ps fast against its 30 ps, and the top's 31.92 ps and 29.11 ps, with
the tiles' insertion points up to 22.28 ps slow and 27.74 ps fast from a top register
against the 30 ps share.
