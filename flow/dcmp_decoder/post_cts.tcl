# ----------------------------------------------------------------------------
# post_cts.tcl  Tile clock trunk rule and balance on global routes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock nets above the leaves
#
# A clock net that drives a buffer, an inverter or a clock gate is a trunk
# net. Trunk nets keep the layers' own width and spacing. The builder's
# double spacing leaves few tracks that fit over columns B and C, between
# the reserved tracks and the top's, and the first net of the east branch
# ran 145 um there for 84 um.
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend trunk $net
      break
    }
  }
}
foreach net $trunk {
  $net setNonDefaultRule NULL
}
puts "Clock tree: [llength $trunk] trunk nets at the layers' own width and spacing"

# Balance on global routes
#
# The tree builder prices a trunk net by its straight length on M6 and M7,
# but the routes over the macro columns detour: after routing the east
# branch arrived 30 ps after the west ones although the tree was balanced.
# The tree is routed globally here and balanced again on the routes'
# parasitics. The SRAM delay buffers are still in place, so the SRAM clock
# pins keep their lead once those buffers are taken out.
source [file join $::env(DESIGN_FLOW_DIR) .. tools clock_balance.tcl]

# SRAM clock buffers
#
# Taking out the SRAM delay buffers leaves the SRAM clock pins up to 25 ps
# ahead of the earliest register behind a BUFx16f, over the 30 ps window.
# Behind a BUFx8 they stay within the window at its early end (24.6 ps in
# all on global routes, against 16.8 ps for the registers alone).
foreach pair $::sram_clock_buffers {
  replace_cell [lindex $pair 0] BUFx8_ASAP7_75t_L
}

# Delay buffers out, scan order and repair
source [file join $::env(DESIGN_FLOW_DIR) post_cts.tcl]
