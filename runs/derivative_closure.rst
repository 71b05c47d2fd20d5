=======================================================
Closure of the four-decoder derivative: trials by class
=======================================================

.. sectnum::

This record covers the closure pass on the frozen RTL (654eb0c). Each class of the
derivative's misses was traced to its cause and tried at placement or global routing
before any detailed route. The trials ran in their own checkouts and build folders, the
tile at its pinned 4 threads and the top at 4, so that each differs from its base only in
the change named. The top's trials read the trial tile's placed views (estimated wires,
ideal clocks). Figures that involve an SRAM rest on its typical-only view and are
estimates.

Hops across the tiles
=====================

Cause
-----

At the layouts of 8c350e9 a tile's 256 ``ib_wr_data`` pins stand within 44 um of its west
edge, 80 to 124 um from the channel between the tile rows, and the top's M6 share over a
tile row (one track in eight, 344 tracks) is taken by the 272 pass-through bits of that
row. A hop from the parser to an east tile therefore runs along the channel, climbs the
middle column and turns into the pin, and the global route detours where the middle column
is full. The hop check (``make LEVEL=chameleon_dcmp4 check-hops``, ``scripts/hop_lengths.tcl``)
compares each net's global route, counted in gcells crossed, with its half-perimeter span.
On the base it fails:

::

    Hops: 2802 nets across a block edge spanning 40 um or more, or crossing a tile,
    worst route 2.55 times the span, 317 over 1.25 (gcell 0.57 um)
    net23690   hop   255.9   653.2   2.55

Interface pins at the channel end
---------------------------------

The first candidate keeps the tile's west and east pins in a 56 um band at the channel end
of their edges (the north edge faces the channel in R0 and in MX), so that every hop runs
along the channel, where the top's cells stand, and turns into its pin beside it. The
table compares the top at the end of global routing.

========================================= ============== ============== ==============
Top at global route                       Base (8c350e9) Pins at the    Change
                                                         channel end
========================================= ============== ============== ==============
Setup, func, slow                         -176.3 ps      +29.2 ps       +205.5 ps
Failing endpoints                         266            0
Hold, fast                                -0.9 ps        +4.0 ps
Estimated slew pins over 320 ps           193            2
Gcell edges short of free tracks          3 (5 tracks)   2 (4 tracks)
Hops of 100 um or more over 1.25 x span   207            19
Worst such hop                            2.55           1.56
Hops of 40 to 100 um over 1.25 x span     106            294
========================================= ============== ============== ==============

The short hops that remain over the bar are the stubs from a repeater in the channel to a
pin 40 to 60 um away in the band, which share the middle column's M6 with the stubs of
the facing tile. The top passes every criterion for detailed routing but those stubs.

The tile does not route with the pins moved. Its global route, clean of short edges on
the base, ends far over its tracks in every arrangement tried, as the table shows. The
base tile already used 138% of what detailed routing can fill in its west engine channel.

============================================ ================ ============ ===================
Tile arrangement, global route               Tracks over      Edges short  Tightest area
============================================ ================ ============ ===================
Base: west pins 52 to 96 um, east pins free  242 (202 edges)  0            (109.4, 47.9) 138%
West and east pins in the channel-end band   1,714            587          (165.3, 167.6) 144%
West pins alone in the band                  1,465            436          (109.4, 10.3) 145%
West pins in the band, input buffer and      13,434           10,849       (149.3, 155.0) 179%
front end in the channel corner
Both bands 96 um deep                        12,651           6,643        (173.3, 68.4) 183%
Both bands, west engine channel 2.3 um wider 5,171            1,890        (111.7, 43.3) 154%
============================================ ================ ============ ===================

With both bands, the congestion map shows the M6 stubs of the 294 east pins filling the
top of the D column and the east engine channel along its whole height; with the west
band alone the west engine channel, the tile's standing hot spot, goes over. The input
buffer in the channel corner moves the front end's reads across the A column and is the
worst. None of these was taken into detailed routing, and the tile keeps its pins. The
hops stay open with the base's figures (``chameleon_dcmp4:electrical``,
``chameleon_dcmp4:slack``). What limits them is the tile's routing room: the tile keeps
seven of eight unreserved M6 tracks and still has none to spare once its interface moves.
The trial with the whole share given to the tile (Outline, third attempt) shows how much
M6 the tile gains from the top's one track in eight.

