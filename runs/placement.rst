=====================================
First placement of chameleon_dcmp
=====================================

.. sectnum::

Run
===

The flat netlist of NUM_DECODERS = 4 (209,093 cells, 41,370 flops) was taken
through the floorplan and placement by ``make -f Makefile.flow.mk place`` and
held to the floorplan targets by ``check-floorplan``. Timing is at the slow
corner with ideal clocks, the 5 % derates, 10 % on the SRAMs and the clock
uncertainties in. The SRAM views are typical only, so every figure that
involves a macro is an estimate.

Outline
=======

The core is sized from the synthesized netlist at 61 % utilization, cells and
macros by their LEF sizes over the core area, at 1.6:1.

========================= ===================================
Item                      Value
========================= ===================================
Standard cell area        29,582 um2 (LEF)
Macro area                106,836 um2 (44 macros)
Core                      598.212 x 373.950 um (1.600:1)
Die                       602.532 x 378.270 um (2.16 um margin)
Starting utilization      61.0 %
Macro columns             south edge, x as in the plan from the core's corner
East band                 521 to 598 um (77 um, 33 um wider than planned)
North strip               336 to 374 um (38 um)
========================= ===================================

Stage times
===========

The stages took the times below on 8 threads. Peak memory is that of the
largest step.

=============== ========== ============
Stage           Wall time  Peak memory
=============== ========== ============
Synthesis       17 s       1.3 GB
Floorplan       9 s        1.3 GB
Placement       101 s      2.6 GB
Timing reports  4 s        0.7 GB
Floorplan check 14 s       0.4 GB
=============== ========== ============

Timing
======

The placed design's setup and hold slack by mode is given below, before any
timing repair. Placement added 49,358 cells, mostly buffers, for 258,451
cells without taps, of which 11.0 % are SLVT. The whole run from synthesis to
the floorplan check took 132 s and at most 2.6 GB.

====== ========= ========== ================ ==========
Mode   Setup WNS Setup TNS  Failing endpoints Hold WNS
====== ========= ========== ================ ==========
func   -941 ps   -3,404 ns  15,894           +24 ps
shift  -9 ps     -0.04 ns   13               +24 ps
====== ========= ========== ================ ==========

The failing endpoints in the functional mode group by source and destination
unit as follows.

============================= ========= =========
Paths                         Worst     Endpoints
============================= ========= =========
front end to front end        -941 ps   2,791
front end to parser           -892 ps   5,698
copy engine to copy engine    -610 ps   5,485
reorder buffer internal       -252 ps   916
reorder buffer to copy engine -245 ps   91
copy engine to reorder buffer -208 ps   653
command stage 2 to engine     -198 ps   143
``m_axis_tready`` input       -130 ps   84
parser to parser              -62 ps    33
============================= ========= =========

The worst path is the tag loop of the front end, from
``g_decoder[2].u_frontend.tag_position[4]`` to ``g_decoder[2].u_frontend.cmd[52]``.
The front ends also reach 5,698 of the parser's registers in the same cycle
(for example ``chunk_length`` to ``u_parser.ib_wr_truncated``), across the
distance from the decoder tiles to the west band, so the handshake from the
front end to the parser needs a register. The pass-through bus meets its
budget (+15 ps), with its two stages held in the edge bands. In shift mode the
reset from ``core_rst_n`` through the synchronizer bypass to the output
registers of the reorder buffer misses its 900 ps bound by 9 ps before any
repair of its tree.

An earlier RTL, before the last change of the reorder buffer, placed at -696 ps
and -2,048 ns with 13,008 failing endpoints. The timing-driven placement moves
by some hundred ps with a small change of the netlist, so the paths matter more
than the totals.

Power grid
==========

With M5 straps at 2.816 um and the M8 and M9 mesh at 5.12 um, the static drop
on VDD of the placed design was 1.77 % of 0.63 V, for 251 mW at the tool's
default activity with every macro at its power of the specification's limits.
With the mesh at 10.24 um and M5 at 5.376 um it was 6.6 %. The activity is not
the workload's, so these figures are estimates.

Floorplan check
===============

``check-floorplan`` passed 21 of its 22 checks. It fails on the scan chains:
40,276 core flops against 16 chains of at most 2,000. Run on a copy of the
placed database with a window macro turned, an output pin moved to the west
edge, one reserved M7 track opened and one scan enable cut, it failed the
column, overlap, halo, pin side, reserved track and scan enable checks.

Not done
========

Clock trees, timing repair, scan stitching, routing and the rule report are
later stages. The scan enable is buffered by the placement's repair as a
chain of up to 40 inverters, which wants a tree of its own.
