# ----------------------------------------------------------------------------
# pre_floorplan.tcl  Barred cells and the outline
# ----------------------------------------------------------------------------

# The floorplan stage repairs timing before it reads the barred cells of the
# later stages, so they are set here: flops stay LVT from the first repair on.
set_dont_use $::env(DONT_USE_CELLS)

source [file join $::env(DESIGN_FLOW_DIR) outline.tcl]
