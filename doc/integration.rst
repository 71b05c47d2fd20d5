=======================================
Chameleon-DCMP integration datasheet
=======================================

.. sectnum::

Design
======

Chameleon-DCMP is one decompression slice of the columnar database scan accelerator. It
takes Snappy framed streams in up to four contexts on a 256-bit AXI4-Stream at its west
edge, decodes each data chunk in one of its two tag decoders, and releases the chunks in
order, each with an error flag and cause, on a 256-bit AXI4-Stream at its east edge. A
544-bit bus of the neighboring slice passes through the block in two register stages on
the fabric clock. The block is one flat level, ``chameleon_dcmp``, on ASAP7 with 26 SRAM
macros, and its port behavior is given in the Chameleon-DCMP interface specification.

The block is not signed off. The whole sign-off run on the layout of release 1.0 ended
with the verdict SIGNOFF OPEN, in which 27 checks passed and only the throughput goal is
open (12.888 bytes a cycle against 28). The release run (``--release``) on the same layout
ended with SIGNOFF FAIL, in which 28 checks passed and only that goal failed. The goal is
listed in ``signoff/pending``, together with the global routing overflow of the flow
(section `Open items`_).

Each figure in this datasheet is marked with one of the sources below. The layout figures
are those of the flow of release 1.0. The figures that only the sign-off command measures
come from its whole run on the same layout, and the hand-off checks from the views of that
layout.

==================== ========================================================================
Source               Run
==================== ========================================================================
Release 1.0 flow     The flow of release 1.0 (commit 4cce05a) on 8 threads in a clean clone,
                     from the RTL to the final DEF and GDS, with the timing reports of its
                     stages and its own static drop analysis. Its final DEF is that of the
                     flow run of commit f3ecd0e
Release 1.0 checks   The rule report on the repaired database, the skew script on the final
                     database with its parasitics, and the scan shift check through every
                     chain of the final netlist, run as ``make check-rules``,
                     ``make check-skew-final`` and ``make check-scan-final`` run them on the
                     layout of the Release 1.0 flow
Bench 4839894        The sign-off command's lock, design and bench checks on the RTL of
                     commit 4839894, and ``make check-reset`` and the decoder cycle census
                     (``make -C tb census``) on the same RTL, which release 1.0 keeps
Bench 2264523        The sign-off command's bench, mutation, coverage and gate-level checks
                     (``--only``) with the bench of commit 2264523, which adds the scan-mode
                     reset phase, on the RTL of commit 4839894 and the netlists of release 1.0
Release 1.0 sign-off The whole sign-off run on the layout of release 1.0 (commit 4cce05a),
                     ``signoff run -j 8 --record`` as ``make signoff`` runs it, record
                     "Release 1.0 of chameleon_dcmp", and ``runs/signoff.csv``. It read the
                     RTL of commit 4839894, and the release run (``--release``) on the same
                     checkout and layout
Release 1.0 hand-off ``make handoff`` on the final layout of release 1.0 (commit 4cce05a)
Specification        Chameleon-DCMP interface specification as it stands in the same checkout
Constraints          ``constraints/``, ``flow/`` and ``signoff/`` at commit 4cce05a
==================== ========================================================================

Outline
=======

The block is a rectangle with its long side west to east. The core sits inside a margin of
2.16 um (eight rows) that holds the pins and the edge of the power grid. The table below
gives the outline. All coordinates in this datasheet are in um from the die's south-west
corner.

=========================== ================================ ================
Item                        Value                            Source
=========================== ================================ ================
Die                         457.65 x 287.82 um, 131,721 um2  Release 1.0 flow
Core                        453.33 x 283.50 um, 128,519 um2  Release 1.0 flow
Core origin                 (2.16, 2.16)                     Release 1.0 flow
Rows                        1,050 rows of 0.27 um            Release 1.0 flow
Sites                       0.054 um                         Release 1.0 flow
Starting utilization        61.0% (19,357 um2 of cells and   Release 1.0 flow
                            59,036 um2 of macros)
Signal layers               M2 to M7                         Constraints
Supply layers               M1, M2, M5, M8 and M9            Constraints
SRAM macros                 26 (16 window, 2 input buffer,   Release 1.0 flow
                            8 reorder buffer)
