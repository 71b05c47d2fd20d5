=====================================================
Detailed routing and first sign-off of chameleon_dcmp
=====================================================

.. sectnum::

Runs
====

Four runs of the whole flow reached the GDS, each from the RTL on 8 threads
(the fourth on 6). The first started detailed routing on the global route of
the record "Global routing of chameleon_dcmp", whose 4 gcell edges over the
adjusted capacity all had free tracks. The second changed the macro gaps and
the M8 and M9 straps, and added a repair stage on the routed database. The
third changed how the SRAM clock pins join the clock tree. The fourth has the
parser's RTL change that the first sign-off run called for. It was repeated
on 8 threads, the count that CI and the stage keys use, with the same routed
figures, and its repair stage then took Liberty's slew and load limits too,
which the third sign-off run called for. Section `Sign-off runs`_ gives the
sign-off runs. Figures that involve an SRAM rest on the macros' typical-only
views and are estimates.

Starting detailed routing
=========================

The global route of the committed flow ended with 4 gcell edges (0.57 um
gcells) over the adjusted capacity by one track each. The router's report
gave every one of them free tracks: the adjusted capacity keeps a margin of
25% on M2 and M3 for pin access and 10% on M4, and the edges used part of
that margin, with capacity 24 against usage 24 and 25 against 25. Three probes
with other margins (M2 and M3 at 20%, M4 at 5%, M3 and M5 lowered) gave 2 to 3
edges in other places, which is the noise of the router. Detailed routing was
therefore started on it, and the global routing stage now fails only on an
edge over its full track count. The overflow stays listed in
``signoff/pending``.

First detailed route
====================

The first detailed route took 1 min 28 s and left 412 violations after its
last round, by the classes below.

============================================= ====== =====================================
Violation                                     Count  Place
============================================= ====== =====================================
Metal spacing, M9, VDD to VSS                 176    every strap pair of the mesh
Metal spacing, M8, VDD to VSS                 110    every strap pair of the mesh
Metal spacing, M1 to M4, macro to macro       68     macros back to back, 14 nm apart
Corner spacing, M1 to M4, macro to macro      32     corners of two columns that meet
Metal spacing, M4, net to macro               16     top corner of an input buffer
Short, M4, net to macro or VSS                6      pins beside the seam of stacked banks
End of line and spacing, M4, net to VSS       4      the same seams
============================================= ====== =====================================

The causes were the following.

- The mesh straps were 1.6 um wide at 0.96 um spacing. The technology's
  wide-metal rule wants 1 um between wires of 1 um or more that run side by
  side over 1.8 um. The straps are now 1.5 um wide at 1.06 um spacing, with
  the same centres.
- The macros of a column stood on each other, and the groups stood back to
  back with the gap left by the site grid, 14 nm. The SRAM obstructions
  cover M1 to M4 whole, so every seam broke the spacing rule, and pins next
  to a seam had no access. The macros now keep 0.576 um, twelve M4 tracks,
  in a column and between groups. A smaller gap of 0.54 um put 7,086 macro
  pins off the M4 tracks, and the global routing stage stopped on it. The
  floorplan check got an item for the gap, which failed on the old placement
  with 33 pairs too close.

Routed timing and repair
========================

With the two fixes, the second run's detailed route ended with 0 violations.
Its extracted timing met setup (+18.0 ps) but missed hold at the fast corner
by 15.9 ps. The first timing report had extracted once with both corners
loaded, and gave -16.8 ps; the report now extracts once and reads the
parasitics back into each corner.

A repair stage on the routed database (``flow/eco.tcl``) reads the routed and
filled database with the parasitics of the routed stage's report, repairs
setup and hold with the fill taken out, destroys the wires of every net on
an added, moved or resized cell, and routes them again. In the second run it
added 3,347 hold buffers and resized 1,131 cells for 148 failing endpoints,
and routed 8,074 nets again with 0 violations. By its own count, with the
routed parasitics and estimates for the new nets, fast-corner hold went to
+12.3 ps. The stage's timing report of that run used placement estimates,
since its stage name escaped the extraction; this was corrected for the third
run.

