========================================
Functional patch of the decoder tile
========================================

The tag front end's fault-cause repair (interface specification, Error causes) adds the
register ``declared_end`` and changes the front end's fault and cause logic. The released
block routes with it, but the decoder tile did not route with any new placement of the
repaired RTL (record "Repairs at the ports and in the constraints", section Decoder tile).
At e0d0965 the repair was applied again, with the tile kept at the placement of its closure
pass, synthesized from the front end's former RTL (the layout base), and a stage of the flow
between the placement and the clock tree that brings the present RTL into it (367777d,
b7bf025). The tile reached its GDS so, but the four-decoder top built on its views did not
route, and at 9303bbc the repair and the patch stage were held back again
(``eco/frontend_fault_causes.patch``, ``eco/tile_functional_patch.patch``). All runs below
are on 4 threads, and the tile's start from its placement at the files of 78ca8d6.

Method
======

The patch script (``flow/functional_patch.py`` in the held-back patch) reads the placed netlist and a netlist synthesized from the
present RTL. Registers, SRAM macros and ports pair by name. Each net of the new netlist
that takes the same values as a net of the layout in a random simulation (4,096 values of
every register, macro output and port) becomes a candidate pair, and so does each pair of
register, macro and port inputs. ABC's SAT sweeping then proves or refutes every pair in one
miter of both netlists. Each register or macro input whose pair is not proved is rewired to
a copy of the new netlist's logic, which uses every proved net of the layout, loads beyond
12 on one net are buffered, and the layout's gates that then drive nothing are removed. The
patched netlist is proved again, input by input, before the patch is written.

The first patch of the routed tile (held back at 78ca8d6) had paired nets by simulation
alone. It found 2 register inputs to change, and the equivalence check refuted it. The
proofs show why: 424 of 12,298 register and macro inputs differ (189 of ``cmd``, 148 of the
queue, and ``remaining``, ``in_position``, ``copy_effective``, ``out_position``, ``span_start``,
``copy_done``, ``end_cause``, ``state``, ``queue_count`` and ``tag_kind``), since the new fault
term changes the command's select in conditions that random values reach only 2 times in
4,096. 46,459 of 47,689 candidate pairs were proved.

Trials
======

The patch of the placement was checked by the equivalence checker before any layout work:
the patched placement of trial 3 is equivalent to the repaired RTL
(eqcheck exit 0 in 22 s, registers free, scan held off).

===== ======================================= ========= =========== ============ ===========
Trial Patch                                   Cells     Placement   Global route Detailed
                                                        setup                    route
===== ======================================= ========= =========== ============ ===========
1     routed database, simulated pairs        +226      not timed   0 (incr.)    0 violations,
                                                                                 not equivalent
2     routed database, proved pairs           +1,452    not timed   2,642 over   stopped, no pin
                                                                    (incr.)      access
3     placement, every cell legalized again   +268      not timed   11 short     not run
4     placement, new cells legalized alone    +268      -1,170.2 ps not run      not run
5     trial 4 with the loads buffered         +446      -293.6 ps   1 short      not run
6     trial 5 with a repair of the new cells  +446      +14.3 ps    0 short      0 violations,
      alone                                                                      -122.3 ps
===== ======================================= ========= =========== ============ ===========

The cell counts are the patch's gates less the gates removed. The global route column
gives the gcell edges short of free tracks (the routing gate's count). In trial 2 the
incremental global route of 3,549 nets left an overflow of 2,642 tracks, and 15 D pins of
``cmd`` flops lost their access to new neighbours. In trial 3 the clock tree stage's repair
of the whole tile resized 16,411 cells and inserted 1,327 buffers, and the global route
ended 11 edges short, all at the die's south and north edges over the copy engine (x 110
to 175 um), far from the front end at the west edge. In trial 4 one select of the command,
an INVx1 of the layout, took 289 new loads (-1,170.2 ps). With the loads buffered (trial 5)
the placement read -293.6 ps on chains of the new netlist's gates at their synthesized
sizes, the clock tree's repair resized 17,001 cells, and the global route ended 1 edge short
of free tracks and 7 short of tracks. In trial 6 the patch stage itself repairs the new
cells, with every other cell dont_touch, to +14.3 ps; the clock tree's repair then resized
14,511 cells (9,906 at the closure pass), the global route ended with 0 edges short, and
detailed routing closed with 0 violations. The routed tile read -122.3 ps (CRC lane
-122.3, front end -78.0, copy engine -46.3 ps, against -56.7, -32.0 and -33.4 ps at the
closure pass), and the repair's reroute of 1,320 nets stopped at 104 violations on M6 over
column C (x 170 um, y 70 to 90 um), so the repair stage kept the routed database.
That run also showed that the tile's repair script failed where its first round was not
kept (a ``return`` outside a procedure), which is mended.

The tile's repair
=================

The repair on the routed database of trial 6 was run three ways. With its slew round first
(the drivers of nets over the slew or load limit given their strongest cells or a buffer, as
at the closure pass) the reroute of 1,320 nets stopped at 104 violations, and at a 10 ps
setup margin at 1,057; given a round of its own after the reset round, the slew drivers' 498
nets stopped at 2,274. Without the slew round the repair opened 973 nets and its reset round
460, and both routed with 0 violations. That is the repair that the flow keeps
(``flow/dcmp_decoder/eco.tcl``), so the slew pins stay open (105 pins at SS in the flow,
against 32 at the closure pass).