Cells after the repair      158,545 (10.9% SLVT)             Release 1.0 flow
=========================== ================================ ================

The outline is fixed in the flow's settings, so a new netlist keeps it. The chip may route
over the block only on the reserved tracks of section `Reserved tracks`_.

Signal pins
===========

The flow's pin script sets only the edge of each interface. The pin placer then places
every pin on its edge after global placement, beside the logic that it reaches, so the bits
of a wide bus are not in index order and their positions move with every new layout. The
released LEF and DEF give the position of each pin. Pins on the west and east edges are M4
shapes of 0.084 x 0.024 um against the die edge, and pins on the north edge are M5 shapes
of 0.024 x 0.084 um. Neighboring pins are at least 0.096 um apart. The south edge carries
no pin.

The buses are given below, with positions measured along their edge (y for the west and
east edges). The order column lists the bits from south to north where the placer kept a
short bus in a readable order.

================ ===== ===== ===== ===== ================ ========= ========= =====================
Bus              Dir   Edge  Layer Pins  Span (um)        Bit 0     Top bit   Order, south first
================ ===== ===== ===== ===== ================ ========= ========= =====================
s_axis_tdata     in    west  M4    256   3.564-207.852    15.276    110.220   by placement
s_axis_tkeep     in    west  M4    32    143.916-154.284  154.284   149.004   by placement
s_axis_tid       in    west  M4    2     155.724-155.916  155.916   155.724   1, 0
s_axis_room      out   west  M4    4     154.188-157.836  154.188   157.740   0, 1, 3, 2
fab_in_data      in    west  M4    544   1.548-284.556    9.420     29.964    by placement
scan_in          in    west  M4    18    2.988-281.484    3.084     48.684    16, 0, 1, 17, 2 to 15
m_axis_tdata     out   east  M4    256   8.652-252.684    76.620    215.532   by placement
m_axis_tkeep     out   east  M4    32    258.156-284.748  269.100   266.028   by placement
m_axis_tuser     out   east  M4    4     255.756-257.196  257.196   256.428   1, 2, 3, 0
m_axis_tid       out   east  M4    2     265.644-283.692  283.692   265.644   1, 0
fab_out_data     out   east  M4    544   1.932-285.036    40.908    32.844    by placement
scan_out         out   east  M4    18    1.836-281.292    2.604     48.492    16, 0, 17, 1 to 15
================ ===== ===== ===== ===== ================ ========= ========= =====================

Source: Release 1.0 flow, PINS section of the final DEF.

The pass-through pins stand in two groups on each edge. On the west edge 339 bits of
``fab_in_data`` lie between 1.548 and 59.628 um, among the lower ``s_axis_tdata`` bits, and
the other 205 between 243.372 and 284.556 um. The same 339 bits of ``fab_out_data`` form
the southern group on the east edge, between 1.932 and 59.724 um, but a bit of the output
is generally not level with the same bit of the input. Six bits are level, 164 lie within
5 um, and the largest offset is 58.1 um. The stream pins of the west edge lie between 3.6
and 207.9 um, and those of the east edge between 8.7 and 284.7 um.

The single pins are given below. North pins are given by x and stand at the die's north
edge (y = 287.778 um, centre of the shape).

================ ===== ===== ===== ==================
Pin              Dir   Edge  Layer Position (um)
================ ===== ===== ===== ==================
s_axis_tvalid    in    west  M4    y = 156.972
s_axis_tready    out   west  M4    y = 157.164
s_axis_tlast     in    west  M4    y = 187.116
fab_in_valid     in    west  M4    y = 284.844
m_axis_tlast     out   east  M4    y = 238.380
m_axis_tvalid    out   east  M4    y = 241.452
m_axis_tready    in    east  M4    y = 242.028
fab_out_valid    out   east  M4    y = 285.324
fab_rst_n        in    north M5    x = 208.908
core_rst_n       in    north M5    x = 209.004
scan_en          in    north M5    x = 209.100
scan_mode        in    north M5    x = 209.196
core_clk         in    north M5    x = 209.292
fab_clk          in    north M5    x = 228.204
================ ===== ===== ===== ==================

