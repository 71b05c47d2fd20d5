=====================================================
Wider decoder tile and the derivative's outline
=====================================================

.. sectnum::

Cause
=====

The decoder tile ``dcmp_decoder`` at the RTL of df0d01e, with the layout of its recorded
run at 235.008 x 176.032 um, ended global routing with 20,888 tracks of overflow and 14,102
gcell edges short of free tracks. The change of the RTL behind it is 192 cells (the reset of
two front-end flags), and the same layout had ended with 39 tracks over the adjusted
capacity, all with free tracks, at 5bfe4f1. The failing route asked for 1,809,250 tracks
against 1,578,567 at 5bfe4f1, 15% more, with M6 over the tile 51% used against 44%. Its
tightest spot lies over column C near the north edge, where the east channel's wires cross
the odd banks on M6.

::

    [WARNING GRT-9012] 40% of the die asks for more than detailed routing can fill, up to
    181% near (166.4, 156.2) um. With 53149 tracks over 115% and 14102 gcell edges short of
    free tracks (1.1 tracks a crowded gcell), it is unlikely to close

Every trial below was a tile run to global routing from the same netlist at 4 threads, with
the one-in-eight share of M6 and M7 for the top unless stated.

=================================================== =========== ======================== =================
Tile outline                                        Die width   Global route             Setup at global
                                                                                         route
=================================================== =========== ======================== =================
As recorded                                         235.008 um  20,888 tracks over,      not read
                                                                14,102 edges short
6.912 um more in the east engine channel            241.920 um  30,551 tracks over       not read
13.824 um more in the west engine channel           248.832 um  193 over the adjusted    not read
                                                                capacity, then 2 edges
                                                                short after the repair
13.824 um more in the east engine channel           248.832 um  242 over the adjusted    -524.8 ps
                                                                capacity, all with free
                                                                tracks
The same with the top's share at one track in four  248.832 um  34,287 tracks over       not read
=================================================== =========== ======================== =================

A trial meant to place without timing weights ran with the weights on, since the flow's
call of the stock flow does not pass make's command line on, so it repeated the recorded
figure and is not counted. With 13.824 um more in the east channel the route's wire demand
fell by 12%, M6 use over the tile fell to 38%, and the stage passed its gate. The tile is
now 248.832 x 176.032 um (commit fafe747), with the flow pinned at 4 threads. The width is
a whole number of sites and of eight-track periods, so the reserved and shared tracks keep
their places.

Tile run at the wider outline
=============================

The tile ran from synthesis to its GDS and views at fafe747 and 4211fe5 on 4 threads.

============ ============ ============ ============ ============
Stage        Setup, func  Setup, shift Hold, slow   Hold, fast
============ ============ ============ ============ ============
Placement    +59.2 ps     +257.4 ps    +9.1 ps      -7.5 ps
Clock tree   +40.0 ps     +255.1 ps    +17.8 ps     +10.1 ps
Global route -524.8 ps    +277.1 ps    +26.3 ps     +10.0 ps
Route        -49.7 ps     +284.9 ps    +21.8 ps     +9.8 ps
============ ============ ============ ============ ============

Global routing ended with 202 gcell edges over the adjusted capacity by 242 tracks, all
with free tracks, and detailed routing ended with 0 violations. The global route's setup
figure comes from estimated wires that detour, and the routed figure is 17 endpoints at
-49.7 ps. Hold buffers by class were 377 register, 210 scan link and 132 SRAM input after
the tree (719), and 1,132, 443 and 163 after the global route (1,738).

The repair on the routed database reached setup +30.2 ps, hold +31.5 ps slow and +12.5 ps
fast, and 26 slew violations, from 144 before it, with 608 hold buffers, 187 repair
buffers and 112 repeaters for far loads. It opened 3,677 nets, and their reroute stopped
at 128 violations over bank 4 after 9 rounds, where the count no longer fell.

::

    [WARNING DRT-9910] 128 violations are left after 9 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
    u_engine.g_bank\[4\].u_sram.u_macro)

Two further attempts were taken back. Routing every signal wire again on the repair's
guides ended at 5,660 violations, and taking up only the wires of the nets in violation
ended at 1,119. Locking the unchanged cells around the repair's legalization opened the
same 3,677 nets, since they belong to the repair's own cells. The tile's repair script now
keeps the routing stage's database, which has no violations, when the repair's route does
not close (4211fe5), so the tile's final database, GDS and views carry the routed figures
above without the repair.

The tile's own checks on that final database:

============================ ======= ===============================================================
Own check                    Result  Figure
============================ ======= ===============================================================
Floorplan targets            pass    35 of 35, 72.49% starting utilization against a planned 75%
Router violations            pass    0 in the routing stage, the repair's route discarded
Rule report                  pass    0 reserved-track shapes in 60,857 routed nets, 0 padding
                                     violations beside 33,440 padded cells, trunk 97.97% on M6/M7
