# ----------------------------------------------------------------------------
# write_abstract.tcl  Abstract LEF and netlists of the final block
# ----------------------------------------------------------------------------

set database $::env(VIEW_DB)
set lef_file $::env(VIEW_LEF)

if {![file readable $database]} {
  puts "Error: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set name  [$block getName]

# Coordinates relative to the lower left corner of the die
set die_x  [$die xMin]
set die_y  [$die yMin]
set width  [$die dx]
set height [$die dy]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {x_low y_low x_high y_high} {
  global die_x die_y
  return "        RECT [um [expr {$x_low - $die_x}]] [um [expr {$y_low - $die_y}]]\
[um [expr {$x_high - $die_x}]] [um [expr {$y_high - $die_y}]] ;"
}

# Routing layers by name
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach required {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$required ni $routing_layers} {
    puts "Error: no routing layer $required in the technology"
    exit 1
  }
}
set lower_layers    {M1 M2 M3 M4 M5}
set reserved_layers {M6 M7}
set supply_layers   {M8 M9}
if {[info exists ::env(VIEW_SUPPLY_LAYERS)] && $::env(VIEW_SUPPLY_LAYERS) ne ""} {
  set supply_layers $::env(VIEW_SUPPLY_LAYERS)
}

# A hardened block shares M6 and M7 with the level above it: the tracks
# whose index in the block's grid has one of the listed residues modulo 8
# belong to that level and stay open.
set top_share {}
if {[info exists ::env(VIEW_TOP_SHARE)] && $::env(VIEW_TOP_SHARE) ne ""} {
  set top_share $::env(VIEW_TOP_SHARE)
  foreach residue $top_share {
    if {![string is integer -strict $residue] || $residue < 0 || $residue > 7 || $residue % 4 == 3} {
      puts "Error: residue '$residue' modulo 8 of the level above is not an unreserved one"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins keep their shapes as placed on the die edges, on M1 to M5 or,
# for a hardened block whose pins must keep the grid in MX, on M6 off the
# reserved tracks, where the pattern below opens around each of them.
set pin_text   {}
set pin_shapes [dict create]
set supply_bterms {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set signal [$bterm getSigType]
  if {$signal in {POWER GROUND}} {
    lappend supply_bterms $bterm
    continue
  }
  set lines {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni $lower_layers && $layer_name ne "M6"} {
        puts "Error: pin [$bterm getName] on $layer_name, above M6"
        exit 1
      }
      dict lappend pin_shapes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend lines "      LAYER $layer_name ;" [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $lines] == 0} {
    puts "Error: pin [$bterm getName] has no shape"
    exit 1
  }
  lappend pin_text "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE $signal ;" \
    "    PORT" {*}$lines "    END" "  END [$bterm getName]"
}

# Supply pins carry the M8 straps and the M9 pins of each supply net, so
# that the chip sees all metal above M7 as supply. Via enclosures on M8 and
# M9 are written only where they stand outside the straps.
proc inside {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$x_low >= $other_x_low && $y_low >= $other_y_low && $x_high <= $other_x_high && $y_high <= $other_y_high} {
      return 1
    }
  }
  return 0
}