Source: Release 1.0 flow, PINS section of the final DEF. The north pins are held within
20 um of the centre of the north edge (x = 228.825 um) by the pin script (Constraints).

Supply
======

Supply pins
-----------

The supplies are VDD and VSS. The block's grid has M1 and M2 followpins, M5 straps in the
channels and over the macros joined to the macros' M4 rails, and a mesh of M8 and M9 straps.
The M9 straps are the block's supply pins. They run south to north over the whole core and
alternate between the nets, as the table below gives.

================= ======================== ========================
Item              VDD                      VSS
================= ======================== ========================
Pin shapes        88 M9 straps             89 M9 straps
Width             1.5 um                   1.5 um
Pitch             5.12 um                  5.12 um
Strap centres     x = 6.77 to 452.21 um    x = 4.21 to 454.77 um
Extent            y = 2.151 to 285.669 um  y = 2.151 to 285.669 um
================= ======================== ========================

Source: Release 1.0 flow, PINS section of the final DEF, and ``flow/power_grid.tcl``
(Constraints). Each VDD strap stands 2.56 um from its VSS neighbors, centre to centre, with
1.06 um of space between them. The M8 straps below them are 0.48 um wide and run west to
east, 184 on each net. Each net's M8 straps are six reserved-track periods (1.536 um) apart,
and each VDD strap stands 0.768 um from its VSS neighbors, centre to centre (Release 1.0
flow, SPECIALNETS section of the final DEF). The abstract LEF gives the M8 straps as pin
shapes of their nets too, so it holds 368 M8 and 177 M9 supply pin shapes (Release 1.0
hand-off).

Supply connection
-----------------

The chip must feed the block through supply bumps over it, in the pattern below, and the
block's drop figures rest on that feed (Chameleon-DCMP plan, section Power grid and drop).
The bumps stand in rows 50 um apart. Along each row VDD and VSS bumps alternate 25 um
apart, and each row starts with the other rail, so each rail has a bump every 50 um along
its rows. Each bump has a 16 um square pad that must land on every M9 strap of its
own rail beneath it, about three straps a pad. The bump centres are given below.

====== ======================== ========================
Row y  VDD bump centres, x      VSS bump centres, x
====== ======================== ========================
19     22, 72, ... 422          47, 97, ... 447
69     47, 97, ... 447          22, 72, ... 422
119    22, 72, ... 422          47, 97, ... 447
169    47, 97, ... 447          22, 72, ... 422
219    22, 72, ... 422          47, 97, ... 447
269    47, 97, ... 447          22, 72, ... 422
====== ======================== ========================

Each row holds nine bumps of each rail, so each rail has 54 bumps (Constraints). Both feed
files are written by ``scripts/supply_feed.py`` from the final DEF. The sign-off
configuration (``signoff/supply_feed.toml``) feeds each strap that a pad covers at three
points under the pad, 504 points on VDD and 513 on VSS. The flow's own analysis reads the
pad centres and sizes (``flow/supply_feed_VDD.vsrc`` and ``flow/supply_feed_VSS.vsrc``),
with VDD at the slow corner's 0.63 V. A chip that feeds the block at fewer points, or only
at its edge, gets more drop than the figures below.

Static drop
-----------

The drop limit is 2% of the supply on each rail, 14 mV at 0.70 V, counted from the bumps
with every macro active (16 x 3 mW plus 10 x 1.5 mW). It is the block's share, and the drop
in the chip's grid above the bumps adds to it. The figures are given below.

=================================== ================ ================ ====================
Analysis                            VDD              VSS              Source
=================================== ================ ================ ====================
Flow's own analysis, bump feed,     1.38% (8.7 mV)   1.57% (9.9 mV)   Release 1.0 flow
slow corner, 324 mW
Sign-off command, bump feed at 504  0.566% (3.96 mV) 0.599% (4.20 mV) Release 1.0 sign-off
and 513 points, workload power
at TT
=================================== ================ ================ ====================

