==============================
Patches and scripts held back
==============================

The files below are not applied or run by any build. They are kept for the next layout work
on the decoder tile.

================================= =========================================================
File                              Contents
================================= =========================================================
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
