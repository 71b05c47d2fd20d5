=====================================
Placement of chameleon_dcmp
=====================================

.. sectnum::

Runs
====

The first placement took the flat netlist of NUM_DECODERS = 4 (209,093
cells, 44 macros) through the floorplan and placement. That netlist was twice
the planned cell count and beyond the size at which the sign-off run fits this
machine, so the decoder count was set to 2, the nearest of 2 to 4 to the
planned 85,000 cells. The block then has 26 SRAM macros: per decoder one
input buffer and eight window macros, and the reorder buffer's eight banks.

The run recorded here took the flat netlist of NUM_DECODERS = 2 (132,351
cells and 26 macros, 29,434 registers) through ``make -f Makefile.flow.mk
place`` and ``check-floorplan``, on 8 threads. The decoder count is the top
level's default. Timing is at the slow corner for setup and at the slow and
fast corners for hold, with ideal clocks, the 5 % derates, 10 % on the SRAMs
and the clock uncertainties. The SRAM views are typical only, so every figure
that involves a macro is an estimate.

Outline
=======

The core is sized from the synthesized netlist, cells and macros by their
LEF sizes, at 61 % utilization and 1.6:1, and snapped up to whole sites and
rows. The table below gives the figures.

========================= ===================================
Item                      Value
========================= ===================================
Standard cell area        19,276 um2 (LEF, before scan)
Macro area                59,036 um2 (26 macros)
Core area needed          (19,276 + 59,036) / 0.61 = 128,380 um2
Core                      453.222 x 283.500 um (1.599:1)
Die                       457.542 x 287.820 um (2.16 um margin)
Starting utilization      60.95 %
========================= ===================================

Macro columns
=============

A column of four 84 um window macros is 336 um high, well above the
283.5 um core. The floorplan script derives the column height from the core
height less the 17 um north strip for the clock spine: 266.5 / 84 = 3.17, so
each column holds three macros (252 um) and the north strip is 31.5 um. Each
group of eight banks, the eight windows of a decoder and the eight banks of
the reorder buffer, fills a west column of three (banks 0, 2 and 4, pins
east) and an east column of three (banks 1, 3 and 5, pins west) facing each
other across the group's channel. Banks 6 and 7 stand in a centre column of
two in the middle of that channel, flush with the south edge. Bank 6 faces
the west column and bank 7 above it faces the east column, so the channel
is split into two sub-channels up to 168 um and joins above the centre
column. Every pin edge thus opens onto the channel that holds the copy engine
and CRC lane of its decoder, or the reorder buffer's crossbar.

The widths follow from west to east. The channel and east band widths are
set, and the west band takes what is left, as the table below shows.

========================= ============================= ==========
Region                    Width                         x (um)
========================= ============================= ==========
West band                 453.222 less the rest         0 to 60.26
Input buffer column       33.25 (two 64x256, pins west) 60.26 to 93.51
Decoder tile 0            3 x 33.25 + 2 x 14 = 127.75   93.53 to 221.28
Decoder tile 1            3 x 33.25 + 2 x 14 = 127.75   221.29 to 349.04
Reorder buffer            3 x 16.72 + 2 x 12 = 74.16    349.06 to 423.22
East band                 30                            423.23 to 453.22
========================= ============================= ==========

Positions are offsets from the core's lower left corner, each column edge
snapped up to the next site (0.054 um). Adjacent groups stand back to back.
The input buffers face west to the front ends in the west band. The script
finds the macros by hierarchy name (input buffer, window bank and reorder
bank of each generate index), reads their sizes from the LEF, and reads the
side of their pins from the pin shapes, so no size or position is typed in.
The soft blockages over the three channel mouths (12 um deep at the columns'
top) and the floorplan check use the same computation.

The two pass-through stages are held at their edges by regions. The placer
keeps every other cell out of a region, so a region over the whole edge band,
as the first placements had, kept the parser and the front ends out of the
west band and the release logic out of the east band. Each region is now a
strip along its edge, 4.37 um wide: as wide as its 545 flops need at 50 %
density, and at least three of the widest with their padding. The regions
are removed before the clock tree, when the flops are placed, as the record
of the first clock tree describes.

Stage times
===========

The stages took the times below on 8 threads, counted over their own steps
without the make calls around them.

=============== ========== ============
Stage           Wall time  Peak memory
=============== ========== ============
Synthesis       21 s       1.3 GB
Floorplan       13 s       1.3 GB
Placement       52 s       2.0 GB
Timing reports  4 s a mode 0.9 GB
Floorplan check 11 s       0.4 GB
=============== ========== ============

Global placement took 40 s of the placement, against 101 s for the whole
placement of the four-decoder netlist.

Timing
======

The placed design's slack by mode is given below, before any timing repair.
Placement added about 24,000 cells, for 156,697 cells without taps, of which
11.3 % are SLVT. The table compares it with the four-decoder run and with
two earlier two-decoder runs.

====================== ============= ============= ============= =============
Figure                 4 decoders    2 decoders,   Trees, band   Trees, edge
                                     stock         regions       strips