The flow's analysis takes its own vectorless power at the slow corner and the platform's
layer resistances, and the sign-off command takes the workload's power at the typical
corner and the kit's resistances, so the flow's figure is the higher. The flow's figure is
within the limit, and ``make check-drop`` passes on it. The macro power in both is the
specification's, and the logic power is an estimate, so both figures are estimates (section
`SRAM views`_).

Reserved tracks
===============

One track in four on M6 and M7, across the whole die, is reserved for the chip's test and
control routes. These are the tracks of index 3 modulo 4 of the kit's grid. Each carries a
routing obstruction of the layer's width from edge to edge of the die, and the block has no
signal, clock or supply shape on them, over the macros included. The chip may route on
every one of them. The table below gives their positions.

====== =========== =========================== ========= ===================
Layer  Direction   Reserved track centres      Count     Source
====== =========== =========================== ========= ===================
M6     horizontal  y = 0.208 + 0.256 k um      1,124     Release 1.0 flow
                   (k = 0 to 1,123)
M7     vertical    x = 0.208 + 0.256 k um      1,787     Release 1.0 flow
                   (k = 0 to 1,786)
====== =========== =========================== ========= ===================

The positions follow from the DEF's track grid (M6 and M7 tracks every 0.064 um from
0.016 um). The abstract LEF leaves exactly these tracks open over the whole block and
obstructs all other M6 and M7 tracks, as the hand-off rule report finds
(``rules.abstract_tracks``, Release 1.0 hand-off). The rule report of section
`Rule report`_ finds 0 shapes on them.

Clocks
======

The block has two clocks with no path between them. Both enter at the north edge on M5
(section `Signal pins`_), and their trunks run on M6 and M7. The table below gives the
clocks by mode.

========== ===== ========== ==================== ========================== ===========
Clock      Mode  Period     Uncertainty          Domain                     Source
========== ===== ========== ==================== ========================== ===========
core_clk   func  900 ps     27 ps setup, 8 hold  parser, decoders, reorder  Constraints
                                                 buffer
fab_clk    func  1,000 ps   30 ps setup, 8 hold  pass-through bus           Constraints
both       shift 10,000 ps  27 ps setup, 8 hold  scan chains                Constraints
========== ===== ========== ==================== ========================== ===========

The insertion delay and skew at each corner are given below. The ranges are the arrivals
at the registers and at the SRAM clock pins, midway between the derated early and late
arrival, from the skew script over every sink. The mean is that of the registers. The port
budgets count from the sign-off command's own mean arrival at the registers, which is
within 3 ps of the skew script's at SS and FF (325.0 against 323.6 ps on core_clk at SS).
The skew script times only the slow and the fast corner, so the typical corner's mean is
the sign-off run's.

======== ====== ================== ================== ======= =========== ====================
Clock    Corner Registers (ps)     SRAM pins (ps)     Skew    Mean (ps)   Source
======== ====== ================== ================== ======= =========== ====================
core_clk SS     313.80 to 346.91   301.53 to 329.46   45.37   323.6       Release 1.0 checks
core_clk TT     not measured       not measured       n/a     245.2       Release 1.0 sign-off
core_clk FF     187.42 to 218.86   183.40 to 216.22   35.46   199.1       Release 1.0 checks
fab_clk  SS     308.47 to 320.64   none               12.17   313.9       Release 1.0 checks
fab_clk  TT     not measured       none               n/a     245.1       Release 1.0 sign-off
fab_clk  FF     195.25 to 206.28   none               11.02   201.2       Release 1.0 checks
======== ====== ================== ================== ======= =========== ====================

The skew covers 28,450 registers and 26 SRAM clock pins on core_clk and 1,092 registers on
fab_clk, against 60 ps. No SRAM pin is clocked after the latest register. At SS, 7 SRAM
pins arrive before the earliest register and 19 in the early half of the register window,
which eases hold at their inputs. The latest fab_clk sinks at SS are stage 2 flops of the
pass-through bus at the east edge. The four clock gates are not counted, since each sits in
the tree ahead of the flops that it clocks. Their clock pins see 71.7 and 72.6 ps (decoder
gates) and 231.5 and 235.7 ps (CRC lane gates) at SS (Release 1.0 checks). The largest clock
slew at a register is 34.5 ps at TT, against 60 ps (Release 1.0 sign-off).

