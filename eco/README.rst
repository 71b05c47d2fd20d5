==============================
Patches and scripts held back
==============================

The files below are not applied or run by any build. They are kept for the next layout work
on the decoder tile.

================================= =========================================================
File                              Contents
================================= =========================================================
``frontend_fault_causes.patch``   The tag front end's repair of the decode-fault cause at a
                                  page's end (a tag that declares bytes past the chunk's end
                                  is cause 5 whatever has arrived), with its unit bench.
                                  It applies with ``git apply`` to the RTL of this checkout.
                                  With it the tile's global route ended 5 to 35,229 gcell
                                  edges short and detailed routing stopped at 7,081
                                  violations, while the released block routes with it
                                  (record "Repairs at the ports and in the constraints",
                                  section Decoder tile).
``functional_patch.py``           A functional patch of a laid-out netlist to the netlist
                                  of a new RTL: nets paired by random simulation, the
                                  deepest differing gate pins rewired, new logic only
                                  where no net carries its function; writes the patch as
                                  Tcl data. Its trials on the tile left the database not
                                  equivalent to the repaired RTL (same record, section
                                  Decoder tile).
``functional_patch.tcl``          Applies such a patch to a routed database: new gates
                                  and scan flops, rewired pins, placement beside their
                                  connections, legalization of the new cells alone and
                                  an incremental route.
================================= =========================================================
