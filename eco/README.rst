===========================
Patches of an earlier state
===========================

The files below are not applied or run by any build. They hold the tag front end's
fault-cause repair and the decoder tile's functional patch to it as they were held back at
9303bbc, when the four-decoder top built on the patched tile's views did not route (record
"Functional patch of the decoder tile"). Both now stand in the tree: the repair since
42a5cdd and the patch stage since 326f664, where the top's global route spares the tile
corners and its repair has a round of the router's own repair, so the patches apply only to
the files of 9303bbc.

=================================== =======================================================
File                                Contents
=================================== =======================================================
``frontend_fault_causes.patch``     The front end's repair of the decode-fault cause at a
                                    page's end (a tag that declares bytes past the chunk's
                                    end is cause 5 whatever has arrived), with its unit
                                    bench.
``tile_functional_patch.patch``     The tile's patch stage as the build ran it at b7bf025:
                                    the layout base (``LAYOUT_RTL_FILES``), the stage in
                                    ``Makefile.flow.mk``, ``flow/functional_patch.py`` (net
                                    pairs by simulation, each proved by SAT sweeping, the
                                    patch proved again), ``flow/functional_patch.tcl`` (the
                                    patch on the placed database and a repair of its new
                                    cells alone), ``flow/layout_netlist.tcl``, the tile's
                                    repair without the slew round and with a round for
                                    detoured clock nets, and the tile's synthesized netlist
                                    of record.
=================================== =======================================================

To build the held-back state from the files of 9303bbc, copy ``rtl/dcmp_tag_frontend.sv`` to
``flow/dcmp_decoder/layout_base/dcmp_tag_frontend.sv``, apply both patches with
``git apply``, add ``+test=fault_causes`` to the edge bench's runs in the three sign-off
configurations and take the ``bench.edge.fault_causes`` row out of ``signoff/pending``. The
patch stage also needs ABC (``yosys-abc``) and NumPy. The patched tile's stage rows are those
of commit 4492207.
