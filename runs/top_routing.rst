=====================================================
Clock tree, routing and GDS of chameleon_dcmp4
=====================================================

.. sectnum::

Runs
====

The four-decoder top ``chameleon_dcmp4`` was taken from synthesis through the clock tree,
global and detailed routing, the repair on the routed database and the final stage to a
GDS that holds the tile's cell four times, with ``make -f Makefile.flow.mk
LEVEL=chameleon_dcmp4 final check-route check-rules check-skew-final track-use picture
top-pictures`` on 4 threads, at commit 70f054a. The tile was not routed when these runs
were made, so they read the tile's placed views of the record "Placement of the decoder
tile dcmp_decoder", copied into a trial folder and named by ``TILE_VIEWS``, and a tile GDS
streamed from the tile's placed DEF, named by ``TILE_GDS``. The placed views rest on an
ideal clock, so their models carry no insertion delay. Every timing figure is therefore
an estimate, and the reorder buffer's banks have a typical view only.

Two kinds of trial, in build folders of their own, stood in for what the tile's final
views will bring. One read copies of the tile's models with a clock tree path of 240 to
260 ps at the slow corner and 150 to 165 ps at the fast one, every arc to and from
``core_clk`` shifted by it as in a model of a propagated clock. The other read an abstract
written by the tile's abstract writer with the top's share as one track of each
four-track period in place of the band.

Clock tree
==========

Each of the eight reorder banks' clock pins gets a buffer of its own before the tree, as in
the flat block (``flow/chameleon_dcmp4/pre_cts.tcl``). The tiles' clock pins stay bare
sinks, so that the tree builder balances each of them against the registers by the
insertion delay of the tile's model. The shared hook had put them behind the same buffers
as the banks, where that delay is not seen. The repair after the tree is the shared one,
whose scan reorder takes the top's own chains from ``SCAN_CHAIN_PORTS``.

With the flat block's skew limit of 50 ps and the 240 to 260 ps model, the east tiles'
pins were reached 20 ps later than the west tiles', and after routing their insertion
points stood 37.4 ps (slow) and 41.6 ps (fast) from the earliest register, over the plan's
30 ps. With a limit of 30 ps the tree builder delays the register tree by about 55 ps
instead. The table gives the routed figures of ``check-skew-final``, in which a tile's
insertion point is its clock pin's arrival plus the model's insertion delay.

========================================== =========== =========== =========== ===========
Figure (ps)                                Placed      Placed      250 ps      250 ps
                                           views, SS   views, FF   model, SS   model, FF
========================================== =========== =========== =========== ===========
Top registers, earliest to latest          356.6-382.1 221.0-258.5 467.1-497.5 296.6-321.1
Tile clock pins                            358.4-364.3 222.8-232.0 227.4-230.0 150.5-154.4
Skew over registers, banks and tiles       37.19       37.48       30.44       29.88
Tile insertion points from any register    23.78       35.68       20.14       15.25
Reorder bank pins after the last register  0           0           0           0
fab_clk skew                               9.49        11.96       8.79        6.67
========================================== =========== =========== =========== ===========

On the placed views the check fails its tile item at the fast corner, where the top's own
registers alone spread 37.5 ps and the tiles stand at the window's early end. The trunk
runs from the west clock pin east along the channel between the tile rows on M6 and M7,
with branches to the parser in the west band, to each tile's clock pin at the middle of
its channel edge and to the reorder buffer in the east band.

Scan
====

The top's six core chains hold 1,975 flops each and its two fabric chains 545 each. Each
tile chain runs from ``scan_in[6 + 5k + i]`` to the tile's ``scan_in[i]`` and from its
``scan_out[i]`` through 51 or 52 of the top's flops to ``scan_out[6 + 5k + i]``, 1,975
flops in all with the tile's 1,923, since the top's 12,887 core flops exceed its six chains
of 2,000. No chain mixes clocks, and the synchronizers' stages are plain flops. After the
tree, the shared reorder takes the top's eight chains leaf by leaf, and the twenty tile
chains' tails keep their order by location. Hold buffers on scan links at the clock tree
fell from 874 to between 152 and 243 with the reorder.