The sign-off run timed both modes at the three corners with the final extraction and 5%
OCV. Its worst slacks are given below. The hold slack at FF ends at a data input of a
window macro, and the setup slacks of functional mode at TT and FF start at a read output
of one, so these rest on the SRAMs' typical views and are estimates (section `SRAM views`_).

====== ====== ============ ============ ====================
Mode   Corner Setup (ps)   Hold (ps)    Source
====== ====== ============ ============ ====================
func   SS     +26.7        +27.1        Release 1.0 sign-off
func   TT     +192.2       +18.1        Release 1.0 sign-off
func   FF     +224.5       +6.3         Release 1.0 sign-off
shift  SS     +181.6       +27.1        Release 1.0 sign-off
shift  TT     +371.2       +18.1        Release 1.0 sign-off
shift  FF     +476.6       +6.3         Release 1.0 sign-off
====== ====== ============ ============ ====================

Port budgets and timing model
=============================

Port budgets
------------

The budgets below are the delays allowed outside the block. They count from the mean clock
arrival at the registers of the port's clock (section `Clocks`_), with every input driven by
a ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF. Minimum delays are 0 on every
port.

========================== ========================================== ========== ======== ========
Interface                  Ports                                      Clock      Input    Output
========================== ========================================== ========== ======== ========
Input stream               ``s_axis_tdata``, ``s_axis_tkeep``,        core_clk   405 ps   315 ps
                           ``s_axis_tlast``, ``s_axis_tid`` and
                           ``s_axis_tvalid`` in, ``s_axis_tready``
                           and ``s_axis_room`` out
Output stream              ``m_axis_*`` out, ``m_axis_tready`` in     core_clk   405 ps   315 ps
Pass-through               ``fab_in_*`` in, ``fab_out_*`` out         fab_clk    500 ps   500 ps
Core scan, func mode       ``scan_in[15:0]``, ``scan_out[15:0]``      core_clk   405 ps   315 ps
Fabric scan, func mode     ``scan_in[17:16]``, ``scan_out[17:16]``    fab_clk    405 ps   315 ps
Every port, shift mode     every timed port                           its clock  2,500 ps 2,500 ps
========================== ========================================== ========== ======== ========

Source: Constraints (``constraints/func.sdc``, ``constraints/shift.sdc``). The resets and the
test inputs are constrained apart (sections `Resets`_ and `Scan`_).

The sign-off run measured the port side of these budgets as given below. A port register's
offset is its clock arrival less the mean arrival, against a limit of 45 ps on the 637 port
registers of core_clk and 50 ps on the 1,090 of fab_clk.

================================= ========================================== ====================
Figure                            Value                                      Source
================================= ========================================== ====================
Port register offset, core_clk    28.7 ps SS, 24.6 ps TT, 20.9 ps FF         Release 1.0 sign-off
Port register offset, fab_clk     8.3 ps SS, 8.2 ps TT, 9.1 ps FF            Release 1.0 sign-off
Worst output setup slack, func    +185.2 ps SS, +298.3 ps TT, both at        Release 1.0 sign-off
                                  ``scan_out[1]``, and +336.9 ps FF at
                                  ``fab_out_data[247]``
Worst output hold slack, func     +93.5 ps SS, +64.1 ps TT, +44.7 ps FF, all Release 1.0 sign-off
                                  at ``scan_out[4]``
================================= ========================================== ====================

Liberty timing model
--------------------

``make handoff`` writes one Liberty model for each corner (slow, typical and fast), from the
final database and the final extraction, and checks each one. Each model is written by
``scripts/write_timing_model.tcl`` in a session of its own that loads only its corner's
cell views and the SRAMs' typical views, since one session with several corners gave every
model the slow corner's clock-to-output times. The models read ``constraints/views.sdc``,
which has the two clocks with the built tree and ``scan_mode`` held at 0, and neither port
delays, loads nor a driving cell. A driver on the clock ports would add its delay (about
25 ps on this kit) to every setup, hold and clock-to-output arc, while the chip times its
own drivers. ``scan_en`` stays free, so the models hold the scan inputs' checks and the
scan enable's arcs for the chip's shift mode.

