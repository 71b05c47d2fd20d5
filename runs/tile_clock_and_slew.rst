=====================================================
Clock skew and slew of the decoder tile dcmp_decoder
=====================================================

.. sectnum::

Starting point
==============

The decoder tile at the frozen RTL (654eb0c) with the layout of 4dbae88 missed
two targets. Its clock skew over every register and SRAM clock pin, measured by
``make -f Makefile.flow.mk LEVEL=dcmp_decoder check-skew-final`` on the final
database and its parasitics, was over the tile's 30 ps share of the 60 ps:

::

    FAIL skew.core_clk.slow: 74.67 ps over 9615 registers and 9 SRAM clock pins against 30 ps
      register           275.44 to   327.86 ps, 52.42 ps apart, mean 292.78 ps
      SRAM               253.20 to   288.93 ps, 35.73 ps apart, mean 269.39 ps
    FAIL skew.core_clk.fast: 55.68 ps over 9615 registers and 9 SRAM clock pins against 30 ps

The sign-off command's slack and electrical groups
(``signoff run signoff/dcmp_decoder.toml -j 4 --only slack,electrical``, 6 min)
read the slew and capacitance lines below, with setup at +17.7 ps and hold at
+9.4 ps.

::

    fail slew/func/SS: 135 pins over; worst rebuffer13793/A 0.6679 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst load_slew12583/Y 104.7 fF (at most 92.16)

The routed repair only sizes cells, since the full repair had opened 3,677 nets
whose reroute stalled at 128 violations.

Causes
======

Clock tree
----------

The tree builder balanced the tree to 9.8 ps on its estimates, and the skew
came from what routing then did to it. The table below gives the latest
arrival at the loads of some trunk nets at the slow corner, on the clock tree
stage's placement estimates, on the global routes and on the final extracted
parasitics.

=============================== ========== ============= ========== =========
Net                             Clock tree Global routes Extracted  Change
=============================== ========== ============= ========== =========
Below the first west buffer     205.8 ps   207.2 ps      200.7 ps   -5.1 ps
Below the first east buffer     202.1 ps   233.9 ps      225.0 ps   +22.9 ps
East leaves (clknet_5_27 etc.)  276.6 ps   311.0 ps      304.9 ps   +28.3 ps
West leaves (clknet_5_15 etc.)  276.4 ps   275.8 ps      270.5 ps   -5.9 ps
=============================== ========== ============= ========== =========

Two faults of the tree's shape lie behind the east branch's 30 ps. Its first
net runs from the decoder's clock gate in the middle channel across columns B
and C, and the global router found no straight M6 track there: its guides step
north to y = 117 um and back, 145 um of wire with a dozen vias between M6 and M7 for 84 um,
and the detailed route followed them. The builder had also given that net
double spacing, which few tracks between the reserved ones and the top's can
take. Below it, a leaf driver in the east channel (``clkbuf_5_25``, BUFx24)
drove seven leaf buffers between x = 102 and 187 um over 135 um of wire, with a
slew of 74 ps, so that registers of the middle channel were clocked from the
east; they were the latest sinks of the tile. The SRAM clock pins stood 22 ps
before the earliest register, as the shared hooks take a delay buffer out of
each SRAM branch after the tree.

The global routes foretold the routed arrivals within 5 to 9 ps, where the
placement estimates missed the east branch by 23 to 28 ps, so the tree is
judged and balanced on the global routes.

Slew and capacitance
--------------------

At placement and after the clock tree the timer saw no slew violation, at
global routing 346 and after routing 144. The table below compares estimated and
extracted load on some of the worst nets of the routed tile. The capacitance a
micron of the estimate (0.173 fF) equals the extraction's (0.171 fF on these
nets), so the layers are priced right; the length is not. Every one of these
nets crosses a macro column, where M6 is the only horizontal layer, and the
router takes it three to six times its straight length round the full tracks
over the columns.

