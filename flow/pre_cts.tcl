# ----------------------------------------------------------------------------
# pre_cts.tcl  Regions off, padding, SRAM clock pins held back
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]

# The pass-through stages are placed in their edge bands by now. Their
# regions act as fences for every other cell, so the tree's leaf buffers and
# the repair's buffers would be legalized outside the bands, over 100 um from
# the flops that they drive. The regions go before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The tree builder gives the macros a tree of their own, which clocks the
# SRAMs well ahead of the flops that they talk to. Their clock pins leave the
# clock nets here and join the register tree's nearest leaf once it is built
# (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
