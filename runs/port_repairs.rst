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
``tests/cases`` byte for byte. The front end's repair is held back, as section `Decoder
tile`_ gives, and stands as ``eco/frontend_fault_causes.patch``: the present RTL still
gives cause 4 in these cases, and ``fault_causes`` is listed as failing.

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
the top keeps 900 ps from its port and 450 ps to each tile's pin in shift mode. The tile
keeps the layout made with the whole 900 ps on those paths, and its sign-off misses the
450 ps (listed, section `Layouts and sign-off`_): a repair round that meets it on the
routed tile moved the top's functional timing to -35.0 ps (section `Reset bypass in the
tile's layout`_).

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

The front end's repair was therefore held back (e82538b). With the RTL of the front end and
the layout constraints of cd04ee7 in the flow (the reset pin's bound of one core period
kept there, ce9c087), the tile's global placement ends at the same 704,024.71 um, and the
tile reaches its GDS with placement +59.2 ps and repair +14.2 ps setup at SS and +9.5 ps
hold at FF, as before. The scripts of the runs above are not kept in the tree.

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
(``eco/tile_reset_bypass.tcl``, run at 9c5b5a1) runs the first round unchanged, then times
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
between the rows. Since a functional miss at the top weighs more than the tile's half of
the scan-mode reset bound, the second round is held back, the tile keeps the layout of the
closure pass with its shift miss listed, and the top's hop topology is the work before
the round can come in.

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

The three levels were built again at e82538b. The tile's layout is that of the closure pass
at every stage (placement +59.2 ps, repair +14.2 ps setup, +9.5 ps hold at FF), and a
rebuild in a clean worktree gave a byte-identical final DEF and netlist. The top's global
route ended 3 gcell edges short of free tracks (listed) and its detailed route closed with 0
violations. The figures below are the flow's stage reports and the whole sign-off runs
(``--record``, rows in ``runs/signoff.csv``). The released block's whole run (``make
signoff``, ``-j 8``) was made on the files of d4c3866. After the reset bypass trials
(section `Reset bypass in the tile's layout`_) the tile and the top were built again from
their synthesis and their whole runs made again on the files of f6b6b89, with the same
stage figures and sign-off figures as the runs of b1684ce and 8f5e592.

=================================== ============================ ============================ ============================
Item                                Tile                         Top                          Released block
=================================== ============================ ============================ ============================
Setup at SS by stage (func)         +59.2, +27.6, -299.2,        +11.7, +34.1, -14.1, -2.0,   +74.6, +37.0, -13.5, +48.9,
(placement, clock tree, global      -56.7, +14.2 ps              +2.9 ps                      +48.9 ps
route, route, repair)
Hold at FF after the repair         +9.5 ps                      +9.2 ps                      +12.2 ps
Hold buffers (register, scan link,  753, 396, 335                3,630, 423, 585              not counted here
SRAM input)
Sign-off setup, func / shift        +25.5 ps / -133.7 ps         +23.6 ps / +68.5 ps          +57.2 ps / +160.4 ps
Sign-off hold (FF)                  +9.0 ps                      +9.1 ps                      +9.8 ps
Slew pins over 0.32 ns at SS        27                           37                           0
Whole run                           OPEN: mutants 83.3%, slack,  OPEN: electrical, levels,    OPEN: goals (listed);
                                    electrical (listed)          goals (listed); mutants 90%, mutants 93.3%, coverage
                                                                 coverage 99.7%, DRC, LVS     99.7%, DRC, LVS, drop,
                                                                 pass                         gatesim pass
=================================== ============================ ============================ ============================

The tile's shift setup is the reset pin's bypass against the tile's 450 ps (fault 4). The
checks across the levels on both final databases read: flat timing +2.9 ps of setup in func
mode at SS, hold +26.2 ps slow and +9.2 ps fast, and -101.2 ps in shift mode on 38 reset
bypass endpoints (the tile's half overrun, listed); flat skew 42.77 ps slow and 41.53 ps fast
over 51,494 sinks against 60 ps (58.59 and 55.20 in the closure pass); the floorplan
targets over both levels pass but for the outline items and the output register's valid
flop, now 31 um west of the east band, since the reorder buffer's reset stage gates it
(listed); the tile abstract's tracks, the rule report over the block, scan shift through all
28 chains, the tile's netlists in the second simulator, and the reset and clock gating
checks at four decoders pass. The flat drop reads 0.908% on VDD and 0.906% on VSS against 2%.
