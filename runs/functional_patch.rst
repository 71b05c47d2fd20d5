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
(``eco/frontend_fault_causes.patch``, ``eco/tile_functional_patch.patch``). At 42a5cdd and
326f664 both stand again: the top's global route spares the tile corners where its route
had stopped, and the top's repair has a round of the router's own repair (sections Tile
corners and The top's repair). All layout runs below are on 4 threads, and the tile's start
from its placement at the files of 78ca8d6.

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
already at its limit (26 rounds on the former views). No fix was found in those runs, so
the repair was held back again (9303bbc), since CI builds the top through its repair.

Tile corners
------------

The stopped route's report puts 58 of its 62 violations within 4 um of three tile corners
that face the channel between the tile rows: tile 3's north-east corner (567.5, 178.3 um;
25), tile 2's south-west corner (318.7, 212.2 um; 15) and tile 3's north-west corner (318.7,
178.3 um; 11); the other 9 lie over tile 3. Shorts and end-of-line spacing on M2 to M7, and
for the five densest places the router gave an obstruction taking the tracks as the cause.
Every wire that turns from that channel into the middle column or the east band passes such
a corner, where the tile's obstruction ends and the global route counts the corner's gcells
as nearly free. A further call of the router from the stopped route's own wires, run again
in a scratch folder, ended at 62 once more, and the calls after it stayed at 57, so a
continuation is no cure. The top's global-route hook (``flow/chameleon_dcmp4/pre_global_route.tcl``)
now takes 30% of every layer's capacity in a 12 um square round each of the eight tile
corners at the channel. Global routing then ended as before with 3 gcell edges short of
free tracks, and the detailed route with 0 violations after 8 rounds (7 minutes, against 26
minutes to the 62 before). With a 6 um square it also routed clean (489 s, -123.4 ps after
routing against -127.0 ps); the 12 um square stands.

The cut costs the global route's estimates: -139.5 ps (377 endpoints, TNS -10,837.4 ps)
against -52.0 ps without it. After detailed routing the top read -127.0 ps on 337 endpoints
(TNS -10,534.2 ps), 311 of them inside the reorder buffer: the placement left part of the
reorder buffer in the middle column and the channel (as it did on the former views, in a
picture of the placed database of each), and its wires to the banks' registers in the east
band, whose clocks come about 65 ps earlier, run through chains of up to ten slew buffers
(``row_read_slot`` to ``bank_wdata``, launched 66.6 ps after its capture clock).

The top's repair
----------------

The repair's sizing round (``flow/eco_sizing.tcl``) reached -39.7 ps on its estimates and
-29.4 ps on 197 endpoints once routed (TNS -2,420.4 ps). The top's repair script
(``flow/chameleon_dcmp4/eco.tcl``) now has a second round before its reset round: the
router's own repair on extracted parasitics (``tools/routed_repair.tcl``), which sizes,
buffers, moves late nets to faster layers and delays the clocks of late registers, and
routes and extracts each round again. It runs as a trial that is taken back unless the
route ends with no violation, setup gains and hold at either corner keeps at least the
smaller of 0 and its value before. Three runs of the repair stage, each from the same routed
database:

=========================== ============= ============= ============= ===========
Repair                      Setup, func   TNS           Hold FF       Router
=========================== ============= ============= ============= ===========
Sizing round alone          -29.4 ps      -2,420.4 ps   +2.8 ps       0
With the router's repair,   -21.6 ps      -58.2 ps      +2.8 ps       0
aimed at 0 ps
With the router's repair,   +27.6 ps      0             +2.7 ps       0
aimed at 25 ps
=========================== ============= ============= ============= ===========

