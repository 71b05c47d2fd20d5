# ----------------------------------------------------------------------------
# output_registers.tcl  Stream output registers in the east band
# ----------------------------------------------------------------------------

# Global placement keeps the stream's output registers with the reorder
# buffer's release control, and some of it stands in the middle column, 300
# um from the pins. Each output register west of the east band moves 15 um
# into the band at its pin's height, so that its output carries the wire,
# with a whole cycle ahead of it; at 2 and 6 um the detailed placer's wire
# length passes, drawn to the control, took some back into the channel. The
# shared hook that moves every output flop beside its pin is not used here:
# with the 296 stream registers at the pins, m_axis_tready reached them
# through the advance logic and a tree of five buffers, -95 ps.
set block    [ord::get_db_block]
set geometry [top_geometry $block]
set edge     [expr {[lindex [dict get $geometry east_band] 0] + [top_dbu $block 15.0]}]

# Legal site nearest to x and y, clear of the registers placed so far. The
# registers are held FIRM there: with the channel 34 um high, the detailed
# placer's wire-length passes drew the side-band registers (tid, tlast,
# tuser) 20 to 45 um back west out of the band.
set ::output_register_sites {}
proc output_register_site {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set site  [[$row getSite] getWidth]
    set sites [expr {($width + $site - 1) / $site}]
    set row_x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set clear 0
    while {!$clear} {
      set clear 1
      for {set index 0} {$index < $sites} {incr index} {
        if {[lsearch -exact $::output_register_sites [list [$box yMin] [expr {$row_x + $index * $site}]]] >= 0} {
          set clear 0
          set row_x [expr {$row_x + $site}]
          break
        }
      }
    }
    for {set index 0} {$index < $sites} {incr index} {
      lappend ::output_register_sites [list [$box yMin] [expr {$row_x + $index * $site}]]
    }
    return [list $row_x [$box yMin] [$row getOrient]]
  }
  utl::error FLW 968 "No row at y [top_um $block $y] for an output register"
}

set moved {}
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      if {$x < $edge && $found} {
        lassign [output_register_site $block $edge $pin_y [[$inst getMaster] getWidth]] site_x site_y orient
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus FIRM
        lappend moved [$inst getName]
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "Output registers: [llength $moved] moved to the east band [lrange $moved 0 5]"
