=====================================================
Release 1.0 of chameleon_dcmp
=====================================================

Release 1.0 is commit 4cce05a, built from a clean checkout with an empty ``build/`` (a link
to an empty folder outside the checkout) on 8 threads. The RTL is that of commit 4839894,
the RTL freeze. Figures that involve an SRAM rest on its typical view and are estimates.

Steps and times
===============

The table below gives each step, as run, with its start and end (UTC, 24 December 2026).

============================================================ ========== ====================
Step                                                         Start      End
============================================================ ========== ====================
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``       18:17:52   20:23:44, exit 0
``make handoff``                                             20:23:49   20:24:23, exit 0
``signoff run signoff/chameleon_dcmp.toml -j 8 --release``   20:23:49   stopped at 20:50:57
``signoff run signoff/chameleon_dcmp.toml -j 8 --release``   22:02:08   23:56:34, exit 1
============================================================ ========== ====================

``make signoff`` ran every stage from the RTL to the GDS in 10 minutes, the whole sign-off
run with ``-j 8 --record`` in 115 minutes (which wrote ``runs/signoff.csv``), and then the
own checks. ``make handoff`` then built the views in 34 seconds. A first run of
``signoff run signoff/chameleon_dcmp.toml -j 8 --release --out build/signoff/release`` was
started beside ``make handoff`` and stopped after 27 minutes, because it could not end
within the working time. It had passed lock, size, structure, design, bench, placement,
coverage, grid, equiv, crossings and gatesim. The release run was then started again on
the same checkout and build, after ``make handoff`` had ended, and ran to its verdict in
114 minutes. The hand-off views read only the final database, which neither sign-off run
changes.

An earlier attempt, at commit 12bdd98 (the layout of c2f0bda), was stopped after its
sign-off run had passed every check it reached but ``electrical``, which failed on two
pins over the slew limit:

::

    FAIL  electrical   7 of 13 items passed, 2242 s
            fail slew/func/SS: 2 pins over; worst _232242_/B 0.3774 ns (at most 0.32), _232249_/C 0.3774 ns (at most 0.32)

The fix (repeaters for loads far from their driver, commit f3ecd0e) and the gate that now
catches such pins in ``make check-slack`` (commit 4cce05a) are described in the record
"Closure runs of chameleon_dcmp". That run had passed lock, size, design, structure,
equiv, bench, crossings, coverage, grid, placement, rtl, macros, gatesim, parasitics,
slack, corners, power, lvs, ir, mutants and drc before it was stopped. An attempt
before that stopped when the disk filled.

Verdict of the release run
==========================

The release run gives the verdict below.

::

    SIGNOFF FAIL chameleon_dcmp (not signed off): 28 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

Its only failure is the throughput goal, the row that ``signoff/pending`` lists with its
bound and cause, which the release's bars do not let stand as open:

::

    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_output_bytes_per_cycle: 12.888 (at least 28) [open: ...]

Every other check gave the same verdict and figures as in the whole run below, and the
record check, which the whole run does not make, passed 19 of 19 items. The mutation
check named the same eight survivors (all modules 93.3%, control 70%). No failure other
than the throughput goal was left to fix.

Verdict of the whole run
========================