Aimed at 0 ps the router's repair read +1.6 ps by its own pricing, which times all but
about 5,000 of the top's 88,662 nets quickly and about 2% off (27 ps on these 1.37 ns
paths); the stage report then read -21.6 ps, on the reorder buffer's reset stage to its
queue and to ``m_axis_tvalid``. Aimed at 25 ps it read +29.9 ps itself and +27.6 ps after a
full extraction, and the repair stage reads +27.6 ps func, +125.8 ps shift (the reset
round sizes the pin's paths to the tiles to +117.5 ps), hold +22.7 ps slow and +2.7 ps
fast, 2 pins over the slew limit and 0 router violations.

The released block
==================

On the repaired RTL (e0d0965) the released block's stages are those of the scratch build
above (route +19.0 ps, hold +12.3 ps) and reached their GDS with ``make final``. Its whole
sign-off run (``-j 10 --record``) passed every check that it finished (lock, design, size,
structure, placement, equivalence, bench, coverage, grid, gatesim, rtl, lvs, mutants, drc,
power, crossings, macros, electrical, parasitics, slack, corners, ir, exceptions, clocks,
constrained and sdc, 26 in 2 h 17 min) and was stopped when the repair was held back again,
before its last checks and its record; it is not a sign-off.

On the same build, whose stage keys equal those of the files of 9aa15ca, a whole sign-off
run (``signoff run signoff/chameleon_dcmp.toml -j 8 --record``, 2 h 40 min) gave SIGNOFF
OPEN with 27 checks passed and only the throughput goal open (13.289 bytes a cycle): setup
+25.0 ps func and +172.7 ps shift at SS, hold +10.8 ps at FF, mutants 90.0%, coverage 99.7%
of lines and 99.6% of branches, no pin over a limit, drop 0.61% and 0.52%, 219.4 mW. Its
own checks all pass once the pending list drops its global-route row (+10.3 ps now): skew
58.71 ps slow and 45.13 ps fast, drop at the bumps 1.56% and 1.52%, 18 chains shifted.

Sign-off of the patched tile and the top
========================================

Both derivative levels were signed off on the builds of 9aa15ca (the tile's from b7bf025,
whose stage keys are the same; the top's from its synthesis on the patched tile's views).

The tile's whole run (``signoff run signoff/dcmp_decoder.toml -j 10 --record``, 40 min)
gave SIGNOFF FAIL with 24 checks passed: slack failed on one hold path at FF, -1.1 ps from
``u_engine.u_crc.tail[89]`` to the scan input of ``u_engine.crc_data[10]`` in both modes
(setup +2.4 ps func and +64.2 ps shift at SS), and mutants (83.3%, the same five survivors
as before) and electrical (99 slew pins at SS, 63 at TT, 52 at FF, worst 0.645 ns, and one
capacitance pin, 28.16 fF against 23.04 fF) stayed open as listed. The flow read +2.4 ps of
hold at FF after the repair's clock round, below the repair's 10 ps margin, and no hold
repair follows that round. A hold repair in the tile changes its views, whose area at least
keys the top's synthesis, and with it the top's whole layout, so the path is listed
(``dcmp_decoder:slack``) and not mended here. The rest passed: DRC and LVS, equivalence and
the RTL check (compared with the present RTL), gate-level runs, coverage 99.5% of lines and
branches, 56.8 mW and 0.24% of drop, 48,129 synthesized cells.

Own checks on the final databases of both levels (make targets of ``signoff-four``): the
tile's routing, rule report (clock trunk 98.25% on M6 and M7) and timing models (4,800 arcs
within 2 ps or 2% at each corner) pass, and its skew reads 33.36 ps slow and 33.60 ps fast
against its 30 ps share (listed). The top's routing and rule report (trunk 95.55%) pass, its
skew reads 41.94 ps slow and 34.07 ps fast against 60 ps, with the tiles' insertion points
up to 32.46 ps and 34.07 ps from a top register against the 30 ps share (listed), and 242 of
2,755 hops route over 1.25 times their span at global routing (listed). Across the levels,
flat timing reads -6.1 ps of setup in func mode at SS on 28 endpoints, the tile's own 7 in
each copy (listed), hold +22.7 ps slow and +2.4 ps fast, and +165.4 ps in shift mode; flat
skew 44.56 ps slow and 48.77 ps fast against 60 ps; flat drop 0.928% on VDD and 0.906% on
VSS against 2%; the rule report over the whole block (trunk 97.30%), the scan shift through
all 28 chains, the tile abstract's tracks, the tile's netlists in the second simulator (the
patch stage's synthesis and the final netlist), the floorplan targets but for the outline
items (listed), and the reset and clock gating checks at four decoders pass. The edge
bench's ``fault_causes`` passes at both counts (``make bench-edge``, ``make
bench-edge-four``).