====================== ============= ============= ============= =============
Core (um)              598.2 x 374.0 448.9 x 280.8 453.2 x 283.5 453.2 x 283.5
Macros                 44            26            26            26
Cells after placement  258,451       155,757       157,342       156,697
func setup WNS         -941 ps       -410 ps       -266 ps       -217 ps
func setup TNS         -3,404 ns     -313 ns       -139 ns       -13.9 ns
func failing endpoints 15,894        not counted   1,753         330
fab_clk setup WNS      +15 ps        +102 ps       +138 ps       -48 ps
shift reset path       -9 ps         +418 ps       +180 ps       +121 ps
Hold WNS, slow         +24 ps        +24 ps        +24 ps        +14 ps
Hold WNS, fast         not timed     not timed     -15 ps        -13 ps
scan_en depth          40 cells      22 cells      5 buffers     5 buffers
Floorplan check        21 of 22      not run       24 of 24      24 of 24
====================== ============= ============= ============= =============

The second column is the first two-decoder placement, of an RTL one revision
older (26,576 registers), with the placer's own buffering of ``scan_en``,
regions over the whole edge bands and timing at the slow corner only. The
third has the buffer trees below, times both corners in every stage and has
the test inputs constrained as in section 7. The last has the edge strips of
section 3 in place of the band regions, and is the present state.

The failing endpoints of the functional mode group by the units of their
start and end points as follows.

======================================== ========= =========
Paths                                    Worst     Endpoints
======================================== ========= =========
copy engine to copy engine               -217 ps   191
reorder buffer internal                  -90 ps    12
parser to parser                         -84 ps    5
front end to front end                   -69 ps    120
pass-through stage 1 to stage 2          -48 ps    2
======================================== ========= =========

The worst paths run in the copy engine of decoder 1 from ``fifo_read_ptr``
to ``f_low_row1``, ``f_low_row2`` and ``f_base1``. The front end's tag loop,
the worst path while the band regions kept the front ends out of the west
band, is now at -69 ps. The front end to parser paths of the four-decoder
run are gone, and so are the ``m_axis_tready`` and command stage misses. In
shift mode every path meets its bound, the reset through the synchronizer
bypass with 121 ps to spare. Timing repair follows the clock tree, after
which one port path misses by 0.9 ps and hold is met.

Buffer trees
============

Timing-driven global placement buffered ``scan_en`` (29,434 loads) as a tree
up to 22 cells deep, chains of inverter pairs, and the repair after it added
more. ``buffer_trees.tcl`` now runs after global placement. It takes the
test enable's net and the nets behind the last reset synchronizer stages back
to their drivers, removing the buffers and inverters behind them (2,114 at
``scan_en`` in this run), collects the loads of each polarity, and builds a
tree by the placed loads, 16 loads on a leaf buffer and 8 on each buffer
above, up to one buffer at the driver. ``scan_en`` gets five levels. The
tree's cells and leaf nets are dont_touch. The reset nets behind the
synchronizers drive few enough loads that they keep their own buffering, and
the reset path through the bypass meets its 900 ps bound in shift mode.

A first version built trees on every net of more than 200 loads, data nets
included. Their extra levels cost the functional mode over 1,200 ps, so the
roots are now only the test enable and the reset synchronizers' outputs.

Scan enable bound
=================

The layout constraints time ``scan_en`` and ``scan_mode`` at the functional
clocks with 405 ps outside, so that repair sees the shift paths. Even with
the tree, the enable missed that by 367 ps, since its upper levels span the
die on resistive wires (one 24-load branch took 390 ps). A try
with repeaters by wire length on all nets (60 um) added 21,000 buffers and
cost the functional mode 590 ps. The test inputs only change between shift
and capture, with the tester's 100 MHz cycles around the change, so the
layout constraints now give them ten core cycles (nine fabric cycles) for
setup, keep the hold check, and time them at each clock for its own flops.
Sign-off holds both inputs constant in each mode, so this changes no
sign-off figure.

Floorplan check
===============

``check-floorplan`` passed all 24 checks on the present placement. The macro checks are derived from
the design: the count is 2 x (1 + 8) + 8 = 26 for NUM_DECODERS = 2 and must
equal the netlist's, the columns are compared with the floorplan's own
computation, every macro stands on the south edge or on another macro, the
north strip stays clear, and every pin edge opens onto free space. Run on a
copy of the placed database with one window macro turned and one reorder
bank lifted by 10 um, it failed the column, south edge, pin edge, overlap and
halo checks. Run with CHECK_DECODERS = 4 on the two-decoder database it
failed the count. The 28,340 core flops fit the 16 core chains of at most
2,000 flops.

Global routing try
==================

The flow has no routing target yet. The stock flow's global routing step was
run once by hand on the clock tree stage's database (the run with the
SRAM clock buffers of the leaf's cell), with the layer ranges
and the 25 % capacity adjustment of ``routing_layers.tcl``. It took 46 s and
2.8 GB. The table below gives its congestion by layer.

====== ========= ========= =========== =================
Layer  Resource  Demand    Usage       Overflowed edges
====== ========= ========= =========== =================
M2     1,788,913 546,742   30.6 %      528
M3     2,386,519 1,186,846 49.7 %      139
M4     1,801,054 875,499   48.6 %      968
M5     2,779,953 903,070   32.5 %      139
M6     1,844,941 847,399   45.9 %      5,381
M7     1,851,895 501,292   27.1 %      199
====== ========= ========= =========== =================

The overflow is against the adjusted capacity, and the router reported free
tracks on every such edge. 2.0 % of the die is above 100 %, the tightest spot
at the foot of the reorder buffer's east column. M6, the only horizontal
signal layer over the macros, carries three quarters of it, as the plan's
count of the busiest cut foresaw. The repair on global
routes left setup at +3.4 ps and hold at +12.1 ps.

Not done
========

Scan stitching, detailed routing and the rule report are later stages. The
clock tree stage (``cts``) has a record of its own.