Global routing
==============

The table gives the global route's overflow by run, as gcell edges over the adjusted
capacity at the end of the stage, with the cause found and the change that followed.

==================================== ============== ================================================
Run                                  Overflow       Cause and change
==================================== ============== ================================================
Recorded placement, shared tree hook 78 edges       tiles behind bank clock buffers: the top's own
                                                    tree hook and the shared scan reorder
Tiles as sinks of the tree           12 edges       reorder logic in the 10 um gap west of the
                                                    south banks' top corner
Pass-through inverters left behind   176 edges      the inverter after each stage-2 flop stayed
                                                    where global placement put it, up to 170 um
                                                    away: it now moves beside its flop
Committed flow, placed views         5 edges        crossbar channel at the break, east tiles'
                                                    channel corner
250 ps model, skew limit 30 ps       5 edges        as above
Period share, first try              1 edge short   repair buffers over the tiles' channel
                                                    corners on the top's one track in four
Period share, committed flow         114 edges      M2 and M4 in the channel; routes with 0
                                                    violations, repair ends at -8.6 ps
One track in eight                   1 edge         the top's 344 M6 tracks a tile row are full
==================================== ============== ================================================

Every edge of the band runs has free tracks, and detailed routing closes each of them; the
stage's target of no edge over the adjusted capacity is not met. The router ends its rounds
by itself at about 26, whatever limit it is given, so a larger limit changed nothing and was
taken back. The first run of the period share stopped at the stage's gate, which now also
reads the router's warning with the count of edges short of free tracks.

The tile's share of M6 and M7 decides the top's room over the tile rows, where the
pass-through bits (273 a row) and the boundary nets that cut over a tile run. The table
gives the global route by share, the last two with the tile's models from its routed
database (clock tree path 229 to 292 ps at the slow corner).

============================== ========= ============ ============== =============
Share, abstract                Tracks a  Edges over,  Die above      Setup at
                               tile row  short        routing's fill global route
============================== ========= ============ ============== =============
Band, placed views             432       5, 0         4.5%           +23.6 ps
One in four, trial abstract    688       114, 0       8%             -13.6 ps
One in eight, trial abstract   344       1, 0         18%            -389 ps
One in eight, tile's abstract  344       0, 0         19%            -154 ps
Three in sixteen, trial        516       0, 0         17%            +25.8 ps
============================== ========= ============ ============== =============

With one track in eight the rows are full: detailed routing of the trial still had 5,373
violations after 14 minutes, a third of the bits moved into the channel left one edge
short of free tracks, and more of them do not fit the east edge beside the stream's pins.
With three tracks in sixteen detailed routing falls from 116,091 violations to 574 in seven
rounds and 13 minutes, where the band's closed in 1.5 minutes.
On the tile's own models the functional inputs' budget also met the scan links into the
tiles, whose models keep their ``scan_in`` arcs in every mode; their setup is now left to
shift mode.

The track use at the cuts through the middle of each tile pair (``make
LEVEL=chameleon_dcmp4 track-use``) is given below for the committed flow.

========================== ========== ==========
Figure                     West pair  East pair
========================== ========== ==========
Wires across the cut, plan 889        1,120
Nets across the cut        903        1,348
Wires across the cut       922        1,339
Use of all 2,455 free      38%        55%
tracks
========================== ========== ==========

The bands over the tile rows carry the pass-through bits at 63 to 68% of their 431 free M6
tracks.

Detailed routing and repair
===========================

Detailed routing ends with 0 violations in every run. The clock trunk's global routes stay
on M6 and M7 (34 um of 7,637 um off them), but the router moved 437 um of trunk wire onto
M4 and M5 where the crossbar, the stream's outputs and the supply vias fill both layers in
the east band, leaving 94.28% on M6 and M7 against the rule's 95%. The trunk nets are now
routed first and without timing (``flow/chameleon_dcmp4/pre_detail_route.tcl``), which
keeps them on their guides' layers: 95.11% on the same global route, in 93 s instead of
162 s, and 95.91% in the committed flow.

