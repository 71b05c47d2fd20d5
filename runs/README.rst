=====================================
Runs of chameleon_dcmp
=====================================

.. sectnum::

Table of runs
=============

The table below lists every run of the implementation flow that decided
something, in order. WNS and TNS are the functional mode's setup slack at the
slow corner, hold is the worst hold slack at the corners that the run timed,
and the area is that of the core. The DRC column gives the router's
violations after its last round. The overflow is in tracks over the global
router's adjusted capacity. Figures that involve an SRAM rest on its typical
view and are estimates.

========================== ============== ========= ========== ============== ========== ========== ============
Run                        Stage reached  WNS       TNS        Hold           Overflow   DRC        Area (um2)
========================== ============== ========= ========== ============== ========== ========== ============
Synthesis, 4 decoders      synthesis      -180 ps   n/a        n/a            not routed not routed 29,582 cells
Placement, 4 decoders      placement      -941 ps   -3,404 ns  +24 ps (slow)  not routed not routed 223,701
Synthesis, 2 decoders      synthesis      +12 ps    n/a        n/a            not routed not routed 19,276 cells
Placement, 2 decoders      placement      -410 ps   -313 ns    +24 ps (slow)  not routed not routed 126,052
Placement, trees           placement      -266 ps   -139 ns    -15 ps (fast)  not routed not routed 128,488
Clock tree, band regions   clock tree     -138 ps   -50.0 ns   +6 ps (fast)   not routed not routed 128,488
Placement, edge strips     placement      -217 ps   -13.9 ns   -13 ps (fast)  not routed not routed 128,488
Clock tree, edge strips    clock tree     +4.8 ps   0          +7 ps (fast)   not routed not routed 128,488
Global routing try         global route   +3.4 ps   0          +12 ps         7,354      not routed 128,488
Clock tree, SRAM BUFx16f   clock tree     -0.9 ps   -0.9 ps    +10 ps (fast)  not routed not routed 128,488
Placement, setup repair    placement      +40.1 ps  0          -8 ps (fast)   not routed not routed 128,488
Clock tree, setup repair   clock tree     +2.6 ps   0          +10 ps (fast)  not routed not routed 128,488
Global routing, scan       global route   +15.3 ps  0          +4.1 ps (fast) 191        not routed 128,488
Global routing, channels   global route   +12.8 ps  0          +8.3 ps (fast) 101        not routed 128,488
North strip blocked        global route   -251 ps   n/a        +10 ps (fast)  565        not routed 128,488
Global routing, M4         global route   +6.5 ps   0          +10 ps (fast)  33         not routed 128,488
Global routing, M6 and M7  global route   +18.3 ps  0          +9.7 ps (fast) 4          not routed 128,488
Column tops blocked        global route   +9.7 ps   0          +9.9 ps (fast) 23         not routed 128,488
Placer at router capacity  clock tree     +35.7 ps  0          +6.9 ps (fast) failed     not routed 128,488
First detailed route       detailed route +23.4 ps  0          -17 ps (fast)  4          412        128,488
Macro gaps, mesh straps    GDS            +17.8 ps  0          +12 ps (fast)  2          0          128,488
SRAM buffers in the tree   GDS            +19.7 ps  0          +9.6 ps (fast) 2          0          128,488
Packed parser arrays       GDS            +6.5 ps   0          +7.7 ps (fast) 1          0          128,519
Scan reorder, HB cells     global route   +22.3 ps  0          +9.8 ps (fast) not read   not routed 128,519
Bump feed, M5 6 periods    routed repair  +10.7 ps  0          +12 ps (fast)  41         0          128,519
Reset stages, path fixes   GDS            +13.4 ps  0          +12 ps (fast)  12         0          128,519
M8 6 periods, setup aim    GDS            +18.4 ps  0          +12 ps (fast)  39         0          128,519
Far-load repeaters         GDS            +18.4 ps  0          +12 ps (fast)  39         0          128,519
Tile placement             placement      +48.4 ps  0          -9.4 ps (fast) not routed not routed 40,236
Tile global route trial    global route   -3.5 ps   -3.5 ps    +10 ps (fast)  151,025    not routed 40,236
Top placement              placement      +35.0 ps  0          -9.1 ps (fast) not routed not routed 232,550
Top global route           global route   -0.1 ps   -0.1 ps    +4.2 ps (fast) 78         not routed 232,550
Top GDS, placed tile views GDS            +3.8 ps   0          +10 ps (fast)  5          0          232,550
Top GDS, 250 ps insertion  GDS            +22.7 ps  0          +11 ps (fast)  5          0          232,550
Top, period share          global route   +11.3 ps  0          +7.9 ps (fast) 1 short    not routed 232,550
Top, tile's routed views   detailed route -154 ps   -1,184 ps  +10 ps (fast)  0          52         232,550
Tile GDS, parity selects   GDS            +18.4 ps  0          +12 ps (fast)  31         0          40,236
Tile at df0d01e            global route   not read  not read   not read       20,888     not routed 40,236
Released block at df0d01e  GDS            +44.6 ps  0          +12 ps (fast)  15         0          128,519
Tile 241.9 um wide         global route   not read  not read   not read       30,551     not routed 41,430
Tile 248.8 um wide         GDS            -49.7 ps  -364 ps    +9.8 ps (fast) 242        0          42,625
Top, 12.3 um middle column global route   not read  not read   not read       4,691      not routed 238,434
Top, 27.6 um middle column GDS            -78.4 ps  -359 ps    -4.7 ps (fast) 5, 3 short 0          244,355
Released block at 654eb0c  GDS            +33.3 ps  0          +11 ps (fast)  31         0          128,519
Tile, sizing repair        GDS            +5.1 ps   0          +9.8 ps (fast) 242        0          42,625
Top, all port nets held    detailed route -226.9 ps not read   -41 ps (fast)  6, 1 short 0          244,355
Top, buffered ports held   GDS            -89.4 ps  not read   +4.8 ps (fast) 5, 2 short 0          244,355
Top, hops spread (trial)   detailed route -216.1 ps not read   +10 ps (fast)  not read   166        244,355
Top, detour repeaters      GDS            -51.7 ps  -2,850 ps  +4.8 ps (fast) 5, 2 short 0          244,355
Released block, reports    GDS            +33.3 ps  0          +12 ps (fast)  31         0          128,519
Tile, repair on routes     clock tree     -18.3 ps  not read   +9.7 ps (fast) 1 short    not routed 42,625
Tile, last slew repair     detailed route -588.8 ps -60.5 ns   +10 ps (fast)  389        2,573      42,625
Tile, region drivers       GDS            -6.0 ps   -7.6 ps    +9.5 ps (fast) 61         0          42,625
Tile, setup aim 15 ps      GDS            -0.4 ps   -0.4 ps    +9.5 ps (fast) 61         0          42,625
Tile, setup aim 25 ps      GDS            +14.2 ps  0          +9.5 ps (fast) 61         0          42,625
Top, re-timed tile views   detailed route -325.5 ps -1,582 ps  +10 ps (fast)  2 short    556        244,355
Top, pins at channel end   global route   +29.2 ps  0          +4.0 ps (fast) 2 short    not routed 244,355
Tile, pins at channel end  global route   not read  not read   not read       1,714      not routed 42,625
Tile, west pins at end     global route   not read  not read   not read       1,465      not routed 42,625
Tile, input buffer corner  global route   not read  not read   not read       13,434     not routed 42,625
Tile, 96 um pin bands      global route   not read  not read   not read       12,651     not routed 42,625
Tile, west channel 26.3 um global route   not read  not read   not read       5,171      not routed 42,625
Top, reorder registers     placement      -3,036 ps -11,755 ns -15 ps (fast)  not routed not routed 244,355
Top, reorder logic fenced  placement      -1,317 ps -643 ns    -14 ps (fast)  not routed not routed 244,355
Top, 12.3 um column        global route   not read  not read   not read       5,815      not routed 237,266
Tile 235 um, top share     global route   not read  not read   not read       21,623     not routed 40,236
Tile 235 um, no top share  global route   not read  not read   not read       135        not routed 40,236
Top on the clocked tile    GDS            -28.2 ps  -126.8 ps  +9.8 ps (fast) 3 short    0          244,355
Released block, 82e6ba0    global route   +19.1 ps  0          +10 ps (fast)  13,201     not routed 128,519
Released block, keep-out   global route   +31.3 ps  0          +9.4 ps (fast) 51         not routed 128,519
Tile, front end repaired   global route   not read  not read   not read       3,452      not routed 42,625
Tile, repaired, rebuilt    route          not read  not read   not read       469        7,081      42,625
Tile, e82538b              GDS            +14.2 ps  0          +9.5 ps (fast) 244        0          42,625
Top, e82538b               GDS            +2.9 ps   0          +9.2 ps (fast) 3 short    0          244,355
Released block, e82538b    GDS            +48.9 ps  0          +12 ps (fast)  27         0          128,519
Tile, reset in the repair  GDS            -132.0 ps not read   +9.5 ps (fast) 244        0          42,625
Tile, reset from the tree  route          -144.9 ps not read   +9.5 ps (fast) not read   0          42,625
Tile, reset round, 9c5b5a1 GDS            +0.9 ps   0          +9.5 ps (fast) 244        0          42,625
Top on that tile's views   GDS            -35.0 ps  -109.4 ps  +10 ps (fast)  2 short    0          244,355
Tile, registers seeded     global route   not read  not read   not read       45,641     not routed 42,625
Released block, repaired   repair         +19.0 ps  0          +12 ps (fast)  38         0          128,519
Top, broadcast, kept tile  route          not read  not read   not read       2 short    7          244,355
Tile, second round kept    GDS            +0.9 ps   0          +9.5 ps (fast) 244        0          42,625
Top, broadcast repeaters   GDS            +2.3 ps   0          +9.8 ps (fast) 3 short    0          244,355
Tile patch, routed base    route          not read  not read   not read       2,642      stopped    42,625
Tile patch, placed, free   global route   not read  not read   not read       11 short   not routed 42,625
Tile patch, loads buffered global route   not read  not read   not read       1 short    not routed 42,625
Tile patch, cells repaired GDS            -6.1 ps   -22.4 ps   +2.4 ps (fast) 217        0          42,625
Top on the patched tile    route          -52.0 ps  not read   not read       3 short    62         244,355
Top, tile corners spared   route          -127.0 ps -10,534 ps -3.5 ps (fast) 3 short    0          244,355
Top, sizing repair alone   repair         -29.4 ps  -2,420 ps  +2.8 ps (fast) 3 short    0          244,355
Top, router's repair at 0  repair         -21.6 ps  -58.2 ps   +2.8 ps (fast) 3 short    0          244,355
Top, router's repair at 25 GDS            +27.6 ps  0          +2.7 ps (fast) 3 short    0          244,355
Tile, hold round at 15 ps  repair         -6.1 ps   -21.5 ps   +17 ps (fast)  217        0          42,625
Top, hold round at 17 ps   repair         +27.5 ps  0          +16 ps (fast)  3 short    0          244,355
Top, inputs re-referenced  repair         -0.1 ps   not read   +12 ps (fast)  3 short    0          244,355
Tile, hold round, 33da31d  GDS            -5.9 ps   -22.5 ps   +12 ps (fast)  217        0          42,625
Top on that tile's views   GDS            +8.6 ps   0          +12 ps (fast)  2 short    0          244,355
========================== ============== ========= ========== ============== ========== ========== ============

