=====================================================
Closure runs of chameleon_dcmp
=====================================================

Runs of the flow on 8 threads at commits 4839894 (the RTL changes below), c2f0bda (the
supply grid and the setup aim) and f3ecd0e (repeaters for far loads in the repair on the
routed database), each from synthesis to the GDS and the flow's own checks.
The whole sign-off run of c2f0bda's layout is recorded in "Release 1.0 of chameleon_dcmp".
Figures that involve an SRAM rest on its typical view and are estimates.

RTL changes
===========

The clock tree stage of 918294a missed setup by 44.0 ps and global routing by 29.6 ps on
two groups of paths. The core reset synchronizer's output reached the decoders' clock gate
enables in one cycle across the die, and 124 front-end endpoints were fed by a subtraction
ahead of the 1024-bit rotate and by the ring-pointer compare after the port grant. The
copy engine's source decode also sat ahead of a 250-gate fan-out.

The core reset now passes one more register, ``rtl/dcmp_reset_stage.sv``, for each unit (14
in all), clocked by the free-running core clock and bypassed from the pin in scan mode. It
acts from the third or fourth edge after the pin changes, and ``doc/interface.rst``, the
bench and the reset check follow. The front end keeps the span start in a register beside
the positions, with an assertion that it equals the expression it replaces, and forms the
ring-empty flag from pointer compares that do not wait for the grant. The copy engine
decodes its source selects one stage earlier into one-hot registers.

The two reorder-buffer lines that coverage never reached are removed: the queue pop into an
empty output register (``pop_held``), since the queue holds beats only behind a full output
register, and the spare-page branch after a chunk's last free page, since a chunk's last
beat always finds a page in the free map. An assertion stands for each of the two facts.

With the same RTL, the bench passes 16 of 16 (12.888 bytes a cycle), the reset check 17 of
17, and the reorder and copy-engine unit benches pass.

Slack by stage
==============

The flow's reports give the slack below (ps, slow corner for setup, 5% OCV).

============= ============ ============ ============ ============ ============ ============
Stage         Func 4839894 Func c2f0bda Shift        Hold slow    Hold fast    Cells
============= ============ ============ ============ ============ ============ ============
Placement     +22.8        +30.6        +165.5       not judged   not judged   152,777
Clock tree    -3.0         +3.5         +130.6       +22.5        +7.5         155,929
Global route  +15.2        +10.5        +148.4       +25.5        +10.0        157,619
Route         +13.5        +18.4        +169.9       +24.3        +3.1         157,619
Repair        +13.4        +18.4        +169.9       +26.0        +12.2        158,542
============= ============ ============ ============ ============ ============ ============

The shift, hold and cell columns are those of c2f0bda. At 4839894 the clock tree stage's
setup repair stopped at -3.0 ps on one front-end endpoint (``credits[3]``, launched 55 ps
after its capture clock), with the repair reporting that further steps gained less than
they cost. The repair now aims 10 ps above zero (``SETUP_SLACK_MARGIN``), and every stage
meets. No reset path is among the worst: the reset groups have 854 ps of slack.

Hold repair
===========

The census before the clock tree stage's repair at c2f0bda (fast corner, 10 ps margin)
counts 838 input ports, 803 SRAM inputs, 617 scan links, 349 other register endpoints and 1
reset endpoint under the margin. The table below gives the hold buffers in the database
after each stage, by the class of the pins that their chains end on.

=============== ============ ============ ============ ==================
Run             Clock tree   Global route Repair       By class at the end
=============== ============ ============ ============ ==================
918294a         11,115       14,211       18,099       not counted
f94c7d1         3,647        6,397        7,556        3,813 register, 2,623 scan, 738 SRAM, 382 output
c2f0bda         3,995        5,557        6,480        3,403 register, 1,583 scan, 1,494 SRAM
=============== ============ ============ ============ ==================

The register class includes the input ports, whose minimum input delay of 0 is counted
from the mean clock arrival while the registers behind them are clocked later. The SRAM
inputs carry the macros' 50 ps hold time. Both stay as the constraints and the macros set
them. The census's reset class does not yet recognise the new stage flops by name, so the
stages count as registers.

Supply grid
===========