Clock tree
==========

The skew script (``scripts/clock_skew.tcl``) measured the second run's
routed database at 85.5 ps (slow) and 69.2 ps (fast) over the registers and
SRAM clock pins of core_clk, against 60 ps, with 5 SRAM pins after the latest
register. The SRAM clock buffers hung, after the tree, from the net one level
above the nearest leaf buffer. Their stubs on that net reached 60 to 190 um to
the column ends, so they arrived 60 to 94 ps after the net's driver, and the
stubs loaded the upper nets so that their own leaves came 18 to 24 ps late.
Without the SRAM buffers the registers spread 17.5 ps.

In the third run each SRAM clock pin gets its BUFx16f before the tree, behind
a BUFx2 that the tree builder balances with the registers and that is taken
out after the tree, so that the SRAM pins arrive early by its delay. The tree
is deeper (9 to 11 levels against 7 to 8, 853 clock buffers against 752).

Parser arrays
=============

The sign-off command's ``rtl`` check of the second run failed on 629
registers of the parser, which it could not compare. It pairs the registers
of the RTL and the final netlist by name, and the RTL reader and synthesis
named the bits of two unpacked arrays differently: ``entry_q`` (the ingress
entries, 4,208 bits, ``entry_q[c][bit]`` against ``entry_q[c][slot][bit]``)
and ``s2_window_q`` (48 bits). Their inner dimensions are packed now, which
leaves the function as it was; the bench passed lock, design and bench on it.
Synthesis then gave other logic in the parser, and the fourth run's setup
came out thinner: -44.0 ps after the clock tree with placement parasitics
(the core reset synchronizer to the decoders' clock gate enables, and 124
front end endpoints), +6.5 ps extracted after routing.

Results
=======

The table below gives the figures of the second to fourth runs. The timing
is extracted, at the slow corner for setup and at both corners for hold.
The skew is that of core_clk over its 28,342 registers and 26 SRAM clock pins,
the four clock gates' pins left out.

=================================== =============== =============== ===============
Figure                              Second run      Third run       Fourth run
=================================== =============== =============== ===============
Router violations, route and repair 0 and 0         0 and 0         0 and 0
Setup WNS, func, routed             +18.0 ps        +19.7 ps        +6.5 ps
Hold, fast, routed                  -15.9 ps        +0.2 ps         -2.2 ps
Hold, fast, after the repair        +12.3 ps (own)  +9.6 ps         +7.7 ps
Hold, slow, after the repair        +30.3 ps (own)  +25.3 ps        +30.5 ps
Setup WNS, shift, after the repair  n/a             +201.8 ps       +224.4 ps
Scan enable at the tester's cycle   not timed       +6,644 ps       +6,654 ps
Hold buffers: tree, global route,   n/a             10,150, 6,679,  11,115, 3,096,
repair                                              3,073           3,838
Cells after the repair              175,675         174,949         173,131
Skew core_clk, slow and fast        85.5, 69.2 ps   44.4, 34.7 ps   53.4, 33.1 ps
SRAM pins after the latest register 5               0               0
Skew fab_clk, slow and fast         n/a             7.4 ps (slow)   21.2, 7.2 ps
Wire length, signal nets            2,711,253 um    2,714,477 um    2,705,967 um
Vias                                2,182,724       2,180,880       2,241,260
Drop by the flow's own analysis,    2.74%, 2.71%    2.74%, 2.65%    2.79%, 2.79%
VDD and VSS
Trunk on M6 and M7                  98.85%          98.62%          98.55%
=================================== =============== =============== ===============

The second run's skew comes from a rerun of its files in another build
folder. The flow's own drop analysis takes its power from the flow's
estimate; the sign-off command's ``ir`` check, with the workload's activity
and 3 mW or 1.5 mW for each macro, is the one that counts.