Skew, final                  fail    74.19 ps slow, 55.22 ps fast over 9,615 registers and 9 SRAM
                                     clock pins against 30 ps, from the input buffer's clock pin
                                     (early on purpose) to the latest register
Timing model                 fail    2 (slow), 38 (typical) and 74 (fast) of 4,800 arcs beyond
                                     2 ps or 2%, largest 2.82 ps at an input buffer write setup arc
Abstract tracks              pass    4 of 4, 0 reserved and 0 shared tracks obstructed in R0 and MX
============================ ======= ===============================================================

The top's outline
=================

At 610 x 381 um the wider tiles leave the east band too narrow for the reorder buffer's
columns: with the west band at 40 um and the middle column at 12.3 um the columns ended
0.25 um beyond the core. With the reorder gap at 8 um, stage 2's region along the east
edge was 5,368 sites short, and with the crossbar channel also cut to 12 um the top placed
but missed by -411.7 ps on the output register's control. A core of 617.544 x 386.1 um
(1.599:1, 59.85%) with the middle column at 12.288 um placed at -37.0 ps with the
stream's output registers held in the east band (9ddcc1e), but on the tile's final views
its global routing failed the gate with 4,691 tracks of overflow and 855 gcell edges short,
tightest at (281.6, 132.2) um, the west tiles' east edge beside the narrow middle column.

With the middle column at 27.648 um (18 steps of 15.36 um) and the core 632.88 x 386.1 um,
the global route ended with 5 tracks of overflow and 3 edges short, near tile 0's west
edge, and detailed routing then closed with 0 violations at one track in eight over the
tiles, where at 235 um and a 26.1 um column it had stopped at 52. The top's core is now
632.88 x 386.1 um (77c1076), 1.639:1 and about 58.4% over every level, against the
specification's 1.6:1 and 61%. Both misses and the 3 short edges are listed in
``signoff/pending``, and the global routing gate reads that row.

The top's run at 77c1076, f25691b and 24a7a79 gave the figures below, with the tiles' final
views.

============ ============ ============ ============ ============
Top stage    Setup, func  Setup, shift Hold, slow   Hold, fast
============ ============ ============ ============ ============
Placement    +38.4 ps     +106.8 ps    +1.3 ps      -13.3 ps
Clock tree   +22.0 ps     +104.9 ps    +20.7 ps     +10.0 ps
Global route -100.3 ps    +130.6 ps    +24.7 ps     +9.9 ps
Route        -78.4 ps     +146.4 ps    +8.4 ps      -4.7 ps
Repair       -3.4 ps      +146.4 ps    +23.8 ps     +9.2 ps
============ ============ ============ ============ ============

Hold buffers by class were 1,422 register, 113 scan link and 726 SRAM input after the tree
(2,261), and 2,390, 205, 794 and 539 at output ports after the global route (3,928). The
routed setup misses are on the core clock (27 endpoints, -358.6 ps in all) and -3.3 ps on
the fabric clock. The repair reached setup -10.8 ps, hold +34.0 ps slow and +12.0 ps fast
and 41 slew violations, opened 4,757 nets, and its reroute stopped at 50 violations over
the tiles after 10 rounds and at 17 after 6 more, so the top's repair script now goes on
for up to 64 rounds and then keeps the routing stage's database (f25691b), as the tile's
does. A repair of timing alone, to a hold margin of zero and without the slew repair,
reached setup +10.0 ps and hold +8.9 ps fast but still opened 3,824 nets, and its reroute
stood at 30 violations after 17 minutes; it was stopped and not taken. Sizing alone for
setup, hold buffers to zero and the unchanged cells locked around legalization opened 100
nets, which routed with 0 violations in one call. That is now the top's repair (24a7a79):
setup -3.4 ps on 2 endpoints (TNS -4.4 ps) and hold +23.8 ps slow and +9.2 ps fast after
extraction, with 23 more hold buffers (3,951 in all).

Whole sign-off runs
===================

Each level's whole run read its final DEF and GDS with ``--record``, one run at a time on
8 jobs.

===================================== ================== =============================================
Run                                   Time               Verdict
===================================== ================== =============================================
Released block at df0d01e             2 h 1 min          SIGNOFF FAIL, 26 passed; failed: electrical
                                                         (10 slew pins at SS, worst 0.714 ns); open:
                                                         goals
Tile, first run                       26 min             SIGNOFF FAIL, 23 passed; failed: slack, and
                                                         gatesim and record on stale rows of
                                                         ``signoff/pending``; open: mutants, electrical
Tile, with the stale rows removed     27 min             SIGNOFF OPEN, 24 passed; open (listed): slack,
                                                         electrical, mutants
Top, unrepaired database (f25691b)    69 min             SIGNOFF FAIL, 22 passed; failed: crossings,
                                                         power, ir, slack, electrical; open: levels,
                                                         goals