On the final layout of 4839894 the flow's own analysis gave 2.17% on VDD and 2.24% on VSS at
319 mW, fed at the chip's bumps, and ``make check-drop`` failed. On the final layout of
f94c7d1 the worst points lay in round hollows about 10 um across over dense XOR and
full-adder cells, with 4 to 10 mV elsewhere in the north strip and the west band. The
grid was rebuilt on the clock tree database of that run, with everything else kept, to
find which layer carried the drop.

=================================== ============ ============
Grid                                VDD          VSS
=================================== ============ ============
As built (M8 1.5 um at 20 periods)  2.09%        2.22%
M8 0.48 um at 10 periods            1.82%        1.98%
M5 at 4 periods                     1.66%        1.77%
M8 0.48 um at 6 periods             1.34%        1.54%
=================================== ============ ============

Each M5 strap reaches M8 through one cut a via layer, so the number of crossings sets the
drop. The grid now has M8 straps 0.48 um wide at 6 periods, under the width from which the
wide-metal spacing applies. The final layout of c2f0bda drops 1.38% on VDD and 1.57% on
VSS at 324 mW, and ``make check-drop`` passes. The extra via stacks take M6 and M7 tracks:
global routing ends with 39 gcell edges over the adjusted capacity by 40 tracks in all,
each with free tracks, against 12 at 4839894, and detailed routing with 0 violations.

Lost decoder cycles
===================

``make -C tb census`` runs the workload with a census of each decoder's cycles. Over the
61,022-cycle window of 4839894's RTL the two decoders lose the cycles below, as a share of
decoder cycles.

======================= =========== =====================================================
Cause                   Share       Note
======================= =========== =====================================================
Busy                    88.69%
Window bank             3.39%       a copy read that needs a fresh row pair loses to a
                                    row write on one of its banks
Long tag                0.80%
Input buffer read       0.26%
Input underrun          0.15%
Dispatch gap            0.03%
Chunk start, chunk end  0.02% each
Copy defer              0.02%
Row pair, tag loop      0.01% each
Drain wait, credits     0
Workload end            6.59%       both decoders done, the last chunks draining
======================= =========== =====================================================

The stalls add up to 4.7% against the plan's 2.5% budget, and the window-bank waits alone
exceed it. They are not fixed in this RTL. The workload run gives 12.888 bytes a cycle
against a bound of 13.4 for two decoders at one tag a cycle and 6.72 bytes a tag.

Far loads
=========

The whole sign-off run of commit 12bdd98 (the layout of c2f0bda) failed its electrical
check on two pins, which the flow's routed report also listed:

::

    fail slew/func/SS: 2 pins over; worst _232242_/B 0.3774 ns (at most 0.32), _232249_/C 0.3774 ns (at most 0.32)

Both pins are gates that the clock tree stage's setup repair rebuilt on the credit path of
decoder 1's front end. The repair connected them to a branch net of a reset tree, whose
buffer stands 315 um away beside the other loads of that branch. On routed nets the repair
only resizes, so the repair stage on the routed database now takes the timer's slew
violators with the routed parasitics, and gives each load more than 60 um from its driver
a chain of buffers, one every 80 um. Here the one net got three buffers, and the routed
report lists no pin over its slew, load or fanout limit. ``make check-slack`` now fails on
any such pin of the repair stage, and was seen to fail on the reports of 12bdd98. Setup,
hold, drop, skew, rules and scan are unchanged.

Own checks
==========

On the final layout of f3ecd0e: slack of every stage and the repair's limits 21 of 21,
rule report 3 of 3 (0 shapes on reserved tracks in 165,238 routed nets, 0 padding faults
beside 89,040 cells, 98.62% of 13,820 um of clock trunk on M6 and M7), floorplan 37 of 37,
router 0 violations after routing and after the repair, skew 45.37 ps slow and 35.46 ps
fast on core_clk with 0 SRAM clock pins after the latest register, 12.17 and 11.02 ps on
fab_clk, scan shift 19 of 19 through 16 chains of 1,778 flops and 2 of 545, and the drop
above.

Port budgets in the stage reports
=================================