``scripts/check_timing_model.tcl`` then times the flat final database at the same corner,
undriven and again with 30 ps of slew at every input and 5 fF at every output, and compares
every setup, hold and output arc of the model with it. Every arc must agree within 2 ps or
2%, whichever is larger, and an arc beyond that, an arc without a counterpart, or one not
compared fails the check. The table below gives the model files and their checks. Each
largest gap is on the driven fall setup arc of ``fab_in_data[533]`` to fab_clk.

==================================== ================================================ ====================
Corner and model                     Check                                            Source
==================================== ================================================ ====================
``chameleon_dcmp_slow.lib`` (SS)     13,792 compared arcs within 2 ps or 2%, at most  Release 1.0 hand-off
                                     1.46 ps apart
``chameleon_dcmp_typical.lib`` (TT)  13,792 compared arcs within 2 ps or 2%, at most  Release 1.0 hand-off
                                     1.43 ps apart
``chameleon_dcmp_fast.lib`` (FF)     13,792 compared arcs within 2 ps or 2%, at most  Release 1.0 hand-off
                                     1.38 ps apart
==================================== ================================================ ====================

Each model has 860 input and 864 output pins and 6,896 arcs. The check compares each arc
twice, undriven and driven, so its 13,792 compared arcs are 3,440 of setup, 3,440 of hold
and 3,456 each of late and early clock-to-output. The kit has one set of extraction rules
for every corner, so each corner's SPEF is the final stage's extraction.

Resets
======

Each reset pin is active low and asynchronous, and passes a two-flop synchronizer into its
own clock. The core reset then passes one more registered stage for each unit, 14 in all,
on the free-running core clock. Every other flop has a synchronous reset or none. The two
resets are independent. Either may be asserted alone while the other domain runs, or both
together, and no order between them is required. Either clock may stop while the other
domain runs. While the core is in reset,
``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are low, so no transfer is
accepted. While the fabric domain is in reset, ``fab_out_valid`` is low. The table below
gives the minimum lengths, counted in cycles of the reset's own clock with that clock
running.

=========== ================= ===================================================== ==============
Reset       Minimum length    Clears                                                Source
=========== ================= ===================================================== ==============
core_rst_n  8 core_clk cycles Ingress buffers, parser, decoders, reorder buffer,    Specification
                              configuration
fab_rst_n   8 fab_clk cycles  Pass-through valid stages                             Specification
=========== ================= ===================================================== ==============

The reset latency is given below, in rising edges and cycles of the reset's own clock
after the pin changes.

=========== ================================ ======================================= ==============
Reset       Acts on the logic from           Outputs                                 Source
=========== ================================ ======================================= ==============
core_rst_n  the third or fourth edge         ``s_axis_tready``, ``s_axis_room`` and  Specification
                                             ``m_axis_tvalid`` fall at the same edge
                                             as the reset acts, the third or fourth
                                             after the pin falls.
                                             ``s_axis_tready`` and ``s_axis_room``
                                             are high again from the fourth or fifth
                                             edge after the pin rises
fab_rst_n   the second or third edge         ``fab_out_valid`` falls within three    Specification
                                             cycles after the pin falls, and repeats
                                             ``fab_in_valid`` again from the fourth
                                             or fifth edge after the pin rises
=========== ================================ ======================================= ==============

The four-state reset check of the RTL holds the core outputs low from the third edge of the
core reset and ``fab_out_valid`` low from the third edge of the fabric reset, and passes 17
of 17 items at both decoder counts (``make check-reset`` and ``make check-reset-four`` on
the RTL of commit 5afe598). The bench judges the core outputs from the fifth edge of the first core reset
on, and its ``reset`` run passes (Bench 4839894). With ``scan_mode`` high the pins act
on the first edge, and the bench holds the core outputs and ``fab_out_valid`` low from the
second edge of each reset (Bench 2264523).

The path from each reset pin to its synchronizer must settle within 900 ps, without the
clock's latency, and has no hold relation to either clock (Constraints). The worst such
path has +853.6 ps of slack in functional mode at SS (Release 1.0 flow). In ``scan_mode``
the synchronizers and the 14 stages are bypassed, so that the tester drives the resets
directly. The bypassed path from ``core_rst_n`` then has +169.9 ps of slack at SS against
the same 900 ps, at a register of the parser (Release 1.0 flow).