Top, repaired database (24a7a79),     4 min              slack 36 of 36 (and its row, now removed);
``--only slack,electrical``                              electrical open (listed)
Top, repaired database, ``-j 12``     44 min             SIGNOFF OPEN, 23 passed (setup +1.0 ps, hold
                                                         +7.1 ps); open: crossings, power, ir,
                                                         electrical, levels, goals
===================================== ================== =============================================

The tile's figures are setup -40.9 ps at SS in func mode on 13 of 21,625 endpoints (the odd
bank selects to the lanes across the east channel), hold +9.4 ps at FF, 135 pins over the
0.32 ns slew limit at SS and 2 over their capacitance limit, all of them the missing
repair's; 83.3% of mutants caught (25 of 30, 85% in control logic); power 56.7 mW on the
top's workload, 40.0 mW of it in the macros; drop 0.25% fed at every M8 pin; wire length
908,622 um; skew 55.9 ps and clock latency 294 ps at SS. The released block's figures are
setup +52.1 ps, hold +11.6 ps, power 218.1 mW and 137,705 synthesized cells.

The top's figures are setup -37.6 ps at SS in func mode on 14 of 30,262 endpoints (the
reorder buffer's row read slot to its bank write data), hold -1.7 ps at FF on 2 endpoints
(a pass-through input to its stage 1 flop), 66 pins over the slew limit at SS (worst
0.907 ns), 0 router and 0 DRC violations, LVS passed, 53,770 synthesized cells and
1,765,666 um of wire; ``levels`` is open since the tile's run is open. Its crossing check
failed on two items:

::

    fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[25] (asynchronous)
         to g_decoder[3].u_decoder.scan_in[4] (core_clk)
    fail reset/core_rst_n: core_rst_n reaches g_decoder[0].u_decoder.core_rst, which is no
         flip-flop, ...

The tiles are timing models at the top, so the command cannot follow the reset into a
tile's reset stages nor a scan input into a chain head. Two entries now name them, as
``other`` and ``static`` with their reasons, and ``--only crossings`` then passes 5 of 6
items. The last one is a real structure of the top's netlist: synthesis merged the reset
synchronizer's scan-mode bypass into the parser's reset stage input, an OA222 whose third
term is the mux's consensus term (the inverted raw reset or the synchronizer's output), so
the raw reset reaches that stage whatever ``scan_mode`` holds, where the flat block's check
finds it at the synchronizers' first stages only. Keeping the synchronizer's mux as its own
cell is the fix, not yet made. Power and the drop stopped with an error, since the top's limits give power
to the 256x256 and 64x256 SRAMs, which stand inside the tiles, and the command requires
each listed macro in the top's own layout; both are listed with 'tool:' and the project's
flat drop script stands in.

Checks across the levels
========================

The project's checks ran on the tile's and the top's final databases of the runs above.

====================== ======= =====================================================================
Check                  Result  Figure
====================== ======= =====================================================================
Flat timing            fail    func setup -49.7 ps slow inside the unrepaired tile (-6.8 ps across
                               a tile's edge), +149.0 ps fast; hold +21.9 ps slow, +9.2 ps fast;
                               shift setup -15.9 ps slow across a tile's edge (with the unrepaired
                               top: setup -78.4 ps, hold -4.6 ps fast on one endpoint)
Flat skew              fail    core_clk 78.53 ps slow, 60.13 ps fast against 60 ps over 51,393
                               sinks, from a tile's input buffer clock pin to the latest register;
                               fab_clk 5.13 and 17.44 ps
Flat drop              fail    4.41% on VDD and 4.09% on VSS against 2%, worst inside tiles 1 and 3
Rule report, all       pass    0 reserved-track shapes in 324,664 routed nets, 0 padding violations
levels                         beside 165,900 padded cells, trunk 97.27% on M6 and M7
Scan shift at the top  pass    29 of 29, every chain of 28 from top port to top port
Floorplan targets      pass    9 of 11, outline aspect and utilization open and listed; tile 35 of
                               35; top 32 of 34 with the same two open
Tile abstract          pass    4 of 4
Tile netlists, four-   pass    2 of 2, the synthesized and final netlists on the workload
state simulation
Reset, four decoders   pass    17 of 17
Top skew, final        fail    45.75 ps slow and 34.35 ps fast over the top's registers, SRAMs and
                               tile insertion points (pass against 60), tile insertion points up
                               to 45.75 ps from a top register against their 30 ps share
Top rule report        pass    0, 0, trunk 96.06%
====================== ======= =====================================================================

Left open
=========

The tile's outline departs from the plan, and the top's outline misses the specification's
61% and 1.6:1. Neither level routes at the plan's outline at the present RTL. The findings
are the review's D1 to D3 with the tile's width as a fourth term, and a design that meets
the outline needs a change in the tile's arrangement or repeater sites for the top within
the tile rows, not in layout settings. The derivative's RTL is therefore not frozen.