================ ======= ========= ========= ========== =========== ==========
Net              Length  Routed    Placed    Global     Extracted   Slew
                 (HPWL)            estimate  routes
================ ======= ========= ========= ========== =========== ==========
_014768_         87 um   367 um    15.4 fF   76.1 fF    62.8 fF     545 ps
net13631         75 um   486 um    14.1 fF   92.0 fF    74.4 fF     650 ps
net12178         170 um  573 um    49.4 fF   118.2 fF   104.9 fF    742 ps
net3065          74 um   416 um    13.4 fF   78.2 fF    65.6 fF     629 ps
net7440          83 um   362 um    15.1 fF   78.2 fF    67.2 fF     716 ps
================ ======= ========= ========= ========== =========== ==========

The global routes price these nets as the router lays them, and the global
routing stage repairs on them (it found 415 slew violations and added 1,286
buffers). Its setup repair then rebuilds logic, and the nets of the new
buffers are routed afterwards round the columns with no slew check left: most
of the routed violators are ``rebuffer`` and ``load_slew`` nets of that repair.

Fix
===

Clock tree
----------

The tile's tree is now shaped by its own hooks, listed in its ``stages.mk``.

1. ``flow/dcmp_decoder/pre_cts.tcl`` finds the macro columns, and so the west
   band and the two engine channels. Each clock net that reaches more than one
   of them (the gated nets of the decoder and of the CRC lane) gets one
   BUFx16f for each region, placed at the centre of that region's sinks, and
   each clock gate is placed at the centre of its sinks, kept inside a
   channel. The builder then grows each region's tree within the region.
2. ``flow/dcmp_decoder/post_cts.tcl`` takes the non-default rule off the trunk
   nets, which keep the layers' own width and spacing on M6 and M7, routes the
   design globally and evens out the tree on the global routes' parasitics
   (``tools/clock_balance.tcl``), before the SRAM delay buffers are taken
   out. The SRAM clock buffers then become BUFx8, which keeps the SRAM pins
   inside the window at its early end.
3. ``flow/dcmp_decoder/pre_detail_route.tcl`` routes the trunk nets first, so
   that they keep their guides and the balance holds once extracted.

The trials below were made on the clock tree database of 4dbae88, those with
region drivers on its placed database, and judged on the global routes at the
slow corner, the window being that over every register and SRAM clock pin.

=============================================== ============ ==============
Trial                                           Window       Registers
=============================================== ============ ==============
Tree of 4dbae88                                 74.0 ps      48.3 ps
Trunk nets without double spacing               66.4 ps      40.7 ps
The same, trunk nets routed first in global     67.1 ps      41.6 ps
Tree evened out on the global routes            38.3 ps      28.3 ps
Region drivers                                  32.1 ps      32.1 ps
Region drivers, evened out on global routes     16.8 ps      16.8 ps
The same, SRAM delays out, SRAM BUFx16f         35.2 ps      16.8 ps
The same, SRAM BUFx8                            24.6 ps      16.8 ps
The same, SRAM BUFx4f                           16.8 ps      16.8 ps
=============================================== ============ ==============

Evening out the tree of 4dbae88 added about 45 ps of latency to every
register; with the region drivers it added none. Behind a BUFx4f the SRAM pins fell in the
middle of the window, so BUFx8 was kept. Routing priority for the trunk nets
in the global router changed nothing, since it was the M6 capacity over the
columns, not the order, that bent the first east net.

Slew and capacitance
--------------------

The routed repair (``flow/dcmp_decoder/eco.tcl``) first reads the nets over
the slew or load limit on the routed parasitics (``eco_slew.tcl``). A buffer
or inverter that drives one becomes BUFx16f or INVx13, and any other driver
gets a BUFx12f beside it, so that each such net opens one or two nets. The
sizing for setup and the hold buffers follow as before, now aiming at 25 ps
above zero, since the reroute of the opened nets took 11 to 15 ps.

