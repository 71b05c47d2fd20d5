# ----------------------------------------------------------------------------
# flat_view.tcl  Flat view of the block against its levels
# ----------------------------------------------------------------------------

set mode  $::env(VIEW_MODE)
set lefs  $::env(VIEW_LEFS)

proc stop {detail} {
  puts "FAIL flat_view: $detail"
  exit 1
}

foreach lef $lefs {
  if {![file readable $lef]} {
    stop "no LEF $lef"
  }
  read_lef $lef
}
if {![file readable $::env(VIEW_DEF)]} {
  stop "no DEF $::env(VIEW_DEF)"
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set tile_master $::env(VIEW_TILE_MASTER)

# Vias by the layers that they join, since the flat view may hold a turned
# copy of a tile's via under another name
proc via_layers {via} {
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

# Pieces and vias of a net's wire by layer; shapes in skip are left out
proc wire_counts {net skip} {
  set counts [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $counts
  }
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr counts "via [via_layers $via]"
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set key "[$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    if {[dict exists $skip $key] || [dict exists $skip "* [lrange $key 1 end]"]} {
      dict incr counts "pin shape $layer"
      continue
    }
    dict incr counts "wire $layer" [$shape getLength]
  }
  return $counts
}

proc add_counts {total counts} {
  dict for {key value} $counts {
    dict incr total $key $value
  }
  return $total
}

# Counts of the whole block. Tile pins of the top stand apart, since the
# flat view carries their shapes on the joined nets.
proc block_counts {block skip} {
  global tile_master
  set counts [dict create cells 0 blocks 0 tiles 0 nets 0 links 0 pins [llength [$block getBTerms]] \
    rows [llength [$block getRows]] fills [llength [$block getFills]]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
      dict incr counts tiles
    } elseif {[$master isBlock]} {
      dict incr counts blocks
    } else {
      dict incr counts cells
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            dict incr counts "special via [via_layers $via]"
          } else {
            dict incr counts "special [[$sbox getTechLayer] getName]" [$sbox getLength]
          }
        }
      }
      continue
    }
    dict incr counts nets
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $tile_master} {
        dict incr counts links
      }
    }
    set counts [add_counts $counts [wire_counts $net $skip]]
  }
  return $counts
}

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

if {$mode eq "level"} {
  set counts [block_counts $block [dict create]]

  # Tile instances with their pins and supply pins where the top places them
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    set box [$inst getBBox]
    set pins {}
    set supplies {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set kind [$mterm getSigType]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set rect [$geometry getBox]
          [$inst getTransform] apply $rect
          set entry [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          if {$kind in {POWER GROUND}} {
            lappend supplies [list [$mterm getName] {*}$entry]
          } elseif {[$iterm getNet] ne "NULL"} {
            lappend pins [list [[$iterm getNet] getName] [$mterm getName] {*}$entry]
          } else {
            lappend pins [list * [$mterm getName] {*}$entry]
          }
        }
      }
    }
    lappend tiles [list [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins $supplies]
  }
  # The level's own M9 straps, which feed the tiles below them
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
          dict lappend straps $net_name [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }

  set file [open $::env(VIEW_COUNTS) w]
  puts $file [list counts $counts tiles $tiles straps $straps name [$block getName]]
  close $file
  puts "Counted [file tail $::env(VIEW_DEF)]: [dict get $counts cells] cells, [dict get $counts blocks] macros,\
    [dict get $counts tiles] tiles, [dict get $counts nets] nets"
  exit 0
}

# ----------------------------------------------------------------------------
# The flat view against the levels
# ----------------------------------------------------------------------------

proc read_counts {path} {
  if {![file readable $path]} {
    stop "no counts $path"
  }
  set file [open $path]
  set data [read $file]
  close $file
  return $data
}
set top  [read_counts $::env(VIEW_TOP_COUNTS)]
set tile [read_counts $::env(VIEW_TILE_COUNTS)]
set tiles [dict get $top tiles]
set count [llength $tiles]
if {$count == 0} {
  stop "the top has no instance of $tile_master"
}