The repair on the routed database is the shared scripted stage (``flow/eco.tcl``). It
repairs setup and hold at both corners with 10 ps of hold margin, gives far loads over the
slew limit their repeaters and routes the touched nets again, with 0 violations.

Slack by stage
==============

The table gives the slack of the committed flow at the slow corner for setup and at both
corners for hold (ps), and that of the 250 ps model with the skew limit of 30 ps.

============ =========== =========== ========== ========== =========== ===========
Stage        Setup, func Setup,      Hold, slow Hold, fast Setup, func Hold, fast
                         shift                             250 ps      250 ps
============ =========== =========== ========== ========== =========== ===========
Placement    +46.6       +2.6        +10.3      -9.6       +4.9        -9.2
Clock tree   +14.1       +30.4       +21.9      +8.2       -19.1       +10.0
Global route +23.6       +120.5      +26.3      +10.0      +49.8       +10.1
Route        +3.7        +159.6      +26.6      +2.9       +22.7       +6.2
Repair       +3.8        +159.7      +26.9      +10.3      +22.7       +10.5
============ =========== =========== ========== ========== =========== ===========

At e1a42bd, with the barred cells set in the legalization session (the repairs there had
put in 12,692 xp33 cells) and the routed repair aiming 10 ps above zero, the same views
give +34.8, +12.4, +20.6, +1.1 and +10.8 ps of functional setup by stage, hold at the fast
corner +9.3 ps after the repair, 16 edges over the adjusted capacity, and 94.78% of the
trunk on M6 and M7.

Hold at placement is before any hold repair. The scan enable at the tester's cycle has
+167.6 ps after the repair. The 250 ps model's miss after the tree is the
input ``m_axis_tready`` into the output register: the port's budget counts from the mean
arrival of a tree 55 ps later, and the stage's repair stopped short of it; global routing's
repair met it.

Hold buffers
============

The census of ``flow/hold_census.tcl`` gives the hold buffers in the database after each
stage of the committed flow by the class of the pins that their chains end on.

============ ========== ========== ========== =========== ==========
Stage        Register   Scan link  SRAM input Port output Total
============ ========== ========== ========== =========== ==========
Clock tree   1,628      243        261        0           2,132
Global route 3,046      359        279        0           3,684
Repair       3,091      814        302        6           4,213
============ ========== ========== ========== =========== ==========

The register class holds the input ports, whose minimum delay of 0 counts from the mean
clock arrival while the registers behind them are clocked earlier.

GDS
===

The final stage writes ``6_final.def``, ``6_final.v``, ``6_final.spef`` and the GDS, into
which the tile's GDS (``TILE_GDS``, by default ``build/dcmp_decoder/results/6_final.gds``)
is merged. The merged GDS holds the top cell ``chameleon_dcmp`` with the tile's cell
``dcmp_decoder`` placed four times: at (47.616, 2.304) and (308.736, 2.304) um in R0 and,
mirrored about the x axis, at (47.616, 383.392) and (308.736, 383.392) um.

Checks
======

``check-route`` reads 0 violations after the last round of the route and of the repair.
``check-rules`` (``scripts/check_chameleon_dcmp4_rules.tcl``) places each tile's abstract
as it stands and reads its M6 and M7 shapes against the reserved tracks beside the top's
own, and counts the tiles' clock pins as clock sinks. On the committed flow it gives 0
shapes on reserved tracks, 0 padding violations beside 32,403 padded cells and 95.91% of
8,594 um of trunk on M6 and M7. It failed as it should on a copy of a routed database with
one tile moved north by one M6 pitch (841 of the tile's abstract shapes on reserved
tracks), and on a route whose trunk kept 94.28% on M6 and M7. ``check-skew-final``
(``scripts/check_chameleon_dcmp4_skew.tcl``) failed as it should on a routed database read
with a model whose insertion delay the tree had not seen (259 ps from the registers).

Sign-off groups
===============

``signoff run signoff/chameleon_dcmp4.toml --only slack,electrical -j 2`` on the final DEF
of an earlier run of the flow with the placed views ended with SIGNOFF FAIL in 12 min 29 s.
Slack passed 29 of 36 items and electrical 7 of 13.