Scan
====

Every flop but the four synchronizer stages is a mux-D scan flop, the 14 core reset stages
included. The chains never mix clocks, are stitched by location after global placement,
and are reordered by clock leaf after the clock tree. The table below gives them.

=========== ========== ========================= ===================== ============= ==================
Chains      Clock      Ports                     Flops per chain       Polarity      Source
=========== ========== ========================= ===================== ============= ==================
0 to 15     core_clk   ``scan_in[i]`` to         1,778                 not inverting Release 1.0 checks
                       ``scan_out[i]``
16, 17      fab_clk    ``scan_in[i]`` to         545                   inverting     Release 1.0 checks
                       ``scan_out[i]``
=========== ========== ========================= ===================== ============= ==================

The 18 chains hold all 29,538 scan flops. The scan shift check shifted 2,100 bits through
every chain of the final netlist and got them back in order, 19 of 19 items passed
(Release 1.0 checks). A full load of the longest chain takes 1,778 shift cycles, 17.78 us at
100 MHz.

In functional operation ``scan_en`` and ``scan_mode`` must be 0. In shift both are 1 and
both clocks run at the tester's 10 ns, with every other port 2,500 ps outside (section
`Port budgets`_). Shift mode has +169.9 ps of setup slack at SS, on the reset bypass of
section `Resets`_, and +12.2 ps of hold slack at FF (Release 1.0 flow). Sign-off holds both
test inputs constant in each mode, so the change of ``scan_en`` and ``scan_mode`` between
shift and capture is timed by a mode of the flow's own, in which both inputs are free and
arrive 2,500 ps after the mean clock arrival. Each path from them to a register or clock
gate must then settle within one tester cycle. The table below gives the result.

=========== =================================================== ============ ================
Input       Worst endpoint                                      Slack, SS    Source
=========== =================================================== ============ ================
scan_en     A core_clk endpoint through the input's buffer tree +6,697.7 ps  Release 1.0 flow
            (the stage report gives the slack only)
scan_mode   Enable of decoder 1's clock gate, through the       +6,575.9 ps  Release 1.0 flow
            bypass of its reset stage, 563.7 ps after the pin
=========== =================================================== ============ ================

No mode times capture with ``scan_mode`` at 1 and ``scan_en`` at 0. The functional mode
times the same data paths at 900 ps.

Pass-through bus
================

``fab_out_data`` and ``fab_out_valid`` repeat ``fab_in_data`` and ``fab_in_valid`` exactly
two fab_clk cycles later, as the chip's timing assumes. The data stages are not reset, and
``fab_out_data`` is not defined while ``fab_out_valid`` is low. The two stages and their
timing are given below.

============================== ========================================== ====================
Item                           Value                                      Source
============================== ========================================== ====================
Stage 1 (545 flops)            cell origins x = 2.43 to 5.51 um, along    Release 1.0 flow
                               the west edge
Stage 2 (545 flops)            cell origins x = 450.58 to 453.82 um,      Release 1.0 flow
                               along the east edge
Input and output budget        500 ps each                                Constraints
fab_clk setup slack, func, SS  +144.1 ps after the repair                 Release 1.0 flow
Output setup slack, SS         at least +185.2 ps, the block's worst      Release 1.0 sign-off
                               output
Output hold slack, FF          at least +44.7 ps, the block's worst       Release 1.0 sign-off
                               output
Skew over the 1,092 fab_clk    12.17 ps SS, 11.02 ps FF                   Release 1.0 checks
registers
============================== ========================================== ====================

The path from stage 1 to stage 2 crosses the whole core in one fabric cycle.

Power
=====

The power below is the sign-off run's figure for the workload run of the testbench
(``+test=workload``, 104.9 us at 900 ps) in functional mode at TT. It is an estimate,
since the SRAMs have typical-only views and their power is only what those views and the
specification's limits state, and the activity comes from a simulation without cell
delays, which leaves out glitches.

