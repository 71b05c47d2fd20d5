=====================================
Macro keep-out of chameleon_dcmp
=====================================

.. sectnum::

Runs
====

The flow at the RTL of 82e6ba0 (the tag front end's fault causes, the
parser's dispatch rule and reset gating, the reorder buffer's window reports
and the output register's valid gating) failed global routing with 2,021
gcell edges short of free tracks. Release 1.0 and every run since had ended
global routing with 31 to 39 edges over the adjusted capacity, each with free
tracks. Three runs on 8 threads, each from synthesis or the floorplan to the
end of the global routing stage, are recorded here: the failed run, a trial
with the RTL of 654eb0c and the present flow scripts, and the fix. Figures
that involve an SRAM rest on its typical view and are estimates.

Failed run
==========

The router's final report by layer gave the overflow below.

::

    M2             1745760        592166           33.92%             5 /  0 / 1470
    M3             2191513       1191144           54.35%             0 /  4 / 7252
    M4             1997613        906251           45.37%             3 /  0 / 768
    M5             2449276        760822           31.06%             0 /  2 / 2018
    M6             2309301        916672           39.69%             1 /  0 / 1693
    M7             2431412        718612           29.56%             0 /  0 /  0
    Total         13124875       5085667           38.75%             9 /  6 / 13201

Most of it was vertical, in the four engine channels of the decoder tiles:
4,062 tracks in decoder 0's east channel between y = 60 and 160 um (banks 3
and 7), 2,026 in decoder 1's west channel and 1,489 in decoder 0's west
channel. The horizontal overflow lay under and over the centre columns. The
nets on the worst edges were the read nets of the odd banks, the row write
data and repair buffer nets of the engine logic placed in the channel.

Cause
=====

The channels were full of cells. Below the column tops, where release 1.0 left
them empty, the placement held cells at 28 to 52% of the channel area, as the
table in section `Results`_ shows. The placer read 57,129 um2 of free area at
39.1% utilization, against 35,257 um2 at 63.1% in the trial on the RTL of
654eb0c. The difference is a soft blockage over each macro and 10 um around
it, which the flow's macro placement step had added in the trial and no longer
added. The pictures of release 1.0's final layout show its channels empty in
the same way. That step decides by its own estimate of the wiring whether to
keep cells off fixed macros, by the platform's default halo of 10 um, and the
new netlist, 87 um2 larger (61.9% against 61.8% at the floorplan), fell on the
other side of that estimate. No script of the project had asked for the
blockages.

With the channels open, decoder 0's engine put 4,144 of its 6,760 flops east
of the input buffer column, 1,879 above it and 737 in the west band. The
release's record "Global routing of chameleon_dcmp" counted 1,880 east of its
west column, 3,288 above the input buffer column and 1,262 in the west band.
The logic in the channels took M2 to M5 for its own wires and pins beside the
banks' buses, and the nets across each centre column rose from about 1,000 to
about 1,900. The read selects themselves stayed in their banks' channels (37
of the 1,991 trees found had a cell outside them).

Fix
===

The floorplan sets the keep-out itself. ``flow/macro_placement.tcl`` puts a
soft blockage over each macro and 10 um beyond its edges, inside the core,
which covers the 14 um engine channels and the 18 um reorder channels whole.
The flow's macro placement step adds none of its own (``MACRO_PLACE_HALO``
of 0). The distance is a design value in ``flow/floorplan_geometry.tcl``,
and the floorplan check has an item ``macro_keep_out``, which fails with 0
of 26 macros covered on the failed run's placement and passes with 26 of 26
on the trial's and the fix's.

Results
=======

The table below compares the three runs. The channel density is the cell
area over the channel area between the halos, in 20 um rows from y = 20 to
160 um. The crossing nets have pins both west and east of a decoder's centre
column. The slack is that of the global routing stage's report, and the
overflow that of the router's final report in tracks over the adjusted
capacity.

============================================== ============== =============== ===============
Figure                                         Failed run     654eb0c trial   Keep-out
============================================== ============== =============== ===============
Placer's free area                             57,129 um2     35,257 um2      35,257 um2
Engine channel density                         28 to 52%      2 to 4%         2 to 4%
Decoder 0 engine flops east of input buffers   4,144          2,113           2,226
Nets across centre column 0, 1                 1,871, 1,952   996, 1,289      1,082, 1,260
Overflow at the end of the route               13,201         31              51
Edges short of free tracks                     2,021          0               0
Global route wire length                       3,471,609 um   3,154,878 um    3,153,230 um
Func WNS                                       not reached    +27.7 ps        +31.3 ps
Shift WNS                                      not reached    +187.7 ps       +163.8 ps
Hold, fast and slow                            not reached    +10.0, +18.6 ps +9.4, +27.0 ps
============================================== ============== =============== ===============

The failed run's clock tree stage read +19.1 ps of setup and +10.0 ps of
fast hold. With the keep-out, the 51 remaining edges are over by one track
each, with free tracks, in the west band near (26, 27) um, by the tops of
the centre columns and in the north strip, and the stage's repairs end with
62. ``make grt`` and ``make check-floorplan`` (38 of 38) pass.

Left open
=========

Detailed routing and the later stages were not run on the fix. The tile's
flow sets ``MACRO_PLACE_HALO`` to 4 um and leaves the decision to the same
step, which added the tile's blockages in every run whose log was read.
