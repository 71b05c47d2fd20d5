=====================================================
Repairs and RTL freeze of the four-decoder derivative
=====================================================

.. sectnum::

Core reset synchronizer
=======================

The top's whole sign-off run on the layout of 24a7a79 failed its crossing check on one
item. With the tiles' reset pins and scan inputs covered by entries of their own, the
reset scheme still found the raw core reset at a register stage:

::

    reset/core_rst_n  fail  core_rst_n to u_parser_reset.stage_q: stage 1 of 2
    (u_parser_reset.stage_q) must feed one flip-flop of its own clock and nothing else

The core synchronizer drove ``core_rst`` through its scan-mode bypass, and the parser's and
reorder buffer's reset stages take ``core_rst`` as their data. The top's synthesis merged
the bypass mux into each stage's input as an OA222 whose consensus term joins the inverted
pin and the synchronizer's output, so the pin reaches the stage flop whatever
``scan_mode`` holds. The flat block's synthesis kept the mux, which is why its run passed.

Every load of ``core_rst`` is a register stage with a scan bypass of its own (the two at
the top and six in each tile), so the core synchronizer no longer needs one. A parameter of
``dcmp_sync2`` now leaves it out for the core instance (654eb0c), and the fabric
synchronizer, whose output reaches the pass-through stages directly, keeps it. The tiles'
``core_rst`` pins then take the second synchronizer stage alone, and the crossing entry
that covered them was removed. In scan mode the stages' outputs still follow the pin, and
the bench passes 16 of 16 at two and at four decoders. The stages now capture the
synchronizer's output in capture mode rather than the pin, which the tester sets through
the pin held over the shift.

The check then passed 5 of 6 items with the remaining failure being only the stale
pending row, which was removed.

Tile repair on the routed database
==================================

The tile's shared repair (slew repair, repeaters for far loads, timing repair with
buffering and hold buffers to 10 ps) opened 3,677 nets on the routed tile, and their
reroute stopped at 128 violations over bank 4, so the routing stage's database had stood
unrepaired at -49.7 ps. The top's repair by sizing and hold buffers to zero, with the
unchanged cells locked in legalization, had routed clean there, and is now a shared stage
(``flow/eco_sizing.tcl``) that the tile runs with a setup aim of 5 ps (02016a2).

=============================== ================ ================
Tile                            Shared repair    Sizing repair
=============================== ================ ================
Setup at SS before the repair   -49.7 ps         -49.7 ps
Nets opened                     3,677            255
Reroute                         128 violations   0 violations
Final database                  routing stage's  repaired
Setup at SS in the flow         -49.7 ps         +5.1 ps
Setup at sign-off               -40.9 ps         +17.7 ps
Hold at sign-off                +9.4 ps          +9.4 ps
Slew pins at SS at sign-off     135              135
=============================== ================ ================

The slew misses stay, since the sizing adds no buffer. In the slow model written from the
repaired database, the first table value of each of the 306 setup arcs differs from that
of a model written from the routing stage's database by -0.07 to +22.95 ps, 0.22 ps on
average, the largest on a few ``ib_wr_data`` pins.

Released block's slew
=====================

The released block's whole run at df0d01e failed electrical on 10 pins at SS, the worst at
``rebuffer13647/A`` with 0.714 ns against 0.32 ns. The repair's step for far loads had
given all far loads of a net one chain of repeaters towards their centre. On one tree net
nine loads lay between x = 59 and 447 um, and the chain's last repeater drove 863 um of
wire to all nine. The far loads of a net are now grouped within 60 um of each group's first
load, and each group gets its own chain (4327377). A trial on the routed database of
df0d01e gave 7 chains and 16 repeaters with 1 estimated slew pin left, and routed with 0
violations. At the present RTL the repair found 2 nets with far loads, added 7 repeaters,
and left 0 pins over a limit. The whole run then passed electrical (below).

Top: port buffers and placement
===============================

The top's sign-off found ``fab_rst_n`` meeting its synchronizer's first flop and a gate
with no buffer. Global placement had buffered the port (``input575``), and the repair after
the clock tree removed that buffer together with one the placement's repair had put ahead
of it. The nets between the ports and their own buffers are now held from the repairs. A
first version held every port net (2630f2a), which also held the pass-through ports that
meet their flops directly, and left their hold at -27.0 ps after global routing with no
buffer able to stand ahead of the flop. It was taken back at once (97d4eff).