Two repairs before routing were tried and taken back. A design and timing
repair on global routes after the clock tree found 332 slew violations and
added 1,147 buffers, most of them in the west band, and the global routing
stage then failed its gate with one gcell edge short of free tracks. A last
design repair at the end of global routing cut its violations only from 256
to 216, since the nets of its 496 new buffers detoured in turn; together with
trunk nets routed first without timing, the detailed route then ended with
2,573 violations. The clock tree's changes alone took the routed violators
from 144 to 69, the routed repair's count from 141 to 37. Taking nets within
a fifth of the slew limit as well resized 437 drivers and opened 1,423 nets,
and that run was stopped.

Results
=======

The table below compares the tile before and after. Flow figures are those of
the tile's stage reports, sign-off figures those of the slack and electrical
groups on the final database, all at the slow corner unless named.

============================================ =============== ===============
Figure                                       4dbae88         This change
============================================ =============== ===============
Skew over every sink, SS                     74.67 ps        26.98 ps
Skew over every sink, FF                     55.68 ps        20.74 ps
Registers alone, SS                          52.42 ps        26.26 ps
SRAM mean against the registers' mean, SS    -23.39 ps       -6.80 ps
Clock trunk on M6 and M7                     97.97 %         98.36 %
Slew and load misses, routing stage (flow)   144             69
Slew and load misses, repair stage (flow)    141             32
Nets opened by the routed repair             255             1,013 (63 for
                                                             slew and load)
Router violations, routing and repair        0 and 0         0 and 0
Setup before the routed repair               -49.7 ps        -56.7 ps
Setup, repair stage (flow)                   +5.1 ps         +14.2 ps
Hold, repair stage (flow), slow and fast     +21.8, +9.8 ps  +26.2, +9.5 ps
Slew pins over 0.32 ns at sign-off, SS       135             27
Slew pins at sign-off, TT and FF             93 and 84       20 and 18
Capacitance pins at sign-off                 2               0
Setup and hold at sign-off                   +17.7, +9.4 ps  +25.5, +9.0 ps
============================================ =============== ===============

The skew figures are those of ``check-skew-final``, the flow's of
``build/dcmp_decoder/reports`` and ``check-route``, the rule report's of
``check-rules``, and the sign-off figures those of the slack and electrical
groups, each run on the final database into a folder of its own. The shift mode
keeps +285.3 ps of setup and the same hold. The run with the repair aiming at
15 ps read -0.4 ps in the flow on one CRC path and, at sign-off, 18 slew pins
at SS, no capacitance pin, setup +15.4 ps and hold +9.0 ps; the one aiming at 5
ps read -6.0 ps in the flow and 28 slew pins, setup +5.7 ps and hold +9.0 ps at
sign-off. The 25 ps aim is kept for the flow's setup, although its wider
reroute left 9 slew pins more than the 15 ps aim. The SRAM views are typical
only, so every figure that involves an SRAM is an estimate.

Not done
========

The slew limit is still broken on 27 pins at SS (worst rebuffer8207/A at 0.643
ns). They are the loads of nets that cross a macro column and that the routed
repair's reroute lays longer than before, or whose driver is already the
strongest of its kind; a repeater could stand only in the channels at either
end of such a wire. The routed repair opens about a thousand nets, not tens,
since the sizing for setup from -56.7 ps to its 25 ps aim changes most of them;
only 63 are opened for slew and load. Setup before the routed repair is 7 ps
worse than before, on paths from the CRC lane's data registers, the latest
sinks, into the CRC state behind its own gate. The new tree is later by about
24 ps (the registers' mean arrival at SS is 316.37 ps against 292.78 ps), so
the top's tree and the flat skew across both levels must be measured again on
the tile's new views, which was not done here, nor were the views, the model
check or the top's flow. The placement stage is unchanged: a repair there on
global routes was not tried after the one after the clock tree failed the
global routing gate. The whole sign-off run of the tile was not made.