The third run took 8 min 30 s from the RTL to the GDS on 8 threads. The
detailed route took 1 min 39 s and 5.2 GB, the clock tree stage 1 min 10 s.
The fourth took 11 min 10 s on 6 threads, beside other runs. The fab_clk
skew of the fourth run at the slow corner includes the fabric reset
synchronizer's flops.

Rule report
===========

The rule report (``make check-rules``) of the second run's repaired
database gave the figures below. The fourth run's gave 0 shapes on reserved
tracks, 0 padding violations beside 89,282 cells and 98.55% of 13,879 um of
trunk on M6 and M7.

- Reserved tracks: 0 shapes on the 1,124 reserved M6 tracks and the 1,787
  reserved M7 tracks, among 367,407 M6 and 184,942 M7 shapes.
- Padding: 0 violations beside 88,939 cells of five or more signal pins. The
  least gaps were 1 site beside another cell or a tap, 2 sites between two
  padded cells.
- Clock trunk: 98.85% of 11,038 um of trunk wire on M6 and M7, the rest
  pin access on M2 to M5.

The script was seen to fail on three databases drawn from a global route
copy: a wire on a reserved track (4 shapes found), three cells pushed against
padded ones (3 violations) and two trunk nets redrawn on M4 and M5 (92.98%).
Each failed its own rule alone.

Sign-off runs
=============

First run
---------

The first whole run of ``signoff run signoff/chameleon_dcmp.toml`` (``-j 4``)
read the second run's layout. It was stopped after 1 h 40 min, with the DRC
windows and the timing audits still running, once two failures had shown
that the RTL and the bench had to change. By then these checks had ended.

=========== ======= =============================================================
Check       Verdict Figures and notes
=========== ======= =============================================================
lock        PASS    2 of 2
size        PASS    2 of 2
design      PASS    14 of 14
structure   PASS    6 of 6
grid        PASS    7 of 7
equiv       PASS    6 of 6, with scan_en and scan_mode at 0
placement   PASS    4 of 4
lvs         PASS    7 of 7; the SRAMs as black boxes, metal traced to the pins
bench       PASS    16 of 16
coverage    PASS    3 of 3; 4 points not reached (``tb/README.rst``)
power       PASS    4 of 4; macro power as the limits state, an estimate
crossings   PASS    4 of 4
ir          PASS    2 of 2; 0.61% on VDD and 0.53% on VSS, fed at the 88 and 89
                    M9 pin shapes
macros      PASS    15 of 15
electrical  PASS    13 of 13
parasitics  PASS    3 of 3
slack       PASS    36 of 36; paths through the SRAMs are estimates
corners     PASS    11 of 11
gatesim     FAIL    0 of 24: every run judged an output beat in cycle 1, before
                    the reset had passed its synchronizer
rtl         FAIL    5 of 6: 629 parser registers not compared, section
                    `Parser arrays`_
=========== ======= =============================================================

The bench then judged beats from the fourth edge of the first core reset on.
On that bench the netlist simulations passed 24 of 24 in a run of lock,
design, bench and gatesim alone (18 min, ``-j 3``). Since commit 4839894 the
core reset passes a registered stage for each unit after its synchronizer,
and the bench judges beats from the fifth edge.

Second and third runs
---------------------

The second whole run read the fourth flow run's layout on 6 threads. It was
stopped after 27 minutes, with lock, size, design, structure, placement,
equiv, bench, crossings and coverage passed (coverage with three points not
reached), once the flow's thread count had been found to differ from the one
that CI pins. The third read the same flow on 8 threads (``-j 8``). It was
stopped after 30 minutes, with the checks below ended.

=========== ======= =============================================================
Check       Verdict Figures and notes
=========== ======= =============================================================
lock        PASS    2 of 2
size        PASS    2 of 2
design      PASS    14 of 14
structure   PASS    6 of 6
placement   PASS    4 of 4
bench       PASS    16 of 16
coverage    PASS    3 of 3
equiv       PASS    6 of 6
crossings   PASS    4 of 4
grid        PASS    7 of 7
rtl         PASS    7 of 7; 64 of 95,064 compare points (CRC lane terms) rest on
                    20,000 random cycles