::

    fail output_setup/func/SS: -0.006095 ns (at least 0), u_fabric_pipe.out_data[116]$_DFF_P_/QN to fab_out_data[116]
    fail pulse_width/func/SS: -51.812 ns (at least 0), g_decoder[0].u_decoder/core_clk; 4 of 13985 endpoints miss
    fail slew/func/SS: 215 pins over; worst pass_repeater_330_2/A 0.4837 ns (at most 0.32)

The pulse width is the tile model's: its ``core_clk`` asks for 46.8 ns high and 52.2 ns
low. The slew misses lie on wires that cross a whole tile: 165 of them at the pass-through
repeaters, the rest at the repair's buffers of boundary nets. Each such hop is one tile
width and its margins, about 250 um of M6 (3.2 kohm and 65 fF), for which the flow's
timer reads 271 to 275 ps and the sign-off's 484 ps from parasitics within 5% of each
other, so the flow's repairs do not see them. With repeaters only in the bands and the
middle column no hop can be shorter than a tile.

Stage times
===========

From synthesis to the merged GDS the committed flow took 6 min 23 s on 4 threads: synthesis
18 s, floorplan 9 s, placement 1 min 34 s, clock tree 35 s, global route 38 s, detailed
route and fill 1 min 49 s, repair 39 s and the final stage 41 s, each with its timing
reports. The checks took about 4 min, the sign-off groups 12 min 29 s.

Run on the tile's final views
=============================

Once the tile's share stayed at one track in eight, the flow as committed (dfbaccc) ran on
the tile's views from its routed database, its routed GDS and its synthesized netlist, copied
unchanged into a folder of their own. Every bit stands over the tile rows, the only
arrangement that passed the global routing stage's gate at that share.

==================== ============ =========== ========== ==========
Stage                Setup, func  Setup,      Hold, slow Hold, fast
                                  shift
==================== ============ =========== ========== ==========
Placement            -248.4       -69.3       +13.7      -13.9
Clock tree           +22.3        +94.7       +26.5      +4.1
Global route         -154.0       +118.5      +31.6      +10.2
==================== ============ =========== ========== ==========

The global route ends with no edge over the adjusted capacity and none short, but 19% of
the die, the tile rows, asks for more than detailed routing can fill, up to 147% near
(49.0, 120.8) um. Its 33 failing ends are the parser's row bus into tile 2 through a
detoured net of 372 ps and pass-through bits. The tree holds 1,759 hold buffers and the
global route 4,124. Detailed routing started from 116,091 violations, stood at 364 after
16 minutes and 13 rounds, most of them shorts on M6 (260) and M7 (52) over the tile rows,
and ended after 27 rounds and 25 minutes with 52, its count no longer falling; the router
named the wires over tile 1 as the cause. Extraction then refused the layout (60 faults,
shorts between nets), so the stage failed and no repair, GDS or sign-off group followed.

::

    [WARNING DRT-9910] 52 violations are left after 27 rounds; this call does not close the route.
    [ERROR RCX-0577] 60 faults of the layout; no parasitics are kept.

Left open
=========

The global route ends with 5 edges over the adjusted capacity, each with free tracks. With
the tile's share of one track in four the top routes with 114 such edges and repairs to
-8.6 ps; with one track in eight, the share of the tile's routed database, the top's tracks
over the tile rows are full and setup is lost, so the top was not taken to the GDS on the
tile's final views. The clock trunk's share on M6 and M7 varies from 94.3% to 96.5% between
runs, under the rule's 95% in some, from vertical trunk wire in the crossbar channel. The tile's final views, which carry its
insertion delay, and its routed GDS were not there, so the tree's balance and the GDS rest
on the stand-ins above. The sign-off groups fail on the tile model's pulse width and on the
slew of every hop across a tile, which needs repeater sites inside the tile rows or a
wire of lower resistance. On the placed views the tiles stand 35.7 ps from the latest
register at the fast corner. The flat timing and skew across the levels are another
record's.
