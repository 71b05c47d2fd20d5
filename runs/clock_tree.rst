=====================================
First clock tree of chameleon_dcmp
=====================================

.. sectnum::

Run
===

The placed two-decoder design of the placement record was taken through
``make -f Makefile.flow.mk cts`` on 8 threads, in 64 s and 2.7 GB for the
stage itself. Every stage times the slow and the fast corner, with the SRAMs'
typical views in both, so every figure that involves a macro is an estimate.
The wires are estimated from the placement, and the clock nets are not
routed.

Method
======

Before the tree is built, the regions of the pass-through stages are removed
and the clock pins of the 26 SRAMs are taken off their clock nets, so that
the tree builder does not give them a tree of their own. The tree is built
with a skew limit of 50 ps. Each SRAM clock pin (25 fF) then gets a buffer of
its own beside it (BUFx16f), driven by the net that drives the leaf buffer
nearest to the pin. The constraints are read again with the tree built,
so that the port budgets count from the mean clock arrival, and setup and
hold are repaired at both corners with 10 ps of hold margin.

Tree
====

The tree builder reported the figures below at the slow corner.

=========== ======= ============== ======= ============ ===========
Clock       Sinks   Latency (ps)   Skew    Levels       Wire (um)
=========== ======= ============== ======= ============ ===========
core_clk    28,342  369 to 383     13 ps   9            41,156
fab_clk     1,092   328 to 333     5 ps    11           2,866
=========== ======= ============== ======= ============ ===========

After the repair, the largest clock slew at a register is 34 ps on the core
clock and 31 ps on the fabric clock at the slow corner. The SRAM clock pins
see 308 to 439 ps, with up to 25 ps of slew, against 369 to 419 ps at the
registers of the core clock. Some SRAMs are thus clocked up to 20 ps after
the latest register, where the plan puts them at the early end of the
window.

Timing
======

The table below gives the slack by mode after the repair, against the placed
design.

====================== ============ ============
Figure                 Placed       Clock tree
====================== ============ ============
func setup WNS         -217 ps      -0.9 ps
func setup TNS         -13.9 ns     -0.9 ps
func failing endpoints 330          1
fab_clk setup WNS      -48 ps       +233 ps
shift setup WNS        +121 ps      +166 ps
Hold WNS, slow         +14 ps       +16 ps
Hold WNS, fast         -13 ps       +10 ps
Cells                  156,697      165,344
SLVT share             11.3 %       9.2 %
====================== ============ ============

The one failing endpoint is the input ``m_axis_tready`` into the reorder
buffer, 0.9 ps short of its 405 ps budget. Hold repair found 2,799 endpoints
under its margin and added 8,376 hold buffers, after 413 that the setup
repair had added. Most of them form chains (5,589 drive another hold
buffer). Of the chains' ends, 1,382 are flop data inputs, 598 are SRAM input
pins and the rest are logic inputs. The scan
chains are not stitched yet, so no shift path is among them. Which clock
branches need such long delays is not yet analysed.

Earlier runs
============

Five earlier runs of the stage decided its method, as the table below
shows.

===================================== ========= ========= ============ =============
Run                                   func WNS  func TNS  fab_clk slew SRAM clk slew
===================================== ========= ========= ============ =============
Band regions, SRAMs on leaf nets      -138 ps   -50.0 ns  282 ps       140 ps
Same, SRAMs a level up, -max_slew 60  -226 ps   -133 ns   380 ps       357 ps
Regions removed, SRAMs on leaf nets   +4.8 ps   0         30 ps        122 ps
Edge strips, SRAMs on leaf nets       -54 ps    -4.7 ns   32 ps        545 ps
Edge strips, SRAM leaf-cell buffers   +4.8 ps   0         31 ps        120 ps
Edge strips, BUFx16f (this run)       -0.9 ps   -0.9 ps   31 ps        25 ps
===================================== ========= ========= ============ =============

With the band regions in place, the tree's leaf buffers for the
pass-through flops, which join no region, were legalized outside the bands,
up to 140 um from their flops (282 ps of slew), and the repair could not
place its buffers beside the front ends. Joining the SRAMs one level above
the leaves, with the tree builder's slew limit, made both worse. An SRAM on a
leaf net of the edge-strip placement reached 545 ps of slew, which buffers
of their own cured. A copy of the leaf's cell still gave 120 ps at the pin;
a BUFx16f gives 25 ps and brings the latest SRAM 16 ps earlier, for one
port path that misses by 0.9 ps.

Run on the repaired placement
=============================

The stage was run again on the placement with its setup repair and the moved
capture flops of ``m_axis_tready`` (record "Placement of chameleon_dcmp",
sections 6 and 7), with the method above unchanged. The flow from the
floorplan to the tree took 2 min 20 s, the stage itself 45 s. The core clock's tree
reached 379 to 389 ps at 10 ps of skew, the fabric clock's 330 to 338 ps at
8 ps. The table below compares the slack after the repair with the run
above.

======================== ============ ==============
Figure                   Run above    Repaired place
======================== ============ ==============
func setup WNS           -0.9 ps      +2.6 ps
func setup TNS           -0.9 ps      0
func failing endpoints   1            0
m_axis_tready worst      -0.9 ps      +54.2 ps
fab_clk setup WNS        +233 ps      +213 ps
shift setup WNS          +166 ps      +156 ps
Hold WNS, slow           +16 ps       +17 ps
Hold WNS, fast           +10 ps       +10 ps
Cells                    165,344      164,961
SLVT share               9.2 %        9.5 %
======================== ============ ==============

The setup repair after the tree works without margin, so the worst slack
stops a little above zero. The worst path of ``m_axis_tready`` now ends at
``u_reorder.queue_fill[1]``, beside the pin, through two full adders of the
queue count. Hold repair added 8,848 hold buffers in three rounds.

Open items
==========

The latest SRAM clock pins should still move to the early end of the
window, for example by driving their buffers from a level higher up. The hold
buffers are to be broken down by clock branch before routing. The clock
trunks' layers (M6 and M7) are set for the router but are seen only after
global routing, which has not been run.