::

    SIGNOFF OPEN chameleon_dcmp (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The only failing item is the throughput goal, which ``signoff/pending`` lists:

::

    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_output_bytes_per_cycle: 12.888 (at least 28) [open: ...]

The table below gives each check that judged something, with its main figures.

=========== ======= =============================================================
Check       Verdict Figures and notes
=========== ======= =============================================================
lock        PASS    2 of 2
size        PASS    2 of 2; 131,395 synthesized cells, 29,542 registers
design      PASS    14 of 14
structure   PASS    6 of 6
bench       PASS    16 of 16; 12.888 bytes a cycle on the workload run
grid        PASS    7 of 7
equiv       PASS    6 of 6, with scan_en and scan_mode at 0
coverage    PASS    3 of 3; lines 99.88%, branches 99.69%; not reached: the
                    reset stage's scan-mode branch and two front-end lines
placement   PASS    4 of 4; 23,616 um2 of cells, 64.7% of the core with the
                    macros
crossings   PASS    4 of 4
gatesim     PASS    24 of 24
rtl         PASS    7 of 7; 64 of 95,388 compare points rest on random cycles
macros      PASS    15 of 15
power       PASS    4 of 4; 230.98 mW on the workload at TT, 138.68 mW of it
                    in the macros, an estimate
parasitics  PASS    3 of 3
electrical  PASS    13 of 13
slack       PASS    36 of 36; setup +26.7 ps, hold +6.3 ps at the worst
corners     PASS    11 of 11; one set of RC rules for both corners
lvs         PASS    7 of 7; the SRAMs as black boxes
ir          PASS    2 of 2; 0.566% (3.96 mV) on VDD, 0.599% (4.20 mV) on VSS,
                    fed at 504 and 513 points of the chip's bumps, an estimate
mutants     PASS    2 of 2; all 93.3% (28 of 30), control 70% (14 of 20)
drc         PASS    3 of 3; 0 violations on 267 of 1,334 windows; 301,621
                    markers in 13 rules that stock blocks break too, not judged
exceptions  PASS    3 of 3
clocks      PASS    16 of 16
constrained PASS    19 of 19
sdc         PASS    23 of 23
routing     PASS    6 of 6; 0 opens, shorts or violations in 165,947 nets
goals       OPEN    6 of 7; 12.888 bytes a cycle against 28, listed
=========== ======= =============================================================

The slack of each mode and corner, from the figures of the timing check, is given below
(ps). TNS is 0 in every one.

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +26.7        +27.1
func   TT     +192.2       +18.1
func   FF     +224.5       +6.3
shift  SS     +181.6       +27.1
shift  TT     +371.2       +18.1
shift  FF     +476.6       +6.3
====== ====== ============ ============

Two control mutants in ``rtl/dcmp_reset_stage.sv`` survive (the pin's value in the scan
mode bypass stuck at 1 or inverted), because no bench run drives ``scan_mode``. They are
listed in ``tb/README.rst``; the control score is exactly at its floor of 70%.

Own checks
==========

Each own check ran after the sign-off run in ``make signoff`` and passed: floorplan 37 of
37, static drop 1.38% on VDD and 1.57% on VSS at the chip's bumps (slow corner, 324 mW),
router 0 violations after routing and after the repair, rule report 3 of 3, skew 5 of 5
at each corner (45.37 ps SS and 35.46 ps FF on core_clk), stage slack and the repair's
limits 21 of 21, scan shift 19 of 19, reset 17 of 17.

Hand-off views
==============

``make handoff`` built every view into ``build/flow/handoff``, and its two checks passed.
The table below gives the views and their sizes.

================================= ========== ==========================================
View                              Size       Check
================================= ========== ==========================================
chameleon_dcmp.gds                342 MB     the sign-off run's drc and lvs
chameleon_dcmp.lef                498 kB     rules.abstract_tracks, rules.abstract_layers
chameleon_dcmp.v, .pwr.v          22, 47 MB  the sign-off run's equivalence and lvs
chameleon_dcmp_{slow,typical,     4.5 MB     timing_model check, 13,792 arcs each
fast}.lib                         each
chameleon_dcmp_{corner}.spef      376 MB     the sign-off run's parasitics check
                                  each
chameleon_dcmp_{func,shift}.sdc   5, 4 kB    the sign-off run's sdc check
chameleon_dcmp.rule_report.rpt    4 kB       own
================================= ========== ==========================================

The rule report gives 0 reserved M6 and M7 tracks obstructed and 0 other M6 and M7 tracks
left open in the LEF, M1 to M5 obstructed and M8 and M9 for the supply pins alone. Each
Liberty model is within 2 ps or 2% of flat timing on every arc; the largest gaps are
1.46 ps (slow), 1.43 ps (typical) and 1.38 ps (fast), all at ``fab_in_data[533]``.