gatesim     PASS    24 of 24
electrical  FAIL    11 of 13: one pin over Liberty's slew limit at the slow
                    corner in both modes, ``rebuffer25879/Y`` at 0.331 ns
                    against 0.32 ns
parasitics  PASS    3 of 3
slack       PASS    36 of 36
corners     PASS    11 of 11
macros      PASS    15 of 15
=========== ======= =============================================================

The buffer came from the global routing stage's repair and drove 7 loads. The
repair stage on the routed database judged only setup and hold. It now
counts slew and capacitance violations with the routed parasitics as well,
and repairs the design with a 10% margin before timing: it found 3 slew
violations and left none, with setup at +6.5 ps and hold at +7.7 ps (fast)
and +30.6 ps (slow).

Fourth run
----------

The fourth whole run (``signoff run signoff/chameleon_dcmp.toml -j 8
--record``) read the layout of the flow at commit 918294a, with the repair
stage's slew limits. It took 85 minutes and ended with the verdict below.

::

    SIGNOFF OPEN chameleon_dcmp (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives each check. N/A checks are left out: ``frozen`` and
``rebuilt`` (nothing frozen or rebuilt), ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block), ``faults`` (none listed) and
``record`` (the 17 figures were written to ``runs/signoff.csv`` by this run,
not compared).

=========== ======= =============================================================
Check       Verdict Figures and notes
=========== ======= =============================================================
lock        PASS    2 of 2
size        PASS    2 of 2; about 132,100 synthesized cells
design      PASS    14 of 14
structure   PASS    6 of 6
bench       PASS    16 of 16
placement   PASS    4 of 4; 24,364 um2 of cells on a core of about 128,500 um2
coverage    PASS    3 of 3; three points not reached (``tb/README.rst``)
grid        PASS    7 of 7
equiv       PASS    6 of 6, with scan_en and scan_mode at 0
crossings   PASS    4 of 4
gatesim     PASS    24 of 24
rtl         PASS    7 of 7; 64 of 95,064 compare points rest on random cycles
power       PASS    4 of 4; 230.95 mW, an estimate (macro power as the limits
                    state, no glitches)
macros      PASS    15 of 15
parasitics  PASS    3 of 3
electrical  PASS    13 of 13
slack       PASS    36 of 36; setup +14.6 ps, hold +11.2 ps at the worst
corners     PASS    11 of 11; one set of RC rules for both corners
lvs         PASS    7 of 7; the SRAMs as black boxes
ir          PASS    2 of 2; 0.50% on VDD, 0.48% on VSS, fed at the M9 pin shapes
mutants     PASS    2 of 2; survivors are the equivalents listed in
                    ``tb/README.rst``
drc         PASS    3 of 3; 267 of the die's 1,334 windows, 205,708 markers in
                    12 rules that stock blocks break too, not judged
exceptions  PASS    3 of 3
clocks      PASS    16 of 16
constrained PASS    19 of 19
sdc         PASS    23 of 23
routing     PASS    6 of 6
goals       OPEN    4 of 5; output bytes a cycle 12.882 against 28, listed in
                    ``signoff/pending``
=========== ======= =============================================================

The slack of each mode and corner, read from the timing check's tables, is
given below. TNS is 0 in every one.

====== ====== ============ ============
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ============
func   SS     +14.6 ps     +30.0 ps
func   TT     +181.3 ps    +17.5 ps
func   FF     +231.5 ps    +11.2 ps
shift  SS     +228.5 ps    +30.0 ps
shift  TT     +405.0 ps    +17.5 ps
shift  FF     +505.2 ps    +11.2 ps
====== ====== ============ ============

The worst setup paths end in decoder 0's front end (``cmd`` and
``in_position`` from ``out_position``) and in its copy engine's FIFO rows.
