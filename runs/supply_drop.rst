================================
Supply drop of the derivative
================================

.. sectnum::

The project's flat drop analysis (``make check-flat-drop``) read the final layouts of both
levels at the frozen RTL (the tile's of 0c5b62a, the top's of 8c75728) and failed on both
rails. Every figure below comes from that analysis at the slow corner (0.63 V) with every
macro at the specification's power, unless a row names the sign-off command. Figures that
involve an SRAM rest on its typical-only model and are estimates.

::

    power            g_decoder[1].u_decoder   121.6 mW, cells and macros
    VDD g_decoder[1].u_decoder 35.90 mV (5.129%) at g_decoder\[1\].u_decoder/rebuffer3698 (224.922, 83.034)
    FAIL drop.flat.VDD: worst 35.90 mV (5.129%) in g_decoder[1].u_decoder against 14.00 mV
    VSS g_decoder[3].u_decoder 33.10 mV (4.729%) at g_decoder\[3\].u_decoder/rebuffer3698 (501.402, 82.764)
    FAIL drop.flat.VSS: worst 33.10 mV (4.729%) in g_decoder[3].u_decoder against 14.00 mV
    VDD tile         worst 30.98 mV (4.426%) against the tile's share of 8.40 mV: over
    VSS top          worst 5.87 mV (0.839%) against the top's share of 5.60 mV: over

Where the drop builds
=====================

The worst pin is the same repeater in every tile, and both rails peak at the same place.
Over most of a tile alone the drop is 3 to 6 mV, and only a patch of about 24 x 18 um in the
east engine channel (tile coordinates x 170 to 195 um, y 70 to 90 um) rises to 31 mV. That
patch holds the CRC lane's XOR trees (the logic between ``u_engine.crc_data`` and
``u_engine.u_crc.block_term``) and the repeaters that drive them, and it takes 4.7 mW in
144 um2, where the rest of the channels take about 1 mW.

The analysis's grid was written out as a netlist (``write_pg_spice``) and solved again
outside the tool, which gave the same worst voltage. From the worst pin the path of largest
current was followed to a feed point, and the drop on each of its segments is given below:
flat (fed at the bumps) and the tile alone (fed at the crossings of the top's M9 straps).

=========================== =============== ===============
Segment                     Flat (mV)       Tile alone (mV)
=========================== =============== ===============
Bump to M9, along M9        0.73            fed
M9-M8 vias at a crossing    0.02            fed
M8 along the tile           5.08            0.13
M8-M5 vias (V7, V6, V5)     13.59           14.27
M5 strap                    0.25            0.27
M5-M2 vias (V4, V3, V2)     5.04            5.09
M2 followpin                7.91            7.94
M1-M2 vias                  0.14            0.14
M1 rail to the cell's pin   3.15            3.15
Total                       35.90           30.98
=========================== =============== ===============

Each M5-M8 stack is one cut on each level (28.2 ohm), and in the patch one stack carries
up to 0.53 mA where the tile's 4,480 stacks of a rail average 43 uA. The M8 segment in the
flat analysis is the spread along the tile's M8 from the nearest bump, about 30 um away.
The top alone, with each tile as a macro at its whole power, reads 2.4 to 5.9 mV at the
tiles' pins.

The patch's power is an artifact of the estimate. The timer propagates activity without filtering glitches,
so the density at an XOR output or a full adder's sum is the sum of its inputs' densities.
In the tile 17,470 outputs were above one transition a cycle and the CRC trees reached 52
(``rebuffer3698/Y`` 25.6, ``load_slew13333/Y`` 39.6). A net of a synchronous design
switches at most once a cycle without glitches, and the sign-off command's power counts no
glitches.

Trials of the grid
==================

The tile's grid was rebuilt on its final database with pdngen and analysed again, each
trial at the flat analysis's powers (unbounded activity). The table gives the worst drop of
the tile alone.

========================================================== =========== ===========
Tile grid                                                  VDD (mV)    VSS (mV)
========================================================== =========== ===========
As built: M5 pairs every 3.072 um, M8 0.48 um, one cut     30.98       28.63
M5 pairs every 2.048 um                                    19.87       19.70
M5 pairs every 1.536 um                                    15.36       16.66
M5 pairs every 1.024 um                                    13.19       11.36
M5 pairs every 1.024 um, M5-M8 stacks of 2 x 2 cuts        10.68       8.68
M5 every 1.536 um, M5-M8 stacks of two cuts along M6       13.60       14.97
M8 1.0 um (VDD and VSS 1.536 um apart), two cuts along M6  27.59       25.16
The same with stacks of 2 x 2 cuts                         23.62       21.38
========================================================== =========== ===========

A stack of two cuts along the M6 track widens its M7 pad over the two M7 tracks beside the
strap's, and a second row of cuts widens its M6 pad the same way, so width costs tracks as
count does. Two grids went through the tile's flow to global routing. M5 pairs every
1.536 um with two-cut stacks and 1.0 um M8 took the global router's M5 resource from
1,069,030 to 814,617 and ended 2,426 gcell edges short of free tracks. The
1.0 um M8 with two-cut stacks and M5 as built ended with 37 gcell edges over the adjusted
capacity by 39 tracks, but one edge short of free tracks near (109.4, 19.4) um, where the
built tile has none, so the flow's gate stopped it. No grid that routes brings the patch
under the tile's 8.4 mV, so the grid was left as built.

Fix
===

``scripts/flat_drop.tcl`` now bounds the activity of every output that the timer
propagates to one transition a cycle of the fastest clock (900 ps), after the clock gates
are taken as open. Clock nets and the gates' outputs keep their own activity.
``DROP_TOGGLE_LIMIT=0`` gives the unbounded estimate again, and with it the changed script
reads the same 35.90 and 33.10 mV and fails as before. The flat analysis bounded 99,589
outputs, and the highest estimate was 52.2 transitions a cycle. The clock gates stay open
and every macro stays at the specification's power, so the bound is still far above the
workload's power (a tile at 56.7 mW at the typical corner in the sign-off command, against
78.8 mW at the slow corner here).

