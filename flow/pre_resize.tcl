# ----------------------------------------------------------------------------
# pre_resize.tcl  Buffer trees and capture flops after global placement
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) buffer_trees.tcl]
source [file join $::env(DESIGN_FLOW_DIR) capture_flops.tcl]