==================== ============ ====================
Group                Power (mW)   Source
==================== ============ ====================
SRAM macros          138.7        Release 1.0 sign-off
Sequential cells     42.5         Release 1.0 sign-off
Combinational cells  32.2         Release 1.0 sign-off
Clock tree           17.6         Release 1.0 sign-off
Total                231.0        Release 1.0 sign-off
Of it, leakage       3.7          Release 1.0 sign-off
==================== ============ ====================

The workload takes 24.2 uJ in all (Release 1.0 sign-off). The flow's own vectorless estimate
at the slow corner, which its drop analysis uses, is 324 mW (Release 1.0 flow).

Rule report
===========

The rule report on the routed database gives the figures below against the chip's
manufacturability rules.

============================= ================== ===================================== ==================
Rule                          Goal               Measured                              Source
============================= ================== ===================================== ==================
Reserved M6 and M7 tracks     0 violations       0 shapes on 1,124 M6 and 1,787 M7     Release 1.0 checks
                                                 reserved tracks
Cell padding                  0 violations       0 beside 89,040 padded cells          Release 1.0 checks
Clock trunk on M6 and M7      at least 95%       98.62% of 13,820 um                   Release 1.0 checks
============================= ================== ===================================== ==================

The report read 640,864 M6 and 464,377 M7 shapes of 165,238 routed nets. The padded cells
are those of the 182 masters with five or more signal pins. The trunk is the clock network
above the nets that reach a clock pin directly, 208 nets, and the rest of its length is
pin access on M2 to M5.

SRAM views
==========

The three SRAM macros have typical-only timing views and abstract layout views. The flow
and the sign-off run use the typical view at every corner, with the macros' own delays
derated by 10% where cells take 5%. The figures below rest on these views and are
estimates.

- Every setup and hold slack of a path that starts or ends at an SRAM pin, and so the
  block's worst slacks wherever such a path sets them. The worst hold slack of the sign-off
  run, +6.3 ps at FF, ends at a data input of a window macro (``wd_in[98]``), and the worst
  setup slacks of functional mode at TT and FF start at a read output of one (Release 1.0
  sign-off).
- The arrival and skew figures of the 26 SRAM clock pins (section `Clocks`_).
- The SRAM power and the total power (section `Power`_), and the static drop that rests on
  them (section `Static drop`_).
- DRC and LVS, which take the SRAMs as black boxes with their LEF pins.

Open items
==========

The first two items below are the rows of ``signoff/pending``, the misses that hold back
sign-off, and the third is the sign-off of the release layout. The others qualify figures of
this datasheet.

============================== ==================================================== ====================
Item                           Figure                                               Source
============================== ==================================================== ====================
Throughput on the workload     12.888 output bytes a cycle against 28. At one tag a Bench 4839894
                               cycle and 6.72 bytes a tag two decoders are bound to
                               13.4, and the census counts 4.7% of decoder cycles
                               lost against the plan's 2.5% budget, 3.39% of them
                               in waits for a window bank that a row write holds
Global routing overflow        39 gcell edges over the adjusted capacity by 40      Release 1.0 flow
                               tracks in all, each with free tracks, where the via
                               stacks of the M8 straps take M6 and M7 tracks.
                               Detailed routing and the repair end with 0
                               violations
Sign-off of the release        Not signed off. The whole run on the layout of       Release 1.0 sign-off
                               release 1.0 gave SIGNOFF OPEN, with 27 checks passed
                               and only the throughput goal open (12.888 bytes a
                               cycle against 28, listed). The run with
                               ``--release`` gave SIGNOFF FAIL, with 28 checks
                               passed and only the throughput goal failed
Size                           131,395 synthesized cells (130,735 logic cells,      Release 1.0 sign-off
                               buffers and ties aside, and 29,542 registers) and 26
                               SRAMs against about 85,000 cells and 44 SRAMs
DRC coverage                   0 violations on 267 of the die's 1,334 windows.      Release 1.0 sign-off
                               301,621 markers in 13 rules that stock blocks break
                               too are not judged
Hold buffers                   6,480 in the final database (3,995 from the clock    Release 1.0 flow
                               tree stage, 1,562 from global routing, 923 from the
                               repair)
============================== ==================================================== ====================