Reorder buffer region
=====================

The sign-off command's failing paths of the top at 8c350e9 were inside the reorder
buffer (``row_read_slot`` to ``bank_wdata``, ``drain_credit``, ``port_bank_select``), whose
cells the placer drew into the middle column towards the west tiles' drain pins. Two
fences of the east band were tried on the trial top above.

============================================== ===================== ======================
Fence of the reorder buffer                    Global placement      Placement setup
============================================== ===================== ======================
None (pins at the channel end)                 overflow 0.096        +40.2 ps core, -103.9
                                                                     fabric on one endpoint
Its 6,789 named registers and the stream's     overflow 0.331, did   -3,036.5 ps, 101,740
output register                                not converge          buffers inserted
The same and their own fan-in logic            overflow 0.098        -1,317.3 ps
(23,593 cells, 311 shared cells left free)
============================================== ===================== ======================

The netlist is flat, so only registers keep the unit's name, and a fence of registers alone
leaves their logic outside. With the logic found by its fan-in cone the placement
converged, but a region holds out every cell that is not in its group, and the port buffers
and the cells that timing-driven placement creates join no group: the input buffer of
``m_axis_tready`` was placed at x = 305.7 um, 330 um from its pin, and a remapped gate of the
release logic in the middle column. Neither fence was kept. With the pins at the channel
end the unfenced top had no failing reorder path at global routing.

On the base tile pins the routed top of this pass (on the tile's new clock tree and
re-timed views) reads -30.6 ps after routing and -28.2 ps after the sizing repair, all on
``row_read_slot`` to ``bank_wdata``. The launch register's clock arrives 70 ps after the
capture register's, and the data runs through the row slot's select tree (six buffers,
fanout up to 35) and a chain of four wire repeaters after the select. A trial allowed the
routed repair to buffer the failing paths after the detour repeaters:

::

    ECO: 19 endpoints miss setup before buffering
    ECO: setup -53.2 ps after buffering the failing paths
    ECO: 2719 nets opened for routing

It made setup worse and opened 2,719 nets, and was stopped before its reroute. The sign-off
command reads the same layout at -0.71 ps on one endpoint, which stays listed.

Outline
=======

The die-area goal of the frozen RTL is 234,700 to 241,800 um2 at 1.6:1 (core within 0.01 of
1.6). The present die is 637.224 x 390.420 um (248,785 um2, core 1.639:1). With the tiles
248.832 um wide and 386.1 um of core height, a core of 614.5 um meets both bars only if
the middle column and the bands lose 18.4 um, or the tiles come back towards 235 um. Three
attempts were made.

============================================= ======================= =====================================
Attempt                                       Level, global route     Result
============================================= ======================= =====================================
Middle column 12.288 um (17 supply steps),    top (pins at the        5,815 tracks over, 2,742 edges short,
west band 37 um: die 618.864 x 390.420 um,    channel end)            391% at (301.0, 212.0), where the
241,615 um2, core 1.592:1                                             hops turn into the middle column
Tile 235.008 um with the top's M6 and M7      tile                    21,623 tracks over, 16,874 edges
share of one track in eight                                           short
Tile 235.008 um with every unreserved M6      tile                    135 tracks over, 2 edges short
and M7 track its own
============================================= ======================= =====================================

The third attempt routes the tile at its planned width, but leaves the top no M6 over the
tiles. Over the east pair the top then carries 1,120 west-east wires (544 pass-through bits
and the west tiles' 576 result and drain bits) through a 34 um channel with 1,079 M4 and M6
tracks, besides the channel's cells and the clock trunk, so it was not taken to the top.
The outline stays listed with the present die (``chameleon_dcmp4:goals:die_area_um2``).

Other classes
=============

The other classes have records of their own: the tile's clock tree and slew in "Clock
skew and slew of the decoder tile dcmp_decoder", the tile's timing models in "Timing models of the decoder tile
dcmp_decoder", the static drop in "Supply drop of the derivative", the released
block's global-route hold in "Closure runs of chameleon_dcmp" (section Port budgets in
the stage reports) and CI in "CI through detailed routing of the derivative's levels".
The clock gating check that catches the tile's mutation survivors 2, 4 and 5 is described
in the testbench's README. The tile's score stays 83.3%, since the sign-off command's
design check refuses a monitor bound into the design.

