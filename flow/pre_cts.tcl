# ----------------------------------------------------------------------------
# pre_cts.tcl  Regions off, padding, SRAM clock buffers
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

# SRAM clock buffers
#
# The tree builder gives bare macro clock pins a tree of their own, which
# clocks the SRAMs well ahead of the flops that they talk to. Each SRAM clock
# pin (25 fF) therefore gets a buffer of its own beside it before the tree is
# built, and the tree builder balances the pin behind it with the registers.
# A small delay buffer in front of it is counted in that balance and taken
# out after the tree (post_cts.tcl), so that the SRAM pins arrive early by
# its delay, at the early end of the window.
set db                   [ord::get_db]
set sram_clock_cell      BUFx16f_ASAP7_75t_L
set sram_delay_cell      BUFx2_ASAP7_75t_L
set ::sram_clock_buffers {}
foreach inst [$block getInsts] {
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
    set index  [llength $::sram_clock_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_cell] "sram_clock_buffer_$index"]
    set delay  [odb::dbInst_create $block [$db findMaster $sram_delay_cell] "sram_clock_delay_$index"]
    set output [odb::dbNet_create $block "sram_clock_buffer_${index}_net"]
    set middle [odb::dbNet_create $block "sram_clock_delay_${index}_net"]
    $output setSigType CLOCK
    $middle setSigType CLOCK
    lassign [$iterm getAvgXY] found pin_x pin_y
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $middle
    [$delay findITerm Y] connect $middle
    [$delay findITerm A] connect $net
    foreach cell [list $buffer $delay] {
      $cell setLocation $pin_x $pin_y
      $cell setPlacementStatus PLACED
    }
    lappend ::sram_clock_buffers [list $buffer $delay]
  }
}
puts "Clock tree: [llength $::sram_clock_buffers] SRAM clock pins on buffers beside them"