On the present RTL (the files of 0684a3d) the global routing stage read -0.2 ps of hold at
the fast corner in both modes (TNS -0.5 ps), and the stage slack check failed on it. The
stage's own repair had ended at +10.0 ps with its 10 ps margin, and the sign-off command
read +12.0 ps on the final layout. Every failing path started at an input stream port:

::

     192.4  192.4   clock network delay (propagated)
       0.0  192.4 v input external delay
       3.0  195.4 v s_axis_tdata[76] (in)
      20.7  216.1 v input796/Y (HB1xp67_ASAP7_75t_L)
      30.8  246.9 v hold44263/Y (HB3xp67_ASAP7_75t_L)
      19.0  265.9 v hold44264/Y (HB2xp67_ASAP7_75t_L)
     251.6  251.6   clock network delay (propagated)
            -0.2   slack (VIOLATED)

The minimum input delay of 0 counts from the clock arrival at a reference register, which
the constraints choose when they are read, as the register nearest the mean arrival. The
stage report read them before it estimated the wires. Without wires the mean arrival at
the fast corner is 115.0 ps, against 220.2 ps with the global route's wires, and the
register chosen (``g_decoder[1].u_decoder.cmd_stage2_q[44]``) arrives at 192.4 to 222.2 ps
(early to late) with them, 13 ps before the mean. The stage's repair timed the same paths against the
constraints that the clock tree stage wrote, whose register was chosen with the placement's
wires (``g_decoder[0].u_decoder.u_engine.odd_lane[1][182]``, 208.1 to 241.2 ps), and left
them at +15.5 ps.

``flow/report_timing.tcl`` now reads the constraints after the wires are estimated or
extracted, as the sign-off command does. On the global route database, estimating first
gave the same parasitics and slack as the old order followed by a second reading of the
constraints. The script is an input of the placement stage, so ``make final`` rebuilt the
block from placement: every stage's database has the checksum that it had before, and
only the reports changed. The table below gives the stage reports' hold at the fast corner
and setup in the functional mode at the slow corner, before and after, in ps.

============= ============ ============ ============ ============
Stage         Hold before  Hold after   Setup before Setup after
============= ============ ============ ============ ============
Clock tree    +8.5         +10.0        +41.9        +41.9
Global route  -0.2         +10.0        +27.7        +27.7
Route         +4.7         +6.8         +33.3        +33.3
Repair        +10.7        +12.1        +33.3        +33.3
============= ============ ============ ============ ============

The worst input path at global routing now reads +12.3 ps, and the repair stage's report
equals the repair's own figure (+12.1 ps). Only the slack of port paths moved (worst input
setup at global routing +76.8 to +65.5 ps, worst output setup +181.3 to +208.4 ps).
``make check-slack`` passes 21 of 21 and was seen to fail on the listed row once the
figure passed. ``make check-route`` (0 violations after routing and after the repair),
``make check-rules`` (0 shapes on reserved tracks in 174,946 nets, 0 padding violations
beside 93,460 cells, 98.21% of 13,810 um of trunk on M6 and M7), ``make check-skew-final``
(core_clk 30.52 ps slow and 29.97 ps fast, 0 SRAM clock pins after the latest register;
fab_clk 6.17 and 12.55 ps) and ``make check-drop`` (1.45% VDD, 1.50% VSS) give the figures
that they gave before. ``signoff run --only slack,electrical`` on the final layout passes
both checks (36 of 36 and 13 of 13 items) with setup +47.6 ps and hold +12.0 ps, as in the
whole run.

In the layout tool, the procedure that the constraints source for the mean arrival
counts the 26 SRAM clock pins among the registers, and with the wires it chooses the clock
pin of ``u_reorder.g_bank[0]``'s SRAM (204.9 to 235.3 ps at the fast corner), while the
sign-off command leaves the macros out. The flow's repairs choose the same way, so this is
left as it is.

The tile and the top read the same script, so their placement keys change too and their
next builds run again from placement. Their databases do not change, but their stage
reports do wherever a port path counts. Run with the new script on their present
databases, the top's global routing reads +10.0 ps of hold at the fast corner instead of
-0.9 ps on output port paths, and its route and repair stages +9.2 instead of +4.8 ps. The
setup WNS of every stage of both levels is unchanged, and the tile's hold moves by at most
1.2 ps. Neither level was rebuilt here.
