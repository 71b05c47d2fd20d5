==============================
Patches and scripts held back
==============================

The patch and the script below are not applied by any build. They are kept for the next
layout work on the decoder tile and the top.

================================= =========================================================
File                              Contents
================================= =========================================================
``frontend_fault_causes.patch``   The tag front end's repair of the decode-fault cause at a
                                  page's end (a tag that declares bytes past the chunk's end
                                  is cause 5 whatever has arrived), with its unit bench.
                                  It applies with ``git apply`` to the RTL of this checkout.
                                  With it the tile's global route ended 5 to 18,926 gcell
                                  edges short and detailed routing stopped at 7,081
                                  violations (record "Repairs at the ports and in the
                                  constraints").
``tile_reset_bypass.tcl``         A second round of the tile's repair on the routed
                                  database: it times the paths from ``core_rst_n``
                                  through the reset bypass alone against the tile's 450 ps
                                  shift bound, sizes their cells and routes again the nets
                                  on them. At 9c5b5a1 the tile's ``eco.tcl`` sourced it
                                  (as ``flow/dcmp_decoder/eco_reset.tcl``, in its
                                  ``ECO_INPUTS``): the tile's repair read +47.6 ps in
                                  shift mode and +0.9 ps in func mode with 0 router
                                  violations, but the top, built again on the tile's new
                                  timing views, ended at -35.0 ps of func setup on 6
                                  endpoints (TNS -109.4 ps), hops from the parser to the
                                  east tiles' input buffer pins (record "Repairs
                                  at the ports and in the constraints", section Reset
                                  bypass in the tile's layout).
================================= =========================================================
