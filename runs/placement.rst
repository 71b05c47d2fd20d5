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
without the make calls around them. The placement includes the setup repair
of section 6 (18 s).

=============== ========== ============
Stage           Wall time  Peak memory
=============== ========== ============
Synthesis       21 s       1.3 GB
Floorplan       10 s       1.3 GB
Placement       62 s       2.0 GB
Timing reports  4 s a mode 0.9 GB
Floorplan check 12 s       0.4 GB
=============== ========== ============

Global placement took 34 s of the placement, against 101 s for the whole
placement of the four-decoder netlist.

Timing
======

The placed design's slack by mode is given below, before the setup repair
of section 6 was added to the stage.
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
the test inputs constrained as in section 9. The last has the edge strips of
section 3 in place of the band regions, and was the state before the
repair of section 6.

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
bypass with 121 ps to spare. Section 6 gives the slack with the setup repair
in the stage.

Timing repair
=============

The placement stage now repairs setup after detailed placement
(``post_detail_place.tcl``), with both corners loaded as in the other stages,
the ideal clocks, the layout constraints (scan inputs free), the 5 % derates
and the clock uncertainties. It runs the flow's setup repair with no setup
margin, then legalizes the new and resized cells. Before it, the flop capture
step of section 7 runs after global placement. The run took 16.6 s for the
repair and 18 s for the whole step. The repair removed 7,486 buffers,
inserted 5,479, resized 115,181 cells and added 69 hold buffers, which the
tool adds where its setup moves break hold. The table below compares the
placed design with the stage before the repair.

====================== ============= =============
Figure                 Before repair After repair
====================== ============= =============
Cells after placement  156,697       154,595
SLVT share             11.3 %        13.8 %
func setup WNS         -216.5 ps     +40.1 ps
func setup TNS         -13.9 ns      0
func failing endpoints 330           0
fab_clk setup WNS      -47.8 ps      +272.4 ps
shift setup WNS        +121.0 ps     +201.2 ps
Hold WNS, slow         +13.9 ps      +13.8 ps
Hold WNS, fast         -12.5 ps      -7.8 ps
====================== ============= =============

Setup is now met at the slow corner with 40 ps to spare, against the limit of
5 % of the period (-45 ps for the core clock, -50 ps for the fabric clock).
The worst setup slack of the groups that failed before the repair is given
below, in the functional mode at the slow corner.

======================================== ===================== ============
Paths                                    Before repair         After repair
======================================== ===================== ============
copy engine to copy engine               -216.5 ps (191 ends)  +54.8 ps
reorder buffer internal                  -89.6 ps (12 ends)    +46.0 ps
parser to parser                         -83.9 ps (5 ends)     +72.1 ps
front end to front end                   -69.1 ps (120 ends)   +40.1 ps
pass-through stage 1 to stage 2          -47.8 ps (2 ends)     over +272 ps
======================================== ===================== ============

The worst path of the copy engine still runs from ``fifo_read_ptr`` to
``f_low_row1``, and that of the front end from ``remaining`` to
``out_position``. No group needs a change of the RTL for placement. Hold at
the fast corner stays negative at placement, with ideal clocks, and is
repaired after the clock tree.

Capture flops of the output ready
=================================

``m_axis_tready`` only selects between two precomputed values in front of
each of the 319 flops that it reaches. Global placement pulled some of these
flops towards their loads. ``u_reorder.drain_ready[0]`` stood 213 um west and
142 um north of the pin, beside the copy engine of decoder 0 that it feeds,
and the port's path carried the wire to it on six inverters (133 ps). After
the clock tree this path missed its 405 ps budget by 0.9 ps.
``capture_flops.tcl`` now runs after global placement, behind the buffer
trees. Each flop that the port reaches and that stands more than 20 um from
the cell that drives its D pin is moved to that cell, so that the flop's
output carries the wire, with the whole cycle ahead of the late select in
the copy engine. In this run it moved three flops: ``drain_ready[0]`` by
142 um, ``port_bank_select[3]`` by 51 um and ``release_go`` by 61 um. The
path to ``drain_ready[0]`` now ends one buffer (56 ps) after its last gate,
and has 56 ps of slack after the clock tree.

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

``check-floorplan`` passed all 30 checks on the present placement. The macro checks are derived from
the design: the count is 2 x (1 + 8) + 8 = 26 for NUM_DECODERS = 2 and must
equal the netlist's, the columns are compared with the floorplan's own
computation, every macro stands on the south edge or on another macro, the
north strip stays clear, and every pin edge opens onto free space. Run on a
copy of the placed database with one window macro turned and one reorder
bank lifted by 10 um, it failed the column, south edge, pin edge, overlap and
halo checks. Run with CHECK_DECODERS = 4 on the two-decoder database it
failed the count. The 28,340 core flops fit the 16 core chains of at most
2,000 flops.

Six items cover the supply and the macros' legality. ``supply_connected``
requires every supply pin of every instance on VDD or VSS (343,032 pins),
and ``supply_grid_VDD`` and ``supply_grid_VSS`` require each net's shapes and
pins in one piece, by ``check_power_grid``. ``macro_inside_core``,
``macro_grid`` and ``macro_fixed`` require every macro inside the core, its
origin on the manufacturing grid and its west edge on the site grid, and a
fixed placement status, beside the existing ``macro_overlap``. The
manufacturing grid of the kit is one database unit (1 nm), so only the site
grid can be missed. A damaged copy of the placed database, with one reorder
bank moved beyond the core's east edge, one window macro shifted by 1 nm,
another left unfixed, one cell's VDD pin taken off the net and a stray M7
shape on each supply net, failed all six, besides the column, south edge,
pin edge, halo and reserved track checks that the moves also break.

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