if {[llength $supply_bterms] == 0} {
  puts "Error: no supply pins"
  exit 1
}
foreach bterm $supply_bterms {
  set net [$bterm getNet]
  set straps [dict create]
  set vias   [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING" && [$layer getName] in $supply_layers} {
            dict lappend vias [$layer getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $supply_layers} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set lines {}
  foreach layer_name $supply_layers {
    set boxes [expr {[dict exists $straps $layer_name] ? [lsort -unique [dict get $straps $layer_name]] : {}}]
    if {[dict exists $vias $layer_name]} {
      foreach box [lsort -unique [dict get $vias $layer_name]] {
        if {![inside $box $boxes]} {
          lappend boxes $box
        }
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    lappend lines "      LAYER $layer_name ;"
    foreach box $boxes {
      lappend lines [rect_line {*}$box]
    }
  }
  if {[llength $lines] == 0} {
    puts "Error: supply pin [$bterm getName] has no shape on $supply_layers"
    exit 1
  }
  lappend pin_text "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;" \
    "    PORT" {*}$lines "    END" "  END [$bterm getName]"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Die outline less a set of holes, as rectangles in bands of y. Bands with
# the same cuts are joined.
proc outline_less {holes} {
  global die
  area_less [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes
}

# The same within one rectangle
proc area_less {area holes} {
  lassign $area x_low y_low x_high y_high
  set levels [list $y_low $y_high]
  set clipped {}
  foreach hole $holes {
    lassign $hole hole_x_low hole_y_low hole_x_high hole_y_high
    set hole_x_low  [expr {max($hole_x_low, $x_low)}]
    set hole_x_high [expr {min($hole_x_high, $x_high)}]
    set hole_y_low  [expr {max($hole_y_low, $y_low)}]
    set hole_y_high [expr {min($hole_y_high, $y_high)}]
    if {$hole_x_low < $hole_x_high && $hole_y_low < $hole_y_high} {
      lappend clipped [list $hole_x_low $hole_y_low $hole_x_high $hole_y_high]
      lappend levels $hole_y_low $hole_y_high
    }
  }
  set levels [lsort -integer -unique $levels]

  set rects  {}
  set open   {}
  set previous ""
  for {set index 0} {$index < [llength $levels] - 1} {incr index} {
    set band_low  [lindex $levels $index]
    set band_high [lindex $levels [expr {$index + 1}]]
    set cuts {}
    foreach hole $clipped {
      lassign $hole hole_x_low hole_y_low hole_x_high hole_y_high
      if {$hole_y_low < $band_high && $hole_y_high > $band_low} {
        lappend cuts [list $hole_x_low $hole_x_high]
      }
    }
    set spans {}
    set from $x_low
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $from} {
        lappend spans [list $from $cut_low]
      }
      set from [expr {max($from, $cut_high)}]
    }
    if {$from < $x_high} {
      lappend spans [list $from $x_high]
    }
    if {$spans eq $previous} {
      set open [lmap piece $open {lreplace $piece 3 3 $band_high}]
      continue
    }
    lappend rects {*}$open
    set open [lmap span $spans {list [lindex $span 0] $band_low [lindex $span 1] $band_high}]
    set previous $spans
  }
  lappend rects {*}$open
  return $rects
}

# M1 to M5 are closed but for the signal pins, each with a clearance of the
# spacing that the layer asks of a wide shape beside a pin
set obstruction_text {}
foreach layer_name $lower_layers {
  set layer [$tech findLayer $layer_name]
  set holes {}
  if {[dict exists $pin_shapes $layer_name]} {
    foreach shape [dict get $pin_shapes $layer_name] {
      lassign $shape x_low y_low x_high y_high
      set length    [expr {max($x_high - $x_low, $y_high - $y_low)}]
      set clearance [$layer getSpacing [expr {max($width, $height)}] $length]
      lappend holes [list [expr {$x_low - $clearance}] [expr {$y_low - $clearance}] \
        [expr {$x_high + $clearance}] [expr {$y_high + $clearance}]]
    }
  }
  set rects [outline_less $holes]
  lappend obstruction_text "    LAYER $layer_name ;"
  foreach rect $rects {
    lappend obstruction_text [rect_line {*}$rect]
  }
  puts [format "Obstruction %-3s %6d rectangles around %d pin shapes" $layer_name [llength $rects] [llength $holes]]
}

# M6 and M7 are closed but for the reserved tracks (index 3 modulo 4 of the
# block's grid), on which the chip routes its test and control nets, and the
# tracks of the level above, if any. Each opening is the track's wire with
# the layer's minimum spacing on each side. The obstructions carry a design
# rule width of one wire, because they stand for wires of minimum width on
# the neighbouring tracks, and a router would otherwise hold the wider
# spacing of a wide shape against them.
foreach layer_name $reserved_layers {
  set layer      [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid       [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "Error: no track grid on $layer_name"
    exit 1
  }
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half   [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set low    [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high   [expr {$horizontal ? [$die yMax] : [$die xMax]}]

  # Openings across the layer's tracks
  set openings {}
  set count 0
  set shared 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {$index % 4 == 3} {
      incr count
    } elseif {($index % 8) in $top_share} {
      incr shared
    } else {
      continue
    }
    set center [lindex $tracks $index]
    lappend openings [list [expr {$center - $half}] [expr {$center + $half}]]
  }
  set spans {}
  set from  $low
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening opening_low opening_high
    if {$opening_low > $from} {
      lappend spans [list $from $opening_low]
    }
    set from [expr {min($high, max($from, $opening_high))}]
  }
  if {$from < $high} {
    lappend spans [list $from $high]
  }

  set lengths [list [list [$die yMin] [$die yMax]]]

  # Openings around the pins on this layer, with the layer's spacing
  set holes {}
  if {[dict exists $pin_shapes $layer_name]} {
    set clearance [$layer getSpacing]
    foreach shape [dict get $pin_shapes $layer_name] {
      lassign $shape x_low y_low x_high y_high
      lappend holes [list [expr {$x_low - $clearance}] [expr {$y_low - $clearance}] \
        [expr {$x_high + $clearance}] [expr {$y_high + $clearance}]]
    }
  }

  lappend obstruction_text "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
  set rectangles 0
  foreach span $spans {
    lassign $span span_low span_high
    set areas {}
    if {$horizontal} {
      lappend areas [list [$die xMin] $span_low [$die xMax] $span_high]
    } else {
      foreach length $lengths {
        lappend areas [list $span_low [lindex $length 0] $span_high [lindex $length 1]]
      }
    }
    foreach area $areas {
      lassign $area x_low y_low x_high y_high
      set inside {}
      foreach hole $holes {
        lassign $hole hole_x_low hole_y_low hole_x_high hole_y_high
        if {$hole_x_low < $x_high && $hole_x_high > $x_low && $hole_y_low < $y_high && $hole_y_high > $y_low} {
          lappend inside $hole
        }
      }
      foreach rect [expr {[llength $inside] > 0 ? [area_less $area $inside] : [list $area]}] {
        lappend obstruction_text [rect_line {*}$rect]
        incr rectangles
      }
    }
  }
  puts [format "Obstruction %-3s %6d rectangles, %d reserved and %d shared tracks open of %d, %d pin shapes" \
    $layer_name $rectangles $count $shared [llength $tracks] [llength $holes]]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

file mkdir [file dirname $lef_file]
set file [open $lef_file.part w]
if {[info exists ::env(VIEW_NOTE)] && $::env(VIEW_NOTE) ne ""} {
  puts $file "# $::env(VIEW_NOTE)"
}
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file ""
puts $file "UNITS"
puts $file "  DATABASE MICRONS $dbu ;"
puts $file "END UNITS"
puts $file ""
puts $file "MACRO $name"
puts $file "  CLASS BLOCK ;"
puts $file "  FOREIGN $name 0 0 ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  SIZE [um $width] BY [um $height] ;"
puts $file [join $pin_text "\n"]
puts $file "  OBS"
puts $file [join $obstruction_text "\n"]
puts $file "  END"
puts $file "END $name"
puts $file ""
puts $file "END LIBRARY"
close $file
file rename -force $lef_file.part $lef_file
puts "Abstract [file tail $lef_file]: [llength [$block getBTerms]] pins, [um $width] x [um $height] um"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The netlist without supplies serves timing and simulation and leaves out
# taps, fillers and decaps. The one with supplies keeps every cell, for the
# chip's layout versus schematic check.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || $signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_POWER_NETLIST)
puts "Netlists [file tail $::env(VIEW_NETLIST)] and [file tail $::env(VIEW_POWER_NETLIST)],\
[llength $physical_only] physical-only masters left out of the first"
