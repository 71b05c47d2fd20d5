=============================================
Timing models of the decoder tile dcmp_decoder
=============================================

.. sectnum::

Failure
=======

The tile's models are written by ``make -f Makefile.flow.mk LEVEL=dcmp_decoder views``
from its final database and parasitics, one corner a session, and
``check-model`` compares each with the tile's flat timing of the same database,
undriven and again with 30 ps of slew at every input and 5 fF at every output. At the
branch point (4dbae88) the check failed at every corner:

::

    FAIL timing_model.slow: 4798 arcs within 2 ps or 2%, 2 beyond, 0 without a counterpart, 0 not compared
    FAIL timing_model.typical: 4761 arcs within 2 ps or 2%, 39 beyond, 0 without a counterpart, 0 not compared
    FAIL timing_model.fast: 4726 arcs within 2 ps or 2%, 74 beyond, 0 without a counterpart, 0 not compared

    largest gap         -2.82 ps at ib_wr_data[29] core_clk setup rise, driven
    ib_wr_data[29] core_clk setup rise, driven                -93.14    -90.32   2.00
    res_credit core_clk setup fall, driven                   -106.59   -104.47   2.09

Every arc beyond the limit is a setup arc in the driven case, on ``ib_wr_data`` and
``res_credit``, with the model 2.1 to 2.8 ps below flat timing. The same arcs are off at
the slow corner too, where 2% of their larger values covers most of them.

Diagnosis
=========

The known traps were ruled out first. The views' constraints set no driving cell, and
the flat report shows the clock port at 0 ps of slew with no driver delay. Each corner is
written in its own session, and the clock-to-output arcs of the fast model agree with fast
flat timing within 0.43 ps. Every undriven setup arc agrees within 0.005 ps, and for
``ib_wr_data[29]`` the model's clock transition axis agrees with flat timing at 0, 10, 20
and 40 ps.

Flat timing was then taken at the model's table points for ``ib_wr_data[29]`` at the
typical corner, with the clock port at 0 ps. The table below gives the setup and hold
figures in ps at each data transition.

=========================== ======= ======= ======= ======= =======
Data transition (ps)        0       5       10      20      40
=========================== ======= ======= ======= ======= =======
Setup rise, flat            -113.50 -112.81 -112.08 -110.05 -106.13
Setup rise, model           -113.50 -112.91 -112.46 -111.56 -109.77
Hold rise, flat             136.95  136.36  135.91  135.03  133.27
Hold rise, model            136.95  136.36  135.91  135.03  133.27
=========================== ======= ======= ======= ======= =======

The hold tables match, while the setup tables follow the hold's slope with the opposite
sign. The port's net is 14.97 fF long. Its late delay grows with the transition at the
port (11.76 ps at 0 ps, 14.58 ps at 30 ps), and its early delay does not (11.65 ps at
both), so the writer took each setup table's dependence on the transition from the early
delay. At 30 ps that leaves out 2.8 ps, as on the failing arcs. ``res_credit`` has a
12.3 fF net and the same fault. Its hold rise arc was also 2.33 ps low at the fast corner
when undriven, since the model leaves out the flat path through the full adder's CON to
SN arc:

::

    -112.022 res_credit load_slew8694/A load_slew8694/Y _079012_/A _079012_/CON _079012_/SN ...
    -109.687 res_credit load_slew8694/A load_slew8694/Y _079012_/A _079012_/SN ...

The check itself measures correctly. It launches at the port with no delay and reads
setup as the period less the slack, which is what a top sees at the tile's pin.

Fix
===

``scripts/model_checks.tcl``, which ``scripts/write_timing_model.tcl`` sources when
``VIEW_MEASURE_CHECKS`` is 1, times every setup and hold table of the written model
again on the flat layout in the same session. For each of the 64 points of a table it
sets the clock port and the pin to the table's transitions, takes the worst path, and
writes the value in place of the written one. Templates, pins, clock-to-output arcs and
clock tree arcs stay as written. The views target sets the variable, and the script is
in the views' stage key. The 1,224 tables of each corner take about 4 s, and the timed
values differ from the written ones by up to 5.2 ps, at the high-transition points.
The released block's hand-off models are written as before.

Results
=======

The table below gives the check before and after the fix on the same final database,
with the largest gap over all arcs and over the setup and hold arcs alone.

========= ================= ================= ================ ================ =====================
Corner    Beyond, before    Beyond, after     Largest, before  Largest, after   Setup and hold, after
========= ================= ================= ================ ================ =====================
slow      2                 0                 2.82 ps          0.76 ps          0.45 ps, 0.41 ps
typical   39                0                 2.82 ps          0.48 ps          0.46 ps, 0.43 ps
fast      74                0                 2.82 ps          0.43 ps          0.36 ps, 0.38 ps
========= ================= ================= ================ ================ =====================

The largest gaps after the fix are on early clock-to-output arcs of ``drain_data``,
which the fix leaves as written.

::

    PASS timing_model.slow: 4800 arcs within 2 ps or 2%, 0 beyond, 0 without a counterpart, 0 not compared
    PASS timing_model.typical: 4800 arcs within 2 ps or 2%, 0 beyond, 0 without a counterpart, 0 not compared
    PASS timing_model.fast: 4800 arcs within 2 ps or 2%, 0 beyond, 0 without a counterpart, 0 not compared

The check still fails on a bad model. A copy of the fixed models with the fast
``res_credit`` hold rise table put back to the written values
(``CHECK_MODEL_BASE`` in the build folder) failed at the fast corner:

::

    res_credit core_clk hold rise, undriven                   109.69    112.02   2.24
    FAIL timing_model.fast: 4799 arcs within 2 ps or 2%, 1 beyond, 0 without a counterpart, 0 not compared

Not run
=======

The top was not rebuilt on the new models. Its synthesis reads the slow model, so the
next top run starts from synthesis. The setup tables of the long ``ib_wr_data`` and
``res_credit`` nets now ask up to about 3 ps more at 30 ps of slew, which the top's setup
must absorb. The released block's hand-off models keep the writer's tables. Their check
passes with a largest gap of 1.46 ps. OpenSTA drops the ASAP7 library arcs from an
output pin (such as CON to SN) as it reads the libraries, so the sign-off command, which
times in OpenROAD, is expected to read the flat hold of ``res_credit`` about 2.3 ps below
the model at the fast corner. That was not run.
