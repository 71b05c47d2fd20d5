=====================================================
Routing of the decoder tile dcmp_decoder
=====================================================

.. sectnum::

Run
===

The run recorded here took the decoder tile from the RTL of commit 5bfe4f1
(the copy engine's read selects by bank parity) through every stage to the
GDS, with the layout of commits 7e83188 and 98e4b0b and the stages of
9de1307, on 8 threads, with ``make -f Makefile.flow.mk LEVEL=dcmp_decoder``
and the targets ``final``, ``views``, ``check-route``, ``check-rules``,
``check-skew-final``, ``check-model`` and ``picture``. The outline is the
tile's own, 235.008 x 176.032 um. The last change tried and taken back is
given in section 3. Timing is at the slow corner for setup and
at both corners for hold, with the 5 % derates and 10 % on the SRAMs. The
SRAM views are typical only, so every figure that involves a macro is an
estimate.

Global routing
==============

The tile placed with timing met, but the first global routes of the clock
tree database ended with about 150,000 tracks of overflow, more than half of
the die over capacity, and 2,490 nets across the two back-to-back columns B
and C, over the 1,387 M6 tracks that the top's band and the supply vias left
there. M6 is the only horizontal signal layer over a macro. The causes below
were found at global route, each from the congestion report, the crossing
count by driver and the placement.

The read selects first. With the banks of each channel's columns numbered by
index (0 to 3 west, 4 to 7 east), every lane read all eight banks, and the
lane registers, the merge into the history and the row write spread over
both channels. The copy engine now selects by bank parity, so the even banks
face the west engine channel and the odd ones the east channel, and only the
odd lane's word, the odd drain word and the row write cross between them.
Holding each half's selects and the merge in its channel by regions (fences
found by query) had cut the M6 overflow over the columns from 39,742 to 328
tracks at the index selects, but then left the west channel's vertical tracks
short by 12,000 to 27,000 tracks, since the even and odd banks' read pins
stood 85 um apart in each channel and three 256-bit words crossed between
them.

The top's share of M6 and M7 second. A band of 432 M6 tracks across the
tile's middle took both layers from the middle of every bank's pin edge. The
share is now one M6 and M7 track in eight (index 0 modulo 8 of the kit's
grid): the top keeps 344 M6 tracks over a tile row and the tile 1,719. One
track in four gave the tile too few M6 tracks over its columns.

The read pins' height third. The south bank of every column now stands
mirrored about x, so that its read pins lie along its north edge beside the
north bank's. A channel's selects read all four of its banks, and their read
pins now span 74 um of the column's height instead of 121 um. Mirroring the
north banks instead gave 21,280 tracks of overflow, and mirroring the south
banks of columns A and B alone 346.

The supply grid had to follow. With the top's tracks obstructed before the
grid was built, the grid builder left out nearly every M5-M8 via and then
dropped the unconnected M8 straps, 55 of the 56 of each net, while the
floorplan check still read each grid as one piece. The top's tracks are now
obstructed after the grid, with the reserved ones, and every M5 and M8 strap
is centred on a track of index 5 modulo 8, so that its via landings, one
track wide, keep off the top's and the reserved tracks. The pairs stand
3.072 um apart on both layers, half the flat block's density, since every
via takes an M6 and an M7 track where it lands. The last global route reports
the figures below.