The table gives the patched tile's stage figures at SS, func mode unless named, from the
flow at b7bf025 (``make LEVEL=dcmp_decoder final``, 4 threads), beside those of the closure
pass's layout.

=========================== ==================== ====================
Stage                       Closure pass layout  Patched tile
=========================== ==================== ====================
Placement                   +59.2 ps             +14.3 ps
Clock tree                  +27.6 ps             +35.7 ps
Global route (estimated)    -299.2 ps            -1,366.3 ps
Detailed route              -56.7 ps             -122.3 ps
Repair                      +0.9 ps              -6.1 ps (7 endpoints,
                                                 TNS -22.4 ps)
Repair, shift mode          +47.6 ps             +51.6 ps
Repair, hold slow and fast  +27.3, +9.5 ps       +28.9, +2.4 ps
Slew pins after the repair  32                   105
Router violations           0                    0
=========================== ==================== ====================

The worst global-route path is a copy engine net that crosses a macro column (156.7 fF on
one inverter), which the detailed route and the repair bring back. After the repair the
worst paths are in the CRC lane (-6.1 ps), the front end (-5.6 ps, ``span_start``) and the
copy engine (-2.4 ps).

Own checks of the patched tile
==============================

On the final database of 367777d the routing gate (0 violations in both routing logs), the
rule report (0 reserved-track shapes, 0 padding violations, clock trunk 98.28% on M6 and M7)
and the timing models (4,800 arcs within 2 ps or 2% at each corner) pass, and the
equivalence target proves both the patch stage's synthesized netlist and the repaired routed
database equal to the RTL (eqcheck exit 0, 21 s each). The skew check failed there: 57.96
ps slow and 52.66 ps fast against the tile's 30 ps share (28.25 and 20.74 ps at the closure
pass). The latest sinks were the CRC lane's registers under ``u_crc_gate`` (359.59 ps at
SS), whose tree net ``clknet_2_1_0__011921_`` from the buffer at (102.9, 105.0) um to the
next at (179.0, 100.2) um was routed 231.3 um, up to y = 171 um and back, where the closure
pass routed it in 74.7 um. The clock tree stage had balanced the tree to 22.7 ps; the detour
came with the routing stage, round the congestion on M6 and M7 at mid-height over column C.
Routed again alone on the finished layout, the net took 89.2 um with 0 violations, so the
repair has a third round that routes again every clock net from one driver to one load whose
wire runs over 1.5 times the distance between its pins (only this net on this layout;
b7bf025). The skew then reads 33.36 ps slow and 33.60 ps fast, still over the share, and the
repair -6.1 ps func (TNS -22.4 ps), +51.6 ps shift, hold +28.9 ps slow and +2.4 ps fast; the
other own checks were not run again on that database.

Bad inputs: with its netlists swapped, so that the layout holds registers that the new
netlist lacks, the script stops before any proof (exit 1, "registers of the layout missing
from the new netlist").

The top on the patched tile's views
===================================

The top, built again from its synthesis on the views of b7bf025 (``make LEVEL=chameleon_dcmp4
final``), read -407.2 ps at placement (TNS -17,334.7 ps; the worst a row queue register of
the reorder buffer through fifteen slew buffers back to itself, the fabric pipe at
-335.3 ps), against +0.9 ps on the tile's former views, then -19.4 ps after the clock tree
and -52.0 ps after global routing with 3 gcell edges short of free tracks. Its detailed
route stopped itself at 62 violations after 24 rounds (46 shorts, most at (560 to 580, 160
to 180) um and in the middle column at (300 to 320, 160 to 220) um), and the extraction of
the stage's timing failed on them, so the stage ended. Two continuations were tried on that
database in a scratch folder: the nets named in the violations routed again alone swung
between 31 and 191 violations in three passes, and a second call of the router from its
own wires ended at 30. The top's placement is as chaotic under a change of the tile's
timing views as the tile's is under a change of its netlist, and its detailed route was
already at its limit (26 rounds on the former views). No fix was found in these runs, so
the repair was held back again, since CI builds the top through its repair.

The released block
==================

On the repaired RTL (e0d0965) the released block's stages are those of the scratch build
above (route +19.0 ps, hold +12.3 ps) and reached their GDS with ``make final``. Its whole
sign-off run (``-j 10 --record``) passed every check that it finished (lock, design, size,
structure, placement, equivalence, bench, coverage, grid, gatesim, rtl, lvs, mutants, drc,
power, crossings, macros, electrical, parasitics, slack, corners, ir, exceptions, clocks,
constrained and sdc, 26 in 2 h 17 min) and was stopped when the repair was held back again,
before its last checks and its record; it is not a sign-off.

Not done
========

The patched tile was not signed off, and neither was the top on it. The tile's own checks on
b7bf025 are given above; the checks across the levels were not run. The fault_causes run
passed at both decoder counts on e0d0965 (``make bench-edge``, ``make bench-edge-four``) and
fails again on the present RTL.