The tile's analysis was already fed at the crossings, but the sign-off command fed the tile
at its whole M8 pins. The tile analysis now also writes the crossings as the command's feed
points, and ``make tile-feed`` copies them into ``signoff/dcmp_decoder_feed.toml``, which the
tile's configuration includes (2,688 points a rail). The target fails when the analysis has
not run.

Results
=======

The table gives the figures of the same layouts before and after the change of the
analysis. The grid is unchanged.

==================================== ===================== =====================
Analysis                             Before                After
==================================== ===================== =====================
Power of a tile, cells and macros    121.6 mW              78.8 mW
Power of the top, cells and macros   159.4 mW              141.2 mW
Flat, VDD                            35.90 mV (5.129%)     6.51 mV (0.930%)
Flat, VSS                            33.10 mV (4.729%)     6.43 mV (0.919%)
Tile alone, VDD / VSS                30.98 / 28.63 mV      4.69 / 4.07 mV
Top alone, VDD / VSS                 5.27 / 5.87 mV        4.52 / 4.26 mV
==================================== ===================== =====================

With the bound, the tile alone peaks at an SRAM clock buffer in the first row
(``sram_clock_buffer_1`` at 179.712, 2.430 um), and the path from it is given below in the
segments of the table above. The patch in the engine channel no longer stands out.

=========================== ===============
Segment                     Tile alone (mV)
=========================== ===============
M8 along the tile           0.07
M8-M5 via stack             2.75
M5 strap                    0.45
M5-M2 via stack             0.59
M2 followpin                0.63
M1-M2 vias and M1 rail      0.22
Total                       4.69
=========================== ===============

The M8-M5 stacks of one cut still carry most of the drop, and they are where the grid
would be strengthened first if the logic's power grows.

Sign-off command
================

The sign-off command's drop check ran on the same final layouts, each level with
``--only power,ir`` after the tile's feed was written. The tile's run fed each rail at its
2,688 crossings:

::

    PASS  ir           2 of 2 items passed, 1103 s
          note: static, with ideal supplies: VDD at the 2688 points of power.sources; VSS at the 2688 points of power.sources
    figures: power_mw=56.731

The table below gives both levels' figures against their shares.

=========== ============ ============= ============= ============ =======
Level       Power        VDD           VSS           Limit        Result
=========== ============ ============= ============= ============ =======
Tile        56.7 mW      1.68 mV       1.73 mV       1.2%         pass
            (workload)   (0.24%)       (0.25%)
Top         90.1 mW      1.41 mV       1.26 mV       0.8%         pass
            (workload)   (0.20%)       (0.18%)
=========== ============ ============= ============= ============ =======

The tile's check had passed before at its whole M8 pins. Fed at the crossings it passes with
most of its share to spare, since the workload's logic power is far below the analysis's
bounded estimate. The top's check now runs, since the top's limits name only the reorder
buffer's SRAMs, and it feeds each rail over its M9 pins (123 and 124 pin shapes). Its
power and drop scripts give each tile 0 W, so the top's figure leaves the tiles' current
(about 4 x 57 mW in the workload) out of the top's grid. A second top run, with the tile's
run also under ``build/signoff/dcmp_decoder``, again gave each tile 0 W in its power, and
it was stopped before its drop check. Until the command counts the tiles, the project's
top-alone analysis (4.52 and 4.26 mV against 5.6 mV, tiles at their whole power) stands
for the top's share.

Not checked
===========

The flat analysis with the bound was not solved again segment by segment, only its worst
pins are given. The grid is unchanged, so neither level was routed again, and the two grid
trials stopped at global routing. The tile's feed file must be written again
(``make check-flat-drop`` and ``make tile-feed``) whenever either level's grid or the
tiles' places change, and nothing checks that it is current. The sign-off command's power
of the SRAMs rests on their typical-only models, so both levels' drop figures there are
estimates. The top's sign-off drop check does not count the tiles' current, as given
above.
