=====================================================
First full pass of the four-decoder derivative
=====================================================

.. sectnum::

Runs
====

This pass took the decoder tile ``dcmp_decoder`` to its GDS and its views, ran the whole
sign-off of the tile, attempted the top ``chameleon_dcmp4`` on the tile's final views, and
ran the released block through ``make signoff`` on the present RTL. The runs below decided
something. Every figure that involves an SRAM rests on its typical-only view and is an
estimate.

======================================================== =========== ================================
Run                                                      Commit      Result
======================================================== =========== ================================
Tile, every stage to the GDS and its views, 8 threads    5bfe4f1     0 router violations
                                                         (RTL),
                                                         98e4b0b
Whole sign-off of the tile, ``-j 4``, 55 min 35 s        the above   SIGNOFF FAIL, 24 passed
Top on the tile's final views, to detailed routing       dfbaccc     52 router violations, stopped
Released block, ``make signoff`` on 8 threads            df0d01e     GDS, 0 router violations
Tile at df0d01e, to global routing                       df0d01e     20,888 tracks of overflow
======================================================== =========== ================================

The records "Routing of the decoder tile dcmp_decoder" and "Clock tree, routing and GDS of
chameleon_dcmp4" give the layout of each level, with the global routing trials, slack by
stage, skew and hold buffers.

Whole sign-off of the tile
==========================

``signoff run signoff/dcmp_decoder.toml -j 4`` read the tile's final DEF and GDS of the run
above. It was the tile's first whole run and was not recorded. The verdict was:

::

    SIGNOFF FAIL dcmp_decoder (not signed off): 24 passed; failed: mutants, gatesim,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The checks that passed include equivalence and the RTL comparison of both netlists, LVS,
DRC, routing, the grid, the drop fed at every M8 pin (0.30%), slack at every corner in both
modes (36 of 36) and the tile's 15 port budget and constraint checks. Its figures are given
below.

========================== ====================== ==========================================
Figure                     Value                  Note
========================== ====================== ==========================================
Synthesized cells          48,370                 ceiling 94,000
Die, core                  41,369 um2, 40,236 um2 235.008 x 176.032 um
Cell area                  8,390.6 um2
Setup slack                +20.2 ps               slow corner, worst of both modes
Hold slack                 +12.1 ps               worst of every corner
Power                      56.5 mW                the top's workload, tile 0
Wire length                891,190 um
========================== ====================== ==========================================

The four failures are given below with their causes.

- ``electrical``: 25 pins over the 0.32 ns slew limit at SS (19 at TT, 16 at FF), worst
  0.515 ns at a repair buffer on a net between the engine channels. The flow's repair reads
  those nets below the limit, and a 25% slew margin in the repair made timing worse
  (-204.8 ps) and left 43 pins over, so it was taken back.
- ``gatesim``: the bench with the tile's synthesized and final netlists failed from every
  random start. The RTL tile fails the same way under the same simulator options, so the
  netlists are not at fault. Two causes were found. The front end's ``next_received`` and
  ``next_truncated`` had no reset, and after a reset the decoder's clock gate stays closed
  until the first descriptor, so the first chunk of every decoder began with a random
  count (from an all-ones start every first chunk ended at once as truncated). The
  checkers armed on a reset that a random start shows for a cycle or two through the
  synchronizer and reset stage, and then judged random credit counters. Both are fixed in
  df0d01e. With the fixes, the sign-off's gate-level run of the resynthesized netlist
  passed from all four starts, and the second simulator passed it four-state from X
  (186,951 cycles, 34 chunks, no error).
- ``mutants``: 23 of 30 caught (76.7%, bar 85%). The tile's bench ran the workload alone,
  so faults in the CRC check, the error causes and the configuration went unseen. The
  tile's bench now runs the top bench's twelve runs (100be4b).
- ``record``: the tile had no rows in ``runs/signoff.csv``, since this first run was not
  recorded.

The top
=======

The top was taken to detailed routing on the tile's final views and GDS, with the tile's
share of one M6 and M7 track in eight. Global routing passed its gate with no edge short of
free tracks, but the router read 19% of the die, the tile rows, as asking for more than
detailed routing can fill, and setup at -154 ps on 33 endpoints. Detailed routing fell from
116,091 violations to 52 in 27 rounds and then stopped falling, mostly M6 and M7 shorts over
the tiles, and the extraction refused the layout. No final database of the top on the
tile's final views exists, so the top's whole sign-off run did not run.