With the new RTL and the tile's repaired views the top's placement came out differently,
and its timing after global routing fell from -100.3 ps (f25691b) to -176.3 ps on 266
endpoints. The worst paths run from the parser's ``ib_wr_data`` registers in the west band
to the east tiles, across a west tile:

::

    load_slew24095/Y (BUFx6f)  77.3 fF            27.6 ps
    rebuffer9840/Y (HB1xp67)                      492.5 ps

The track use at the west pair's midline after global routing shows where the wires go:

::

    Cut across the west tile pair at x = 166.656 um
      south band  175.62 um   M6 251 / 343  73%
      channel      33.89 um   M2 156 / 767  M4 198 / 705  M6 74 / 374
      north band  175.62 um   M6 265 / 343  77%

564 nets span the west pair, and about 430 of them cross it in the channel between the
rows on M2 and M4, with vertical runs to and from it. One 254 um hop was routed with
644 um of wire. The share of M6 over the tiles is not full, but a tile's 256 ``ib_wr_data``
pins stand within 44 um of its west edge (52 to 96 um), more than one to a shared track.

Hop repeaters (not taken)
=========================

Three trials put two repeaters on each tile pin that faces the middle column and talks to
the band beyond the other pair, one beside the pin and one at the band's edge, with the
chain of buffers behind the pin moved to the logic at its far end. Each ran from placement
to global routing at 4 threads on the same netlist.

================================================ ============== =============== ==========
Trial                                            Setup after    Failing         Detailed
                                                 global route   endpoints       route
================================================ ============== =============== ==========
No hop repeaters (97d4eff)                       -176.3 ps      266             0
Repeaters at the pins' heights                   -312.6 ps      289             not run
The same, the hop between them held              -284.6 ps      215             not run
Hops spread evenly over the tile's height        -216.1 ps      29              stopped
================================================ ============== =============== ==========

In the second trial the slew repair strung fourteen small buffers along a hop, legalized in
the channel. Held, the hops at the pins' heights detoured round the dense pin band. Spread
over the tile's height, 410 hops left 29 failing endpoints, with the shared M6 over the west
tiles at 88% and 91%, and the worst path on a hop of 99 fF. Its detailed routing fell from
1,428 violations to 151 in ten rounds and then rose and fell between 166 and 246, 177 of
the last 246 on M6 over the west tiles, so the run was stopped and the trial not taken.

Top: repeaters on detouring hops
================================

The routed top at 97d4eff read -148.0 ps, and its sizing repair -89.4 ps, on 227
endpoints; the sign-off command read -58.7 ps on 12 endpoints and 165 slew pins. Most
failing hops are routed round the tiles through the channel or along the band, where cells
can stand. The top's repair now first gives each load over the slew limit a repeater on
its net's routed wire, at the placeable wire point furthest from both ends, before the
sizing (0c5b62a, 8c75728). A load whose wire has no such point beyond 30% of the straight
distance from either end is left.

================================ =============== ============== ================
Top repair                       Repeaters       Flow setup     Sign-off setup
================================ =============== ============== ================
Sizing only (97d4eff)            0               -89.4 ps       -58.7 ps, 12
Point most even by distance      3               -104.7 ps      not run
Point furthest from both ends    45              -51.7 ps       -24.9 ps, 11
================================ =============== ============== ================

The first rule scored each point by its larger straight distance to the two ends, which
puts every point of a detour behind the ends themselves, so it chose an end on 163 of 166
loads. With the second, 45 repeaters and the sizing opened 230 nets, which routed with 0
violations, and the sign-off command read 121 slew pins (worst 0.912 ns). The 11 failing
endpoints are paths inside the reorder buffer (``row_read_slot`` to ``bank_wdata``,
``drain_credit`` and ``port_bank_select``), one hop to tile 3 and one pass-through bit.

Tile skew
=========

The tile's skew was 74.67 ps at SS against its 30 ps share, of which the SRAM pins stand
22 ps before the earliest register by design. The registers alone span 52.4 ps. By branch
of the gated tree the clock tree stage was balanced (means 286.7, 288.1 and 287.7 ps), but
after routing the east branch arrives 30 ps after the west ones (315.5 against 281 ps). Its
first net runs 84 um east from the gate against 45 um west, and at its input the routed
arrival is 10 ps later than estimated with a slew of 78 against 53 ps. Moving the clock
gate to the centre of its sinks before the tree changed nothing, since the tree builder
places the gate itself, and was not kept.

