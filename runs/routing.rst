=====================================
Global routing of chameleon_dcmp
=====================================

.. sectnum::

Runs
====

The first global route ran by hand on the clock tree database of the
placement without scan chains, with the floorplan's 25% capacity adjustment
on every layer. It ended with 7,354 tracks of overflow. The chains were then
stitched by location in the placement stage, a capacity hook was added to
the global routing stage, and the reorder channels were widened. Each change
was judged at global route. A second series then read the congestion map
by layer and place and changed the capacity by layer once more, after two
placement fixes had been tried and taken back. Every SRAM figure rests on a
typical-only view and is an estimate. Detailed routing was not started,
since no run reached zero overflow.

Overflow of the first try
=========================

The router's final report of the first try gave the overflow below.

::

    M2             1788913        546742           30.56%             2 /  0 / 528
    M4             1801054        875499           48.61%             2 /  0 / 968
    M6             1844941        847399           45.93%             2 /  0 / 5381
    Total         12453275       4860848           39.03%             6 /  4 / 7354
    Tightest area (412.7, 23.9) (415.0, 26.2) um: 114% of what detailed routing can fill

Three quarters of the overflow lay on M6, in a strip from the reorder
buffer's centre column to the east band, from the south edge up to about
160 um, with a second group in the north strip above decoder 1.

Cause
=====

Two things add up. First, the reserved M6 and M7 tracks are routing
obstructions, which the router already takes out of its capacity. M6 has
2.64 million gcell tracks against about 3.6 million drawn, and the 25%
adjustment then came on top, so that about half of the M6 tracks were
left. M6 is the only horizontal layer over a macro, since the SRAMs
obstruct M1 to M4.

Second, the traffic across the reorder buffer's east column was far above
what the reorder buffer itself needs. The guides crossing the middle of
that column on M6 were counted, 2,026 nets below the column tops. About
1,500 of them ran between the two 12 um reorder channels and the east band.
The east band held 768 output queue flops, 408 bank write data flops, 384
page link flops and 310 command queue flops of the copy engines, with their
logic, because the channels had no room for them. Each bank's write data
and address nets then crossed the east column twice. Over that column the
guides asked for 45 to 60 tracks in every 5 um of height, where M6 has 58
unreserved tracks and the adjusted capacity gave 44.

Fix
===

The global routing stage got a hook of its own (``pre_global_route.tcl``)
with a capacity adjustment per layer. M2 to M4 keep 25% for pin access, M5
gets 15%, and M6 and M7 get 10%, as a margin for the power grid's via
stacks. The placer keeps the floorplan's 25% on every layer. The reorder
channels went from 12 to 18 um and the east band from 30 to 18 um, so that
the west band and the decoder tiles keep their places.

Results
=======

The table below gives the overflow at global route and the timing of the
clock tree stage, with the flow's placement estimate of the wires. The
first try has no scan chains. The other two have the chains stitched by
location and the capacity hook.

========================== ============ ============ ============
Figure                     First try    Chains,      Chains,
                                        hook         channels
========================== ============ ============ ============
Overflow, first route      7,354        344          127
Overflow, end of stage     7,075        191          101
M6, first route            5,381        140          28
M4, first route            968          136          68
Placed func WNS            +40.1 ps     +54.1 ps     +23.8 ps
Placed hold WNS, fast      -7.8 ps      -8.8 ps      -9.3 ps
Tree func WNS              +2.6 ps      +15.3 ps     +12.8 ps
Tree shift WNS             +156 ps      +209 ps      +187 ps
Tree hold WNS, slow        +17 ps       +15.9 ps     +19.1 ps
Tree hold WNS, fast        +10 ps       +4.1 ps      +8.3 ps
Hold buffers at the tree   8,848        13,188       11,459
Cells after the tree       164,961      169,718      166,537
========================== ============ ============ ============

The run with the wider channels took 4 min 32 s from the floorplan to the
end of global routing on 4 threads. The global routing stage took 38 s and
2.8 GB. The remaining overflow lies mostly in the north strip and over the
tops of decoder 0's west column and decoder 1's centre column. The router
reports 5.2% of the die above what detailed routing can fill, against 1.6%
in the first try, so the lower M6 adjustment moves some of the load there.

Second series
=============

The second series started from the same clock tree database as the run
with the wider channels. Each global routing stage run took 36 to 80 s on
8 threads and 2.8 to 2.9 GB. A probe is a global route of that database
alone, without timing, in 11 s.

Overflow by place
-----------------

The congestion report of the run with the wider channels put its 101 edges
in three places, with 11 more spread over the north strip and the logic
above the reorder buffer's centre column.

- The north strip above decoder 0's west column and the top 35 um of the
  column itself, in two gcell columns at x = 115.7 and 118.6 um, where M5
  straps stand: 56 edges. The route guides show 1,710 nets crossing
  x = 118.8 um between y = 200 um and the die's top edge, against 1,079
  below y = 200 um. At the top M6 held 100 guides in every 10 um, its
  capacity, and M6 held 30 to 78 lower down. Of the nets that cross the
  column at the top, 635 join decoder 0's logic above the input buffer
  column to that above and beside its centre column, and 862 have an end
  in the north strip above the column. Decoder 0's engine has 3,288 of its
  flops above the input buffer column, 1,262 in the west band and 1,880
  east of its west column.
- The logic just above decoder 1's centre column, 12 to 35 um above its
  top, horizontal and vertical: 26 edges. The read data of the
  tile's eight banks leave both channels and the centre column there.