Whole runs and checks across the levels
=======================================

Both levels were rebuilt on the files of 794a508 and run whole with ``make signoff-four``
(``-j 12 --record``, 68.6 minutes, 26.3 GB at its peak). The tile's run:

::

    SIGNOFF OPEN dcmp_decoder (not signed off): 25 passed; open: mutants, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's first run failed its goals on the die-area row, which named the goal and not its
item (``die_area_um2/max``); with the key corrected the top was run again whole
(54 minutes at ``-j 10``, 25.4 GB at its peak):

::

    SIGNOFF OPEN chameleon_dcmp4 (not signed off): 25 passed; open: slack, electrical,
    levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

A clean rebuild of both levels at 0e61bcb, after the router's own options moved to the
tools folder, gave byte-identical final DEFs and netlists. The table compares the figures with those of the previous whole runs at
the layouts of 8c75728. Figures that involve an SRAM are estimates.

=============================================== ========================== ==========================
Figure                                          Before (8c75728)           This pass (794a508)
=============================================== ========================== ==========================
Tile setup / hold, sign-off                     +17.7 / +9.4 ps            +25.5 / +9.0 ps
Tile slew pins over 0.32 ns (SS), capacitance   135, 2                     27, 0
Tile skew over every sink, SS / FF              74.7 / 55.7 ps             26.98 / 20.74 ps
Tile model against flat timing, arcs beyond     2 / 39 / 74                0 / 0 / 0
Tile drop, sign-off (fed at the M9 crossings)   fed at its M8 pins         0.368%
Tile power, sign-off                            56.7 mW                    56.6 mW
Top setup / hold, sign-off                      -24.9 ps (11) / +9.1 ps    -0.71 ps (1) / +9.6 ps
Top slew pins over 0.32 ns (SS)                 121                        46
Top power and drop, sign-off                    not measured               315.2 mW, 0.269%
Top setup by stage: place, tree, global route,  +26.7, +1.9, -176.3,       +31.8, +5.6, -7.8,
route, repair                                   -148.0, -51.7 ps           -30.6, -28.2 ps
Top hops over 1.25 x span at global route       317 (207 long)             225 (131 long)
Flat setup, func / shift, slow                  -51.7 / +13.7 ps           -28.2 / -20.2 ps
Flat hold, slow / fast                          +21.7 / +8.5 ps            +26.2 / +9.5 ps
Flat skew over every sink, slow / fast          80.9 / 67.0 ps             58.59 / 55.20 ps
Tiles' insertion points from a top register     50.8 ps                    48.00 ps
Flat drop, VDD / VSS                            5.13% / 4.73%              0.908% / 0.905%
Hold buffers, tile (register, scan, SRAM)       1,136 / 462 / 168          753 / 396 / 335
Hold buffers, top (register, scan, SRAM)        3,485 / 307 / 532          3,257 / 267 / 343
=============================================== ========================== ==========================

The flat drop's fall comes from the activity bound of the drop analysis, not from the
grid, which is unchanged (runs record "Supply drop of the derivative").
The own checks of the tile pass (routing gate, rule report, skew, model). The top's
routing gate and rule report pass (0 shapes on reserved tracks in 85,626 nets, 0 padding
violations, 96.52% of the trunk on M6 and M7). The top's skew check misses only on the
tiles' insertion points, its hop check on 225 hops, and the flat timing on the paths
above; each is listed, and the checks report them as open. Flat skew, flat drop, the rule report over the whole block, scan
shift through all 28 chains, the floorplan targets over both levels (outline items
listed), the tile abstract's tracks, the tile's netlists in the second simulator, the
reset check and the clock gating check at four decoders pass.