The top's whole run (``signoff run signoff/chameleon_dcmp4.toml -j 11 --record``, 65 min)
gave SIGNOFF FAIL with 25 checks passed: slack failed on hold at FF, -3.6 ps on three of the
fabric pipe's inputs (``fab_in_data[400]``, ``[429]`` and ``[259]``) to their first
registers in both modes, with setup +19.8 ps func (``drain_data[181]`` of tile 1 into the
reorder buffer's row queue) and +125.0 ps shift; levels failed since the tile's run did;
electrical (12 slew pins, worst 0.553 ns on a pass-through repeater) and goals (26.824 bytes
a cycle, die area) stayed open as listed. The top's repair aims hold at 0 ps, and the flow
read +2.7 ps at FF after it, where the top on the former tile views had +9.8 ps. The rest
passed: DRC and LVS, equivalence, gate-level runs, mutants 90% (18 of 20 in control logic),
coverage 99.7% of lines and branches, 317.3 mW and 0.25% of drop, 53,755 cells by the size
check. Both hold paths are listed after the runs (``dcmp_decoder:slack``,
``chameleon_dcmp4:slack``).

The verdicts, as the three runs printed them (the two hold rows were written after the
runs):

.. code-block:: text

    SIGNOFF OPEN chameleon_dcmp (not signed off): 27 passed; open: goals; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dcmp_decoder (not signed off): 24 passed; failed: slack; open: mutants,
      electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      fail hold/func/FF: -0.001125 ns (at least 0), u_engine.u_crc.tail[89]$_DFFE_PP_/QN
      to u_engine.crc_data[10]$_DFFE_PP_/SI; 1 of 21660 endpoints miss
    SIGNOFF FAIL chameleon_dcmp4 (not signed off): 25 passed; failed: slack, levels; open:
      electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
      fail hold/func/FF: -0.003556 ns (at least 0), fab_in_data[400] to
      u_fabric_pipe.stage1_data_q[400]$_DFF_P_/D; 3 of 30482 endpoints miss
      fail dcmp_decoder: build/signoff/dcmp_decoder/report.json says FAIL

The skew check now reads a level's rows by its key prefix (``dcmp_decoder.skew...``), since
the tile's keys were those of the released block; a row for an item that passes
(``dcmp_decoder.skew.buffered.slow``) failed the tile's check, as it should.

Hold round
==========

Both levels' repairs now end with a hold round on the extracted route (``flow/eco_hold.tcl``,
33da31d): a session of its own reads the repaired database with the parasitics that the
repair stage's timing report extracted from it, adds hold buffers wherever hold at either
corner is under 10 ps, the flow's margin, with setup held at 0, and routes again only the
nets on the new cells; a route with violations would keep the repaired database. The
repair's own rounds aim hold at 0 ps and time their reroutes on estimated wires, which left
the tile at +2.4 ps after its clock round and the top at +2.7 ps.

Trials, each read at the repair stage (``make LEVEL=... eco``, 4 threads):

- Tile at a 15 ps margin (3.5 ps of sign-off's gap on the scan link above the flow's 10
  ps): 1,429 endpoints under the margin at FF, all but one scan links, and 4,770 hold
  buffers (+0.9% of cell area); hold +16.8 ps, setup -6.1 ps, 0 router violations.
- Top at a 17 ps margin on its former layout (6.3 ps of sign-off's gap on the fabric
  inputs): 2,963 endpoints, 2,853 of them scan links that already had at least 10.1 ps, and
  10,122 buffers; hold +16.4 ps in the functional report, setup +27.5 ps, 0 violations after
  12 router calls. The inputs alone had needed the margin.
- Top at 10 ps with every data input's minimum input delay set 8 ps early against a
  register picked again in the round's session (``at_mean_arrival``): the minimum delays
  came out about 280 ps early (hold -278.1 ps at FF in the session), and the repair added
  7,680 buffers and took setup to -0.1 ps. Taken back.

Kept: the tile at 10 ps, 14 scan links under the margin and 578 hold buffers, since the
repair also pads ends that meet the margin narrowly (by the census 455 on scan links, 88 on
registers, 35 at SRAM inputs; hold +2.4 to
+12.0 ps at FF, setup -6.1 to -5.9 ps, 0 router violations, 108 slew pins in the flow
against 105); the top at 10 ps with each data input's minimum input delay set 8 ps earlier
against the reference register that the layout constraints already name
(``flow/chameleon_dcmp4/eco_hold_inputs.tcl``, read from ``5_route.sdc``), for the 10.9 ps
by which the sign-off command, which picks that register on the final layout at each corner
alone, read the fabric inputs below the repair's session on the former layout. The tile's
new views changed its area and so keyed the top's synthesis, and the top was built again
from it (about 12 min in all at 4 threads): placement -109.4 ps, clock tree -73.3 ps, global route
+12.2 ps (2 gcell edges short), route -17.6 ps with 0 violations, the router's repair round
+20.6 ps in its own session, +8.6 ps func and +111.8 ps shift by the repair stage's report;
the hold round repaired 95 endpoints, 94 of them inputs, and leaves +12.0 ps at FF.

