# ----------------------------------------------------------------------------
# post_pdn.tcl  Reserved and top's tracks after the power grid
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) reserved_tracks.tcl]
source [file join $::env(LEVEL_FLOW_DIR) top_share.tcl]