The rows "Scan reorder, HB cells" and "Bump feed, M5 6 periods" (commits 59c6fef and
f94c7d1) are described in the record "Hold repair and supply feed of chameleon_dcmp";
their WNS and hold are those of the last stage reached. The three rows from "Reset stages,
path fixes" (commits 4839894, c2f0bda and f3ecd0e) are described in the record "Closure
runs of chameleon_dcmp"; the clock tree stage of the first missed setup by 3.0 ps. The row
"Far-load repeaters" is the layout of release 1.0.

The rows after it are runs of the four-decoder derivative's levels. "Tile placement" is the
decoder tile ``dcmp_decoder`` at the RTL of 768bd1a, placed with ideal clocks, and is
described in the record "Placement of the decoder tile dcmp_decoder". Its hold figure is
that of placement, before any hold repair, and its area is the tile's core. "Tile global
route trial" took the same placement through the clock tree, whose WNS, TNS and hold it
gives, and a global route that ended with the overflow given; the same record describes it.

"Top placement" and "Top global route" are the four-decoder top ``chameleon_dcmp4`` with
the tiles' placed views, at commit a79a76d with the output stream register of e0892c0,
described in the record "Placement and global routing of
chameleon_dcmp4". The first gives the placed slack with ideal clocks, the second the slack
and hold at the end of the global routing stage and the tracks over the adjusted capacity
there, each edge with free tracks. The area is the top's core.

