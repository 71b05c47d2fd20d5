# ----------------------------------------------------------------------------
# pre_resize.tcl  Reset stages, repeaters, buffer trees and port registers
# ----------------------------------------------------------------------------

source [file join $::env(LEVEL_FLOW_DIR) floorplan_geometry.tcl]
source [file join $::env(LEVEL_FLOW_DIR) reset_stages.tcl]
source [file join $::env(LEVEL_FLOW_DIR) pass_through_repeaters.tcl]
source [file join $::env(DESIGN_FLOW_DIR) buffer_trees.tcl]
source [file join $::env(LEVEL_FLOW_DIR) broadcast_repeaters.tcl]
source [file join $::env(DESIGN_FLOW_DIR) capture_flops.tcl]
source [file join $::env(LEVEL_FLOW_DIR) output_registers.tcl]

# Port nets
#
# The repair after the clock tree removed the input buffer of fab_rst_n,
# together with a buffer that the placement's repair had put ahead of it, and
# left the port on a gate and its synchronizer's first flop (sign-off's port
# buffer check). A net between a port and its own buffer is held from the
# repairs from here on. Ports that meet their pass-through flops directly
# stay free, so that hold buffers can still go ahead of those flops, and the
# clock ports are left to the tree.
set clock_ports [dict create]
foreach port [all_inputs] {
  dict set clock_ports [get_full_name $port] 1
}
foreach port [all_inputs -no_clocks] {
  dict unset clock_ports [get_full_name $port]
}
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [dict exists $clock_ports [$bterm getName]]
      || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "Port nets held from the repairs: [llength $port_nets]"
