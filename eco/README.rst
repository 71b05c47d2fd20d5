==============================
Patches and scripts held back
==============================

The patch below is not applied by any build. It is kept for the next layout work on the
decoder tile.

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
================================= =========================================================