::

    M2              405205        151466           37.38%             2 /  0 / 28
    M4              500329        253990           50.76%             1 /  0 / 11
    M6              676344        300132           44.38%             0 /  0 /  0
    Total          3854848       1578567           40.95%             3 /  0 / 39
    [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.

The table below gives the trials that decided, each judged at global route
on 8 threads (the first four at the earlier RTL with the selects by index).
The figures of the trials marked with a star rest on a supply grid without
most of its M5-M8 vias, left out as section 2 gives, and are too good by
their landings.

====================================================== ========== ================================
Trial                                                  Overflow   Worst spot or state
====================================================== ========== ================================
Band of 432 M6 tracks, selects by index                150,356    940 %, 2,490 nets across B and C
One track in four for the top (*)                      131,378    340 %
Fences of the halves, west channel 29.8 um (*)         11,929     west channel, vertical
Fences, columns C and D mirrored (*)                   15,118     231 %
Selects by parity, one track in eight (*)              999        west channel, vertical
South banks mirrored (*)                               83         M2 and M4 under columns B and C
Straps on index 5 modulo 8, half density (*)           7          one M8 strap of each net left
Top's tracks obstructed after the grid                 39         31 edges over by one track
====================================================== ========== ================================

The route of the last row still has 31 gcell edges over the adjusted
capacity by one track each, all with free tracks, and none over its full
track count, which the stage's gate accepts as it did for release 1.0.

Trials of a wider tile, at the selects by index, gave 14,288 tracks at
+6.9 um, 922 at +13.8 um and 15 at +27.6 um. They rest on a grid whose vias
were left out in the same way and were not pursued once the parity selects
routed at the tile's outline.

Clock tree and hold
===================

The tree builder reported 279 to 288 ps of latency and 9.2 ps of skew at
the slow corner over 9,624 sinks, with 327 buffers in 10 levels and the
SRAM clock pins on buffers of their own in the register tree. The rule
report counts 97.16 % of the 3,757 um of clock trunk on M6 and M7, against
95 %. The hold buffers of each class in the database after each stage are
given below, with the 10 ps of hold margin that the tile keeps for the
4 to 6 ps that flat timing reads worse.

=============== ========== ========== ==========
Class           Tree       Global     Repair
=============== ========== ========== ==========
register        300        720        808
scan link       68         141        244
SRAM input      255        263        285
Total           623        1,124      1,337
=============== ========== ========== ==========

The skew check over every register and SRAM clock pin missed its 30 ps
share, with 50.4 ps at the slow corner and 38.0 ps at the fast one. The
registers alone stand 32.9 ps apart at the slow corner, and the SRAM clock
pins arrive 12 to 27 ps before the registers' mean, since the shared
clock tree hooks take a delay buffer out of each SRAM's branch after the
tree is built. A run that kept those delay buffers and bounded the tree's
skew at 10 ps read 27.0 ps at the slow corner and 24.3 ps at the fast one
on the routed tile. It also left the routed tile at -54 ps, and the repair
then opened 1,997 nets, whose detailed route stopped at 61 to 66
violations in two calls. That change was taken back, and the skew stays
open.

Slack by stage
==============

Setup at the slow corner and hold at both corners are given below in ps,
for the functional mode and, in brackets, the shift mode. The global route
figure rests on the router's estimated parasitics, and the detailed routes
on extracted ones.

================= ============== ============= ============ ============
Stage             Setup (shift)  TNS           Hold slow    Hold fast
================= ============== ============= ============ ============
Placement         +49.5 (+213.8) 0             +9.8         -8.6
Clock tree        +22.9 (+229.4) 0             +26.7        +10.1
Global route      -270.6 (+211.3) -31.2 ns     +26.2        +10.0
Detailed route    -23.1 (+225.7) -37 ps        +26.5        +10.1
Repair            +18.4 (+225.7) 0             +30.1        +12.3
================= ============== ============= ============ ============

The repair stage found 31 pins over their slew limit on the routed tile
and left 4, and put 27 repeaters on loads over 60 um from their drivers.
Its own detailed route of the 659 opened nets stopped after 5 rounds with
58 violations over column C, whose count no longer fell, and extraction
then refused the layout. The tile's repair script therefore runs the router
again for up to 64 rounds, which ended with 0 violations. The inputs keep
101.0 ps of slack and the outputs 62.2 ps against the tile's 480 ps outside.

Final database and views
========================

The detailed route ended with 0 violations in 3 min 3 s, the repair's with 0.
The final stage wrote ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
``.gds`` with 57,814 cells. ``make views`` now takes the final database and
its parasitics once the final stage is current. The abstract has 605 pins,
M6 open on the 687 reserved and 344 shared tracks and M7 on 918 and 459, and
the M8 straps as supply pins. Each corner's model is written in a session of
its own from the view constraints, which set no driving cell, with the clock
propagated. Their headers say that paths through an SRAM rest on its
typical-only view. The clock's insertion delay in the models is given below
in ps, rising edge, from the smallest to the largest clock slew of their
tables.

========== ============================ ============================
Corner     min_clock_tree_path          max_clock_tree_path
========== ============================ ============================
slow       229 to 262                   292 to 325
typical    170 to 192                   221 to 243
fast       137 to 151                   181 to 195
========== ============================ ============================

``check-model`` compares each model with the tile's flat timing of the same
database and parasitics. It failed at every corner: 99 of 4,800 arcs at the
slow corner, 95 at the typical and 96 at the fast one lie beyond 2 ps or
2 %, the largest by 3.53 ps (the hold check of ``res_credit``). Most are
setup arcs of ``ib_wr_data`` into the input buffer with a 30 ps input slew,
about 2.8 ps off. Run on a copy of the slow model with one setup table of
``desc_valid`` raised by 20 ps, the check gave its largest gap there.

Sign-off groups
===============

The sign-off command's slack and electrical groups were run on the final DEF
with ``--only slack,electrical -j 2`` in 10 min 57 s, and gave the lines
below. Setup and hold are met in both modes at every corner. The slew limit
of the constraints, 0.32 ns, is broken on 25 pins at the slow corner, most
of them repair buffers on long nets, while the repair stage counted 4 pins
over Liberty's own limits.

::

    FAIL  electrical   7 of 13 items passed, 655 s
            fail slew/func/SS: 25 pins over; worst rebuffer15611/A 0.5154 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 656 s
    figures: period_ns=0.9 setup_slack_ns=0.020156 hold_slack_ns=0.012083

The layout group (``--only layout -j 2``, 21 min 29 s) passed every item
that it ran: placement 4 of 4, grid 7 of 7, macros 11 of 11, routing 6 of 6,
power 3 of 3 and ir 2 of 2, with antennas not applicable on the kit. Its
power of 56.5 mW comes from the workload's activity, 40.0 mW of it the
macros' stated power. Its static drop of 2.07 mV (0.30 %) feeds the grid at
all 56 M8 pins of each net, not where the top's M9 straps cross them, so it
is no figure against the tile's 1.2 % share.

Stage times
===========

Synthesis, the floorplan, placement, the clock tree, both routes, the
repair and the final stage took 8 min 12 s on 8 threads, make included:
placement 38 s, the clock tree 17 s, global routing 42 s, detailed routing
3 min 3 s, the repair about 2 min 20 s and the final stage 36 s. The views
took 12 s and the model check 6 s.

Not done
========

The skew, the model check and the slew limit miss their targets as
sections 3, 5 and 6 give. A repair with a 25 % slew margin in place of 10 %
closed its route but left the routed tile at -204.8 ps with 43 pins over the
limit, and was taken back. The final tile holds 9,054 cells of the barred
list (5,491 of them INVxp33), none from synthesis: the legalization and
repair sessions do not read the bar. Setting it there changed the placement
so that global routing then failed its gate on 5 gcell edges short of free
tracks, and it was taken back too. The global route is not free of overflow: 31
gcell edges stay over the adjusted capacity by one track. The tile's drop
with the thinned grid was not measured here. With one M6 and M7 track in
eight the top has 344 tracks over each tile row, which its own trials found
too few; with one in four (indices 0 and 4 modulo 8) the tile's global route
ended with 10,400 tracks of overflow, so the share is not settled. The
whole sign-off run of the tile was not made here.
