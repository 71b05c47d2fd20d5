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
was judged at global route. Every SRAM figure rests on a typical-only view
and is an estimate. Detailed routing was not started, since no run reached
zero overflow.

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

Left open
=========

The global route still ends with 101 tracks of overflow, and the ``grt``
target fails on it. A route of the same database without timing, with 20%
on M2 and M4 and 5% on M6, left 26 tracks, which was not adopted because it
takes margin from the pin access layers. The next step is the traffic from
the west band across decoder 0's west column and the north strip. Timing
after global routing, detailed routing, the router's DRC count and the scan
shift simulation are not run yet.