# Tile pins as the top's abstract places them, which the flat view must
# carry as shapes of the same nets, or of the tile's own net where the top
# leaves the pin open
set skip [dict create]
set pin_keys {}
foreach entry $tiles {
  lassign $entry name orientation x_low y_low x_high y_high pins supplies
  foreach pin $pins {
    lassign $pin net pin_name layer a b c d
    dict set skip "$net $layer $a $b $c $d" 1
    lappend pin_keys [list $name $pin_name $layer]
  }
}
set flat [block_counts $block $skip]

set failures {}
proc expect {what flat_value expected} {
  global failures
  set ok [expr {$flat_value == $expected}]
  puts [format "  %-28s %14s %14s  %s" $what $flat_value $expected [expr {$ok ? "equal" : "DIFFERENT"}]]
  if {!$ok} {
    lappend failures "$what $flat_value against $expected"
  }
}

set top_counts  [dict get $top counts]
set tile_counts [dict get $tile counts]
proc value {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

puts "Flat view [file tail $::env(VIEW_DEF)] against the top and $count placements of the tile"
puts [format "  %-28s %14s %14s" item flat "top + tiles"]
expect cells [value $flat cells] [expr {[value $top_counts cells] + $count * [value $tile_counts cells]}]
expect macros [value $flat blocks] [expr {[value $top_counts blocks] + $count * [value $tile_counts blocks]}]
expect "tile instances" [value $flat tiles] 0
expect "block pins" [value $flat pins] [value $top_counts pins]
expect rows [value $flat rows] [expr {[value $top_counts rows] + $count * [value $tile_counts rows]}]
expect fills [value $flat fills] [expr {[value $top_counts fills] + $count * [value $tile_counts fills]}]

# A top net and the tile nets behind the tile pins that it reaches become one
set joined 0
foreach entry $tiles {
  foreach pin [lindex $entry 6] {
    if {[lindex $pin 0] ne "*"} {
      incr joined
    }
  }
}
expect nets [value $flat nets] [expr {[value $top_counts nets] + $count * [value $tile_counts nets] - $joined}]

# Each tile pin's connection gives way to the tile net's
expect connections [value $flat links] [expr {[value $top_counts links] + $count * [value $tile_counts links]}]

set keys [lsort -unique [concat [dict keys $flat] [dict keys $top_counts] [dict keys $tile_counts]]]
foreach key $keys {
  if {[regexp {^(wire|via|special|special via) } $key]} {
    expect $key [value $flat $key] [expr {[value $top_counts $key] + $count * [value $tile_counts $key]}]
  }
}
set pin_layers [lsort -unique [lmap pin $pin_keys { lindex $pin 2 }]]
foreach layer $pin_layers {
  set expected 0
  foreach pin $pin_keys {
    if {[lindex $pin 2] eq $layer} {
      incr expected
    }
  }
  expect "pin shape $layer" [value $flat "pin shape $layer"] $expected
}

# Every supply pin of the tile's abstract on a flat supply wire, and every
# cell of a tile inside its outline
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set supply_boxes "[$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]" 1
      }
    }
  }
}
set supply_missing 0
set supply_count 0
foreach entry $tiles {
  foreach supply [lindex $entry 7] {
    incr supply_count
    if {![dict exists $supply_boxes [join $supply]]} {
      incr supply_missing
      if {$supply_missing <= 5} {
        puts "  supply pin of [lindex $entry 0] not on the flat grid: $supply"
      }
    }
  }
}
expect "tile supply pins missing" $supply_missing 0

set outside 0
foreach entry $tiles {
  lassign $entry name orientation x_low y_low x_high y_high
  set prefix "$name/"
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x_low || [$box yMin] < $y_low || [$box xMax] > $x_high || [$box yMax] > $y_high} {
      incr outside
    }
  }
}
expect "tile cells off their tile" $outside 0
puts "  $supply_count tile supply pins and [llength $pin_keys] tile pin shapes placed as the top's abstract places them"

# Outlines of the tiles for the rule report by level
set file [open $::env(VIEW_LEVELS) w]
foreach entry $tiles {
  lassign $entry name orientation x_low y_low x_high y_high
  puts $file [list [string map {\\ ""} $name] $x_low $y_low $x_high $y_high]
}
close $file

write_db $::env(VIEW_DB)
if {[llength $failures] > 0} {
  puts "FAIL flat_view: [llength $failures] counts differ: [join [lrange $failures 0 4] {; }]"
  exit 1
}
puts "PASS flat_view: the flat view holds the top and $count tiles, every count equal"