The three rows after them are the top taken to the GDS with the tiles' placed views at
commit 70f054a, the same at e8bcf58 with copies of the tile's models that carry a clock
tree path of 240 to 260 ps, and a trial at d3cbf9e of the tiles' period share of M6 and
M7, stopped at its global routing gate on one gcell edge short of free tracks (its WNS and
hold are the clock tree stage's). Their overflow counts edges over the adjusted capacity, each
with free tracks but the one named; WNS and hold are the repair stage's. The row after them
is the top at dfbaccc on the tile's views from its routed database, with the tile's share
of one track in eight: its WNS, TNS and hold are those of global routing, whose tile rows
ask for more than detailed routing can fill, and its detailed route ended with the
violations given, which the extraction refused. They are described in the record "Clock tree, routing and GDS of
chameleon_dcmp4".

"Tile GDS, parity selects" is the decoder tile at the RTL of 5bfe4f1 with the layout of
98e4b0b, taken to the GDS at its own outline, described in the record "Routing of the
decoder tile dcmp_decoder". Its overflow counts gcell edges over the adjusted capacity by
one track each, all with free tracks; WNS and hold are the repair stage's, and the area is
the tile's core.

The last two rows are described in the record "First full pass of the four-decoder
derivative". "Tile at df0d01e" is the tile's recorded layout on the RTL with the front end's
reset fix, whose global route failed its gate with 14,102 gcell edges short of free tracks.
"Released block at df0d01e" is the released two-decoder configuration through ``make
signoff`` on the same RTL, with the repair stage's WNS and hold; its overflow counts edges
over the adjusted capacity, all with free tracks.

The four rows after them are described in the record "Wider decoder tile and the
derivative's outline", all at the RTL of df0d01e. The two tile rows differ from the
recorded tile in the width of the east engine channel; the 248.8 um tile is the present
layout (fafe747, 4211fe5), whose WNS, TNS and hold are those of the routed database, which
stands without the repair. The two top rows are on that tile's final views with the top's
middle column at 12.3 um (9ddcc1e) and 27.6 um (77c1076, f25691b, the present layout); the
second ends global routing with 5 tracks over and 3 edges short of free tracks, which
detailed routing closed, and its figures are the routed database's.

The six rows after them are described in the record "Repairs and RTL freeze of the
four-decoder derivative", at the RTL of 654eb0c. "Released block at 654eb0c" is the
released configuration through ``make signoff`` with the grouped far-load chains, with the
repair stage's WNS and hold. "Tile, sizing repair" is the tile with the sizing repair on
its routed database (02016a2), the present tile. The top rows are on that tile's views:
with every port net held from the repairs (2630f2a), stopped in its repair, with the route
stage's figures; with only the nets between ports and their buffers held (97d4eff),
through the sizing repair; the hop repeater trial spread over the tiles' height, whose
figures are global routing's and whose detailed route was stopped at the violations
given; and the present top (8c75728) with repeaters on detouring hops ahead of the sizing.

"Released block, reports" is the released configuration on the same RTL with the stage
reports reading the constraints after the wires, described in the section "Port budgets in
the stage reports" of the record "Closure runs of chameleon_dcmp". Its layout is that of
"Released block at 654eb0c", unchanged, and its WNS and hold are the repair stage's report.
The last five rows are described in the record "Clock skew and slew of the decoder tile
dcmp_decoder", at the RTL of 654eb0c. The first two were taken back: a design and timing
repair on global routes after the clock tree, whose global routing then failed its gate on
one gcell edge short of free tracks (its figures are the clock tree stage's), and a last
design repair at the end of global routing with the clock trunk routed first without
timing, whose detailed route stopped at the violations given (its figures are global
routing's). The other three have the tile's own clock tree (region drivers, balance on
global routes, trunk routed first) and the routed repair's stronger drivers, with the
sizing aiming 5, 15 and 25 ps above zero; their WNS, TNS and hold are the repair stage's,
and the last one is the present tile.

"Top, re-timed tile views" is the top of 8c75728 on the tile's views of ce22823, in the CI
dry run described in the record "CI through detailed routing of the derivative's levels".
Its route did not close, and its figures are global routing's.

The next eleven rows are the closure trials described in the record "Closure of the
four-decoder derivative: trials by class". The first six move the tile's interface pins
to the channel end in the arrangements named; the top's trial read the first tile's
placed views, and the tiles' overflows are their global routes', each stopped by edges
short of free tracks. The two reorder rows fence the reorder buffer in the east band, and
their figures are the placement's. The last three are the outline attempts. None was
taken. "Top on the clocked tile" is the top rebuilt on the tile with its own clock tree
and the re-timed views (commit 794a508), the layout of the whole sign-off runs of this
pass; its WNS, TNS and hold are the repair stage's.

The last two rows are described in the record "Macro keep-out of
chameleon_dcmp". The first is the released block at the RTL of 82e6ba0,
whose global route failed with 2,021 gcell edges short of free tracks; its
WNS, TNS and hold are the clock tree stage's. The second keeps the placer's
cells 10 um off every macro, and its figures are the global routing stage's.

The synthesis slack is the synthesis tool's estimate of the layout. The runs
are described in the records "Synthesis of chameleon_dcmp" (both syntheses),
"Placement of chameleon_dcmp" (the floorplan and the five placements) and
"First clock tree of chameleon_dcmp" (its seven runs, four of them listed
here). The global routing try ran on the database of the row above it. The
two rows before them are the flow with setup repair in the placement stage
and the capture flops of ``m_axis_tready`` beside their select logic. The
last two rows add the scan chains and the global routing stage's capacity
hook, and the last one the wider reorder channels, which is the present
state of the flow. Their WNS, TNS and hold are those of the clock tree
stage, and the overflow that at the end of global routing. They are
described in the record "Global routing of chameleon_dcmp". The five rows
after them are the second series of that record. Their WNS and hold are
those at the end of the global routing stage, except the last row, whose
global route failed with 1,925 tracks of overflow and which gives the
clock tree stage. The row "Global routing, M6 and M7", with no capacity
margin on M6 and M7 and 10% on M4, was then the present state of the flow.
The other three rows tried placement changes and were taken back.

The last four rows are described in the record "Detailed routing and first
sign-off of chameleon_dcmp". The first of them timed both corners from one
extraction, which reached only one of them; its hold figure is that report's.
The second row's hold is the repair stage's own figure, with the routed
parasitics and estimates for the rerouted nets. The last two rows, with the
SRAM clock buffers placed before the tree, are extracted at both corners
after the repair on the routed database. The last one also has the parser's
two arrays packed, and is the present state of the flow.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run. It
is written by the sign-off command's ``--record`` option, not by hand, and its
``record`` check compares later runs with it.

The last five rows are described in the record "Repairs at the ports and in the
constraints". The first two are the tile at the RTL with the front end's repair: the first
run, and the run with the placer's kept repairs off and the window selects and row write
data rebuilt, whose detailed route stopped itself at 7,081 violations. The last three are
the levels built again at e82538b, with the repair's figures; the tile's layout is that of
the closure pass.
The four rows after them are the tile's reset bypass at its 450 ps shift bound (section
Reset bypass in the tile's layout of that record): the bound in the repair's one round, the
bound from the clock tree stage on (its repair's reroute left 1,440 violations and the
routing stage's database stood), the second repair round of 9c5b5a1 (shift +47.6 ps), and
the top built again on that tile's views. The last five rows are the functional patch of the record "Functional patch of the decoder
tile". Four are the tile at the repaired RTL: the patch of the routed database with proved
pairs, whose incremental route overflowed and lost pin access, and the patch of the
placement with every cell legalized again, with its loads buffered, and with its new cells
repaired in the patch stage (b7bf025), whose repair leaves the slew drivers as they are. The
last is the top built on that tile's views, whose detailed route stopped itself at 62
violations (its WNS is that of global routing), so the repair and the patch were held back
again (9303bbc). The four rows after it are the top on the same views with its global
route sparing the tile corners at the channel between the tile rows, and its repair three
ways: the sizing round alone, and with the router's own repair on extracted parasitics
aimed at 0 and at 25 ps (section Tile corners and section The top's repair of that
record; 326f664). The last five rows are the hold round that ends both levels'
repair (section Hold round of that record): the tile's round at a 15 ps margin (4,770 hold
buffers on 1,428 scan links), the top's at 17 ps on its former layout (10,122 buffers), the
top's with its inputs referred to a register picked again in the round's session, whose
minimum input delays came out about 280 ps too early (7,680 buffers, setup lost), then the
tile's round at 10 ps (33da31d) and the top built again from its synthesis on that tile's
views, with its inputs 8 ps early in the round.
