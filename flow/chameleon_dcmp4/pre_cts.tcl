# ----------------------------------------------------------------------------
# pre_cts.tcl  Regions off, padding, reorder bank clock buffers
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]

# The pass-through stages are placed in their edge strips by now, and their
# regions would fence the tree's leaf buffers out of the strips
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Reorder bank clock buffers
#
# As in the flat block, each bank's clock pin gets a buffer of its own
# beside it, behind a small delay buffer that the tree builder balances with
# the registers and that post_cts.tcl takes out, so the banks are clocked
# early by its delay. Only the SRAMs get them. The tiles' clock pins stay
# bare sinks of the tree, which then balances each of them against the
# registers by the insertion delay of the tile's timing model; behind a
# buffer of this kind a tile would be clocked late by its whole insertion.
set db                   [ord::get_db]
set sram_clock_cell      BUFx16f_ASAP7_75t_L
set sram_delay_cell      BUFx2_ASAP7_75t_L
set ::sram_clock_buffers {}
set tile_pins            {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dcmp_decoder"} {
    lappend tile_pins "[$inst getName]/core_clk"
    continue
  }
  if {![string match fakeram* $master]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 970 "Reorder bank [$inst getName] has no clock net"
  }
  set net    [$iterm getNet]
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
if {[llength $tile_pins] != 4} {
  utl::error FLW 971 "Clock tree: [llength $tile_pins] tile clock pins, four expected"
}

# Insertion delay of the tile's model at each corner (its time unit is the
# picosecond), as the tree builder
# reads it, for the log
set insertion_pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)}
foreach corner {slow fast} {
  set file [open [file join $::env(TILE_VIEWS) dcmp_decoder_$corner.lib]]
  set text [read $file]
  close $file
  set delays {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $insertion_pattern] $text -> value]} {
      utl::error FLW 972 "No ${kind}_clock_tree_path in the tile's $corner model"
    }
    lappend delays [format %.1f $value]
  }
  puts "Clock tree: tile insertion delay at the $corner corner [join $delays { to }] ps"
}
puts "Clock tree: [llength $::sram_clock_buffers] reorder bank clock pins on buffers beside them,\
  [llength $tile_pins] tile clock pins as sinks"
