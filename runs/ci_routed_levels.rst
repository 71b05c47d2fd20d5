======================================================
CI through detailed routing of the derivative's levels
======================================================

.. sectnum::

Run
===

CI now takes the tile ``dcmp_decoder`` and the top ``chameleon_dcmp4`` through
detailed routing and the repair on the routed database, with the routing gate,
the stage slack from placement to the repair and the equivalence of the
repaired routed database to the RTL at each level. The top reads the tile's
views from its final database, as ``make signoff-four`` does. The dry run was
``bash .ci/run`` in a clean clone of a897056 (``main`` at 4f857ee with these
changes), with ``CI=true``, an empty ``HOME``, no standard input and the
shared folder beside the clone, timed by ``/usr/bin/time``. Other runs kept
the machine's load average between 8 and 32 throughout, so every time below
is longer than on an idle machine.

Stage times
===========

The run took 40 min 37 s and exited 2. The table below gives the end of each
step after the start of the run. The tile ran on its pinned 4 threads and the
top on 4. The run used 384% of a core on average (9,134 s user), its processes
held at most 12.9 GB together (during the mutation check), and its largest
process, the top's router, 5.6 GB.

=============================================== ========== =========================
Step                                            Ends at    Note
=============================================== ========== =========================
Tile synthesis, floorplan                       0:49
Tile placement                                  2:28
Tile clock tree, global route                   5:20
Released block's bench, synthesis, proof        7:23       proof 80.2 s
Tile detailed route and fill                    10:01      0 violations
Tile repair, routing and slack gates            11:39      20 passed, 4 listed
Tile final database, views                      12:45      views from 6_final
Tile equivalence, synthesized and routed        14:08      36.6 s and 39.3 s
Top synthesis, floorplan, placement             15:47
Top clock tree, global route                    19:33      2 edges short, listed
Top placed checks, levels, abstract             21:56      all passed
Derivative bench, mutants, coverage; tile bench 24:43      mutants 1,296 s
Top detailed route and fill                     40:30      556 violations, 20:53
Top routed timing                               40:37      extraction stopped
=============================================== ========== =========================

The decoder clock gating check, which joined the derivative's group after this
run, was not part of it. Run alone on the merged branch it passed 12 of 12 runs in
11 s.

Top's detailed route
====================

The top's detailed route did not close. The router stopped after 17 rounds
with 556 violations, most of them shorts on M6 and M7 over the tiles:

::

    [INFO DRT-0199]   Number of violations = 556.
    Violations left: 228 Short on M6, 67 Short on M7, 63 Cut Short on V6, 60 DeadEnd, ...
    [WARNING DRT-9910] 556 violations are left after 17 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (808 to 819 in 16 passes).
    Cure: fewer wires over blocks (most over g_decoder\[0\].u_decoder) ...

The route stage's timing then stopped in the extraction, so the stage failed
before the routing gate could read its count:

::

    [ERROR RCX-0577] 249 faults of the layout; no parasitics are kept.

The top's netlist and floorplan were byte for byte those of the top's routed
build of 8c75728, whose route closed with 0 violations in 5 min 44 s. Its
placement differs. The placement reads the tile's fast model
(``PLACE_INPUTS``), and the tile's models changed at ce22823, whose setup and
hold tables are timed again on the flat layout. The top's layout scripts are
unchanged since 8c75728. The same route, run before the dry run on the same
stage keys, gave the same count at every round, so the result repeats. With a
route that closes as at 8c75728, the top's chain would end about 12 minutes
after its global route, near 32 minutes on this load. That is an estimate, not
a run.

Open items read
===============

The tile's gates needed four new rows of ``signoff/pending``, measured in a run
of the same stage keys before the dry run and read again by it:
``dcmp_decoder.flow.grt.setup.func`` (-524.8 ps on estimated wires),
``dcmp_decoder.flow.route.setup.func`` (-49.7 ps) and
``dcmp_decoder.flow.eco.electrical.func`` and ``.shift`` (141 pins). The
repair reads +5.1 ps setup and +9.8 ps hold. The top's global routing read its
listed ``chameleon_dcmp4.flow.grt.short``, and its placed checks read the four
listed outline rows. The top's global route ended at -325.5 ps setup (func,
slow) on estimated wires, which its slack check would fail on, since no row
lists it.

Not checked
===========

The top's routing gate, stage slack from the route on, repair and equivalence
of its routed database did not run, since its route stage failed. No row was
added for the top.

Dry run on the clocked tile
===========================

After the tile's own clock tree and repair and the top's rebuild on its views, the same
dry run ran on a clean clone of 2ae8871 (empty ``HOME``, ``CI=true``, no standard input),
with the top's whole sign-off run and a rebuild of both levels in another folder running
beside it. It passed:

::

    eqcheck exit 0, 13.19 s, 1.41 GB peak
    2115.37 s 6125212 kB
    rc 0

The tile's gates passed 20 of 20 with its four rows at their new figures (global route
-299.2 ps, route -56.7 ps, 32 pins after the repair), and the top's 21 of 21 with five new
rows (global route -7.8 ps, route -30.6 ps, repair -28.2 ps and its 37 pins in each mode).
The top's detailed route closed with 0 violations on the same keys as the whole runs'
layout, and both levels' repaired routed netlists were proved equal to the RTL. At 35
minutes it is within the 45-minute bound and over the 30-minute aim; the top's detailed
route, which the router closes in 20 rounds from about 1,000 violations on the tiles' shared M6, is most of the
difference.