The share of M6 and M7 over a tile decides both levels, as the trials below show. Each figure
is the end of global routing on the present floorplans.

=========================================== ============ =================================== ==================================
Top's share over a tile                     Top's M6     Tile                                Top
                                            tracks a row
=========================================== ============ =================================== ==================================
Band of 36.7 um across the tile's middle    432          150,356 tracks over (half selects)  routes
One track in eight, index 0 mod 8           344          31 edges over by 1, all free,       52 violations after detailed
                                                         routes with 0 violations            routing, stopped
Three in sixteen, indices 0, 4 and 8 mod 16 516          1,598 tracks over, 6 edges short    passes the gate, +25.8 ps
Five in thirty-two                          430          10,264 tracks over                  not run
One track in four, indices 0 and 4 mod 8    688          10,400 tracks over                  routes, 0 violations
=========================================== ============ =================================== ==================================

No share serves both levels. The tile needs about 1,700 M6 tracks to carry its crossing
between the engine channels (the odd lane's word, the odd drain word and the row write data,
with their controls), and the top needs about 430 a tile row at 70% use for its bits across
the tile rows. The top's slew check also fails on every hop across a tile (about 250 um of M6
at 0.484 ns against 0.32 ns, 291 pass-through repeater inputs on the stand-in layout), since
the top can place no repeater within a tile's width. Both point at the same change, repeater
sites for the top inside the tile rows, which would also let the top's bits take fewer
tracks over the tiles. That is the next design step and is not started.

Checks across the levels
========================

The project's checks across the levels are make targets run by ``make signoff-four``. Without
a final top they were run on the newest consistent pair of databases, as given below, and
each was seen to fail on a bad input. Their figures are the reason the items stay open,
not a sign-off of the pair.

====================== ==================================== ==========================================
Check                  Databases                            Result
====================== ==================================== ==========================================
Flat setup and hold    tile final (11:13), top final on the setup func slow -241.9 ps, fast +71.9 ps;
                       tile's placed views                  shift slow -45.9 ps; hold -170.9 ps slow,
                                                            -108.7 ps fast (fail)
Flat skew              as above                             core_clk 311.4 ps slow, 191.2 ps fast
                                                            (fail), tile insertion 265 / 161 ps,
                                                            inside a tile 50.4 / 38.0 ps; fab_clk
                                                            7.1 ps
