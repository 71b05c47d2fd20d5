# ----------------------------------------------------------------------------
# pre_detail_place.tcl  Barred cells and padding before legalization
# ----------------------------------------------------------------------------

# The stock legalization step does not read the barred cells, and the setup
# repair after it (post_detail_place.tcl) then rebuffered with them: 12,692
# cells of the placed top were xp33 inverters and gates. The bar is set here,
# in the same session.
set_dont_use $::env(DONT_USE_CELLS)

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]