- M6 over the lower banks of the two centre columns, at the height of
  their write data pins: 8 edges. The write data nets reach banks
  on both sides of a centre column, and the repair's buffer pairs in the
  two channels join across it.

Capacity in whole tracks
------------------------

Probes showed that the router counts capacity in whole tracks of each
gcell. M6 and M7 have seven unreserved tracks in a gcell, so the margin of
10% took one of them, 15% of the layer, and 5% took the same. With no
margin M6 kept all of its capacity. M4 has about twelve tracks in a gcell,
and 25% took three of them. The table below gives the probes, each with
one change against the committed settings.

=============================== ================
Probe                           Overflow
=============================== ================
Committed settings              62
M6 and M7 at 5%                 78
M6 and M7 at 25%                3,211
100 rounds in place of 30       62
M4 at 20%                       38
M2 and M4 at 20%                23
M4 at 10%                       9
=============================== ================

The router stops after 26 rounds whatever their limit, and its results
vary by a few edges with small changes of the input.

Runs
----

The table below lists the decided runs in order. The overflow is that of
the first route and of the end of the stage, WNS and hold are those at the
end of the global routing stage, with the wires' parasitics estimated from
the global route. Runs A, G and H changed the placement and were run from
the floorplan on. The committed run's timing at this stage was not
recorded.

=============================== ============ ============ ========= ========= =========
Run                             First route  End          Func WNS  Hold fast Hold slow
=============================== ============ ============ ========= ========= =========
Wider channels (committed)      127          101          n/a       n/a       n/a
A. North strip above column     883          565          -250.7 ps +10.0 ps  +18.1 ps
B. M4 at 10%                    13           33           +6.5 ps   +10.0 ps  +23.6 ps
C. B and M5 at 10%              20           37           +9.1 ps   +9.9 ps   +24.8 ps
D. B, full route after repairs  13           22           +6.1 ps   -16.1 ps  +23.6 ps
E. B and M6 at 0%               4            2            +22.6 ps  +9.9 ps   +25.4 ps
F. B, M6 and M7 at 0% (kept)    5            4            +18.3 ps  +9.7 ps   +25.2 ps
G. F, centre column tops        8            23           +9.7 ps   +9.9 ps   +23.2 ps
H. F, placer at router capacity failed       failed       n/a       n/a       n/a
=============================== ============ ============ ========= ========= =========

A. A soft blockage over the north strip above decoder 0's west column was
meant to leave the strip to the wires that cross it. Its cells went west,
above the input buffer column, and the traffic across the column grew:
565 edges, mostly on M6 over the column below 230 um, and setup after the stage's repair missed by
250.7 ps. Taken back.

B. M4 carries no cell pin, since the pins are on M1 and reached from M2
and M3, and in the north strip the horizontal capacity of a gcell at an M5
strap is about a fifth lower than between the straps (17 or 18 tracks
against 21 or 22). M4 went from 25% to 10%, the margin of M6 and
M7. The north strip and the column top kept one edge of overflow.

C. M5 at 10% gave the same ten tracks in a gcell as 15% and changed
nothing but the noise. Taken back.

D. The repairs of the stage add about 5,000 hold buffers and reroute only
the touched nets, in a few passes. A full route of the repaired netlist in
a hook after the stage cut the end overflow from 33 to 22, but the new
wires left fast-corner hold at -16.1 ps after the repair. Taken back.

E and F. The reserved tracks are routing obstructions, and no cell pin
lies on M6 or M7, so the margin of 10% only took a seventh of the tracks
that the reservation leaves. M6 and then M7 lost their margin. E ended
with 2 edges and F with 4, both in the noise of the router. F is kept,
since the reasons are the same for both layers.

G. Soft blockages 18 um deep over the centre columns' tops, between the
outer columns, moved the logic above them up, and the overflow went to
the north strip: 23 edges. Taken back.

H. The placer read the floorplan's 25% on every layer. With the router's
capacities it spread the cells less, and the global route failed with
1,925 tracks of overflow after 30 rounds and 19.3% of the die above what
detailed routing can fill. The clock tree stage had reached +35.7 ps of
setup and +6.9 ps of fast-corner hold. Taken back.

Present state
-------------

Run F is the present state of the flow. Its first route gave the overflow
below by layer.

::

    M2             1789596        474426           26.51%             1 /  0 /  2
    M3             2386205       1158306           48.54%             0 /  1 /  1
    M4             2099010        878868           41.87%             1 /  0 /  2
    M5             3146491        881279           28.01%             0 /  0 /  0
    M6             2636508        804339           30.51%             0 /  0 /  0
    M7             2653294        501981           18.92%             0 /  0 /  0
    Total         14711104       4699199           31.94%             2 /  1 /  5

At the end of the stage four gcell edges are over by one track each, and
each has free tracks. Three lie 13 to 18 um above decoder 1's centre
column, between x = 295.8 and 302.1 um, and one in the north strip above
decoder 0's west column, at x = 118.6 um and y = 273.6 um. Setup is met
in both modes (func +18.3 ps, shift +165.3 ps) and hold at both corners
(fast +9.7 ps, slow +25.2 ps), with 4,967 hold buffers added by the stage.

Left open
=========

The global route ended with 4 tracks of overflow over the adjusted
capacity, each edge with free tracks. Detailed routing was then started on
it, and the global routing stage now fails only on an edge over its full
track count; the record "Detailed routing and first sign-off of
chameleon_dcmp" gives the reasons and what followed. A wider north strip or
a place for the read multiplexers in the tile channels, which this record
named as the next step, was not tried.