Flat drop              tile final, top global route on the  21.29 mV VDD, 22.05 mV VSS (3.04%, 3.15%,
                       tile's final views                   fail); tile alone 16.85 mV against 8.4 mV,
                                                            top alone 7.94 mV against 5.6 mV
Rule report, whole     as above                             0 shapes on reserved tracks in 242,432
block                                                       routed nets, 0 padding violations beside
                                                            166,358 cells; each tile's trunk 97.28% on
                                                            M6 and M7, the top's not routed
Scan shift at the top  tile final, top routed (12:23)       29 of 29 chains shifted, 29 of 29 lengths
Floorplan targets      both placed on the final views       tile 35 of 35, top 34 of 34, levels 11 of
                                                            11; 61.39% starting utilization
Tile abstract          the tile's final views               reserved and shared tracks obstructed: 0
Tile model             the tile's final database            99 of 4,800 arcs beyond 2 ps or 2% at slow
                                                            (largest 3.53 ps), 95 typical, 96 fast
                                                            (fail)
====================== ==================================== ==========================================

The flat timing and skew are dominated by the top's clock tree of that pair, which was
built on tile models with no insertion delay, so every tile register was clocked about
265 ps after the top's. Once the top's tree balanced a 250 ps model, fast skew passed at
54.8 ps and slow hold at +15.7 ps. The tile's own spread over its registers and SRAM pins,
50.4 ps against its 30 ps share, comes from the SRAM clock pins taken 12 to 27 ps early on
purpose, and the registers alone spread 32.9 ps. The drop misses at both levels: the tile's
supply straps stand at half the flat block's density, which the tile's routing needs.

RTL changes of this pass
========================

The RTL changed four times in this pass, each from a report of these runs.

======== =====================================================================================
Commit   Change and the report behind it
======== =====================================================================================
ea208bd  The copy engine's read selects built per half of the window behind kept nets. The
         tile's trial global route counted about 960 window read nets between its channels.
7951255  The front end's descriptor and row receive registers on the free-running clock, so
         that no tile input reaches the clock gate's enable, which had missed setup by 38.6 ps
         after the tile's clock tree.
5bfe4f1  The read selects by bank parity, to match the tile's columns of even and odd banks:
         global routing went from 150,356 tracks of overflow to 999.
df0d01e  The reset of ``next_received`` and ``next_truncated``, and the checkers' arming
         after six cycles of reset, from the tile's gate-level run.
======== =====================================================================================

At df0d01e the bench passes 16 of 16 at both counts (26.802 and 13.289 bytes a cycle), the
reset check 17 of 17 at both counts, and the mutation check at four decoders catches 27 of 30
mutants and 18 of 20 in control logic, with the same five survivors as before, and its
coverage check passes (CI dry run). Run from random starts and from all ones with the
sign-off's gate-level options, the RTL tile of df0d01e passes the workload from every start.
The synthesized cells by level, with the hierarchy kept, are given below.

======================= ======== ======== ===========
Level                   Cells    Flops    Area (um2)
======================= ======== ======== ===========
Tile ``dcmp_decoder``   48,120   9,615    6,995.5
Top without the tiles   53,069   13,981   7,737.6
======================= ======== ======== ===========

The RTL is not frozen. The share conflict above may need the tile to carry repeaters for the
top, or less of its own crossing, which is a change of the tile's RTL or ports, so the
outline and the cell area are not yet final.

The released block
==================

``make signoff`` of the released two-decoder configuration ran on df0d01e with 8 threads and
built every stage to the GDS in 7 min 48 s: global routing ended with 15 gcell edges over the
adjusted capacity by 16 tracks, all with free tracks, detailed routing and the repair with 0
violations, and the repair stage with setup +44.6 ps (TNS 0) at the slow corner, hold +18.8
ps slow and +12.2 ps fast, and shift +111.6 ps. The starting utilization is 61.84% of
release 1.0's outline. At ea208bd the same flow had stopped at its global routing gate with
7,914 gcell edges short of free tracks.

The whole sign-off run that ``make signoff`` then starts takes about two hours on this
block, which did not fit the working time, so it was stopped at its start and the project's
own checks were run on the final database. They are given below. ``signoff run
signoff/chameleon_dcmp.toml --only slack,electrical,clocks -j 6`` then ran on the same final
database, with the result given after the table.

============================ ======= ===============================================================
Own check                    Result  Figure
============================ ======= ===============================================================
Floorplan targets            pass    core 453.33 x 283.50 um, 1.599:1, 61.84% starting utilization
Drop, the flow's analysis    pass    1.49% VDD, 1.38% VSS at SS, fed at the chip's bumps
Router violations            pass    0 in detailed routing and in the repair
Rule report                  pass    0 reserved-track shapes, 0 padding violations, trunk 98.35%
Skew, final                  fail    2 of 26 SRAM clock pins 1.93 and 2.11 ps after the latest
                                     register at the slow corner (core_clk within 60 ps)
Stage slack                  fail    4 pins over their Liberty limits after the repair, both modes
Scan shift, final netlist    pass    18 chains of 545 to 1,897 flops
Reset check                  pass    17 of 17
============================ ======= ===============================================================

The sign-off command's groups on the same final DEF passed slack (36 of 36 items, every
corner in both modes) and failed ``electrical`` on slew: 10 pins over 0.32 ns at SS (9 at TT
and FF) in both modes, worst 0.714 ns at ``rebuffer13647/A``, the nets that the stage slack
check also names.

Tile at the final RTL
=====================

The tile's flow was run again on df0d01e with the layout of its recorded run. The fix in the
front end removes 192 cells, and the placement that followed ended global routing with 20,888
tracks of overflow and 14,102 gcell edges short of free tracks, against 31 edges over by one
track at 5bfe4f1. The tile therefore has no layout at the present RTL. A change this small
moving the route this far shows how little margin the tile's M6 has over its columns, which
is the share conflict of section 3 seen from the tile's side.