The tile's whole run (``signoff run signoff/dcmp_decoder.toml -j 10 --record``, 25 min;
an earlier run of the same build was stopped once its slack check had failed only on the
row ``dcmp_decoder:slack``, which then had nothing under it) gave SIGNOFF OPEN with 25
checks passed: setup +2.4 ps func and +64.2 ps shift at SS, hold +11.9 ps at FF, DRC, LVS,
equivalence, the RTL check, gate-level runs, coverage 99.5%, 56.8 mW and 0.24% of drop;
open as listed: mutants (83.3%, the same five survivors) and electrical (100 slew pins at
SS, 63 at TT, 56 at FF, worst 0.643 ns, and the one capacitance pin, 28.18 fF).

The top's whole run (``signoff run signoff/chameleon_dcmp4.toml -j 11 --record``, 53 min,
after the tile's) gave SIGNOFF OPEN with 26 checks passed: setup +29.2 ps func (``u_parser``
to tile 3's ``ib_wr_data[206]``, a hop across the channel) and +112.3 ps shift, hold +11.9 ps
at FF; DRC, LVS, equivalence, crossings, gate-level runs, mutants 90% (27 of 30, 18 of 20 in
control logic), coverage 99.7% of lines and branches, 315.1 mW and 0.23% of drop, 53,792
cells by the size check; open: electrical (16 slew pins at each corner, worst 0.591 ns on the
pass-through repeater ``pass_repeater_483_2``, listed), levels (the tile's run is OPEN) and
goals (26.824 bytes a cycle, die area; listed). Before the whole run, a run of the slack
check alone (``--only slack --out build/signoff/top_slack``) had shown the top's slack row
with nothing under it, and the row was taken out first (ddcd99b). The runs read the pending
rows of ddcd99b but for the reason texts of the two levels' electrical rows, which were given
their new figures after the runs.

Own checks on the final databases of both levels (the targets of ``signoff-four``, and the
top's skew check again after the rows were mended): the tile's routing, rule report (trunk
98.25%) and timing models (4,800 arcs within 2 ps or 2% at each corner) pass, its skew
reads 33.38 ps slow and 33.62 ps fast against its 30 ps share (listed). The top's routing and
rule report (trunk 96.84%) pass, its skew reads 39.77 ps slow and 32.24 ps fast against 60
ps with the tiles' insertion points up to 22.14 ps and 22.22 ps from a top register (their
two rows taken out), two reorder bank SRAM clock pins (banks 0 and 1) come 7.68 and 9.69 ps
after the latest top register at SS and none at FF (listed; as late on the routing stage's
database, before the repair), and 195 of 2,777 hops route over 1.25 times their span
(listed). Across the levels: flat timing -5.9 ps of setup in func mode at SS on 28
endpoints, the tile's own 7 in each copy (listed), hold +28.9 ps slow and +12.0 ps fast,
+167.0 ps in shift mode; flat skew 42.64 ps slow and 40.86 ps fast; flat drop 0.926% and
0.905%; the rule report over the whole block (trunk 97.74%), the scan shift through all 28
chains, the tile abstract's tracks, the tile's netlists in the second simulator, the
floorplan targets but for the outline items (listed), and the reset and clock gating checks
at four decoders pass.

The verdicts, as the two runs printed them:

.. code-block:: text

    SIGNOFF OPEN dcmp_decoder (not signed off): 25 passed; open: mutants, electrical; not
      applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN chameleon_dcmp4 (not signed off): 26 passed; open: electrical, levels,
      goals; not applicable: frozen, antenna, rebuilt, faults, record

The released block's build was not touched: its stage keys are unchanged, and its run of
9aa15ca (SIGNOFF OPEN, only the throughput goal open) stands.

Not done
========

The tile's 100 slew pins and one capacitance pin, its skew share, its mutation score, the
top's 16 slew pins, its two late SRAM clock pins and the flat setup of the tile's 7
endpoints are not mended. The top's placement still leaves part of the reorder buffer in the
middle column; its setup rests on the router's repair round.
