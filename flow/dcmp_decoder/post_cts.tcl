# ----------------------------------------------------------------------------
# post_cts.tcl  Tile repair after the tree, SRAM clock delays kept
# ----------------------------------------------------------------------------

# The shared hook takes each SRAM clock branch's delay buffer out after the
# tree, so that the SRAM pins arrive early by its delay. Inside the tile
# that put the SRAM clock pins 12 to 27 ps before the registers, beyond the
# tile's 30 ps share of the skew, so the tile keeps the delay buffers and
# the SRAM pins stay balanced with the registers.
set ::sram_clock_buffers {}
source [file join $::env(DESIGN_FLOW_DIR) post_cts.tcl]