Sign-off runs
=============

The released block ran ``make signoff`` on the present RTL (0684a3d's files, 1 h 41 min at
``-j 8``, recorded).

::

    SIGNOFF OPEN chameleon_dcmp (not signed off): 26 passed; open: goals; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

Setup +47.6 ps, hold +12.0 ps, 219.8 mW, 137,725 synthesized cells. The own checks pass
but the stage slack check, on -0.2 ps of fast hold at the end of global routing, which is
listed.

The tile and then the top ran ``make signoff-four`` (67 minutes with ``-j 12``, recorded)
on the files of 0684a3d.

::

    SIGNOFF OPEN dcmp_decoder (not signed off): 24 passed; open: mutants, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN chameleon_dcmp4 (not signed off): 22 passed; open: power, ir, slack,
    electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The runs stood in an exported copy of the checkout, where the command finds no locked
limits, so the lock check reads not applicable; ``signoff run --only lock`` of each
configuration in the checkout passed 2 of 2.

=================== ================================== ====================================
Check               Tile                               Top
=================== ================================== ====================================
Slack               pass: setup +17.7 ps, hold +9.4 ps open: setup -24.9 ps on 11 of 30,261
                                                       endpoints, hold +9.1 ps
Electrical          open: 135 slew pins at SS, worst   open: 121 slew pins at SS, worst
                    0.668 ns, 2 capacitance            0.912 ns; port buffers pass
Crossings           pass                               pass, 5 of 5
Mutants             open: 83.3% (25 of 30)             pass: 90% (27 of 30), control 90%
Power, drop         56.7 mW; drop pass                 not measured (command error, listed)
DRC, LVS, equiv     pass                               pass
Levels              not applicable                     open: the tile's run is OPEN
Goals               not applicable                     open: 26.802 bytes a cycle
=================== ================================== ====================================

Own checks
==========

The own checks of ``make signoff-four`` ran after the two whole runs.

======================== =========================================================== ======
Check                    Figures                                                     Result
======================== =========================================================== ======
Tile routing             0 router violations in routing and in the repair            pass
Tile rule report         0 reserved-track shapes, 0 padding violations, trunk 97.97% pass
Tile skew                74.67 ps slow, 55.68 ps fast against 30 ps                  fail
Tile models              2, 39 and 74 of 4,800 arcs beyond 2 ps or 2%                fail
Top routing              0 router violations in routing and in the repair            pass
Top rule report          0, 0, trunk 96.52%                                          pass
Top skew                 50.81 ps slow, 46.69 ps fast against 60 ps; tiles up to     fail
                         50.81 ps from a top register against 30 ps
Flat timing              func setup -51.7 ps slow (30 endpoints, -44.1 ps across a   fail
                         tile's edge), +205.4 ps fast; shift +13.7 ps; hold +21.7
                         ps slow, +8.5 ps fast
Flat skew                80.87 ps slow, 66.95 ps fast against 60 ps                  fail
Flat drop                5.13% VDD, 4.73% VSS against 2%                             fail
Block rules              0 reserved-track shapes in 326,999 nets, 0 padding          pass
                         violations beside 166,235 cells, trunk 97.41%
Scan at the top          28 of 28 chains, 52,437 flops                               pass
Floorplan over levels    9 of 11, outline aspect and utilization open and listed     pass
Tile abstract            4 of 4                                                      pass
Tile netlists simulated  2 of 2                                                      pass
Reset at four decoders   17 of 17                                                    pass
======================== =========================================================== ======

The flat drop rose from 4.41% to 5.13% on VDD, with the worst point inside tile 1; its
cause was not analysed in this pass.

Hold buffers by class (register, scan link, SRAM input) in the final databases: tile
1,136, 462 and 168 (1,766), top 3,485, 307 and 532 (4,324). The top's census counts the
buffers ahead of its pass-through and output ports among the registers' in this run.

RTL freeze
==========

The derivative's RTL is frozen at 654eb0c. The netlists give, by unit in synthesis, 48,120
cells and 6,995.5 um2 a tile and 53,314 cells and 7,761.9 um2 at the top, and the floorplan
check counts 35,861 um2 of cells and 106,836 um2 of SRAMs over both levels. At 61% and
1.6:1 that is a core of 611.8 x 382.4 um. The layouts route only at 632.88 x 386.1 um
(58.4%, 1.639:1), which stays listed.
