# ----------------------------------------------------------------------------
# check_levels_floorplan.tcl  Floorplan and scan targets across the levels
# ----------------------------------------------------------------------------

# Runs twice. On the tile's placed database (LEVELS_FACTS_OUT) it writes the
# tile's outline, pins, layers and chains; on the top's placed database it
# judges the two levels together against those facts.
set root $::env(DESIGN_ROOT)
unset -nocomplain ::env(SCAN_LEVEL_DB)
source [file join $root scripts scan_levels.tcl]

read_db $::env(LEVELS_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " [lrange $items 0 3]"
}

proc layer_name {level} {
  global tech
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  return none
}

# Routing layers of signals and of clock nets above the leaves, and the
# layers of the supply pins
proc level_layers {} {
  global block
  set supply [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply [[$box getTechLayer] getName] 1
      }
    }
  }
  list "[layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]]" \
    "[layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]" [lsort [dict keys $supply]]
}

# ----------------------------------------------------------------------------
# Facts of the tile
# ----------------------------------------------------------------------------

if {[info exists ::env(LEVELS_FACTS_OUT)] && $::env(LEVELS_FACTS_OUT) ne ""} {
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lassign [trace_chain $index] start flops blocks block_flops clocks
      dict set chains $index [list $start $flops $clocks]
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set facts [dict create name [$block getName] dbu $dbu width [$die dx] height [$die dy] \
    origin [list [$die xMin] [$die yMin]] pins $pins chains $chains scan_flops $scan_flops layers [level_layers]]
  set file [open $::env(LEVELS_FACTS_OUT) w]
  puts $file $facts
  close $file
  puts "Facts of [$block getName]: [llength $pins] pin shapes, [dict size $chains] chains, $scan_flops scan flops"
  exit 0
}

# ----------------------------------------------------------------------------
# The levels together
# ----------------------------------------------------------------------------

# Open items: a miss listed in signoff/pending as
# chameleon_dcmp4.check_floorplan_levels.NAME is reported but does not fail,
# and a listed check that passes does.
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chameleon_dcmp4\.check_floorplan_levels\.(\S+)} $line -> name]} {
      lappend pending $name
    }
  }
  close $file
}

set passed 0
set failed 0
set open_items 0
proc verdict {name ok detail} {
  global passed failed open_items pending
  set listed [expr {$name in $pending}]
  if {$ok && !$listed} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$ok} {
    incr failed
    puts "FAIL $name: passes but is listed in signoff/pending: $detail"
  } elseif {$listed} {
    incr open_items
    puts "OPEN $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed open_items
  puts "$passed passed, $failed failed, $open_items open and listed in signoff/pending"
  exit [expr {$failed > 0}]
}

if {![file readable $::env(LEVELS_FACTS)]} {
  verdict levels.tile_facts 0 "no facts of the tile $::env(LEVELS_FACTS)"
  finish
}
set file  [open $::env(LEVELS_FACTS)]
set facts [read $file]
close $file
set tile_name [dict get $facts name]
if {[dict get $facts dbu] != $dbu} {
  verdict levels.tile_facts 0 "tile in [dict get $facts dbu] units a micron, top in $dbu"
  finish
}

set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_name} {
    lappend tile_insts $inst
  }
}
set tile_master [expr {[llength $tile_insts] > 0 ? [[lindex $tile_insts 0] getMaster] : "NULL"}]

# Outline of the top at 1.6:1, long side west to east
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict levels.outline_aspect [expr {abs($aspect - 1.6) <= 0.01 && $core_width > $core_height}] \
  [format "top core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]

# Starting utilization: both levels' synthesized cells and SRAMs, the tile's
# once for each tile, against the top's core, sized for 61%
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
source [file join $root flow chameleon_dcmp4 level_area.tcl]
if {[catch {level_area $::env(LEVELS_TOP_NETLIST)} top_area] || [catch {level_area $::env(LEVELS_TILE_NETLIST)} tile_area]} {
  verdict levels.start_utilization 0 "netlists not read: [expr {[info exists tile_area] ? $tile_area : $top_area}]"
} else {
  set tiles  [llength $tile_insts]
  set cells  [expr {[dict get $top_area cells] + $tiles * [dict get $tile_area cells]}]
  set macros [expr {[dict get $top_area macros] + $tiles * [dict get $tile_area macros]}]
  set share  [expr {100.0 * ($cells + $macros) / ($core_width * $core_height)}]
  verdict levels.start_utilization [expr {abs($share - 61.0) <= 1.5 && $tiles == 4}] \
    [format "%.2f%% of the top's core against 61%%: cells %.0f um2 and SRAMs %.0f um2 over both levels,\
    %d tiles of %d SRAMs and %d at the top" $share $cells $macros $tiles [dict get $tile_area macro_count] \
    [dict get $top_area macro_count]]
}

# The tile's view at the top against the tile's own layout: the same size
# and every pin at the same place on the same layer
set view_faults {}
if {$tile_master eq "NULL"} {
  lappend view_faults "no $tile_name instance"
} else {
  if {[$tile_master getWidth] != [dict get $facts width] || [$tile_master getHeight] != [dict get $facts height]} {
    lappend view_faults [format "view %.3f x %.3f um, layout %.3f x %.3f um" [um [$tile_master getWidth]] \
      [um [$tile_master getHeight]] [um [dict get $facts width]] [um [dict get $facts height]]]
  }
  lassign [dict get $facts origin] origin_x origin_y
  set layout_pins [dict create]
  foreach pin [dict get $facts pins] {
    lassign $pin name type layer x_low y_low x_high y_high
    if {$type ni {POWER GROUND}} {
      dict lappend layout_pins $name [list $layer [expr {$x_low - $origin_x}] [expr {$y_low - $origin_y}] \
        [expr {$x_high - $origin_x}] [expr {$y_high - $origin_y}]]
    }
  }
  set view_pins [dict create]
  foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend view_pins [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys $view_pins]]] {
    if {![dict exists $view_pins $name]} {
      lappend view_faults "$name not in the view"
    } elseif {![dict exists $layout_pins $name]} {
      lappend view_faults "$name not in the layout"
    } elseif {[lsort [dict get $view_pins $name]] ne [lsort [dict get $layout_pins $name]]} {
      lappend view_faults "$name moved"
    }
  }
}
verdict levels.tile_view [expr {[llength $view_faults] == 0}] \
  "the top's view of $tile_name against its layout: [llength [dict get $facts pins]] pin shapes in the layout,\
  [llength $view_faults] faults[examples $view_faults]"

# ----------------------------------------------------------------------------
# Tiles in two rows: the south row R0, the north row MX, the channel between
# ----------------------------------------------------------------------------

set rows [dict create]
foreach inst $tile_insts {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set levels [lsort -integer [dict keys $rows]]
set wrong {}
if {[llength $levels] != 2} {
  lappend wrong "[llength $levels] rows of tiles"
} else {
  lassign $levels south north
  foreach inst [dict get $rows $south] {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[plain [$inst getName]] south in [$inst getOrient]"
    }
  }
  foreach inst [dict get $rows $north] {
    if {[$inst getOrient] ne "MX"} {
      lappend wrong "[plain [$inst getName]] north in [$inst getOrient]"
    }
  }
}
verdict levels.tile_orientation [expr {[llength $wrong] == 0 && [llength $tile_insts] == 4}] \
  "[llength $tile_insts] tiles in [llength $levels] rows, south row R0 and north row MX[examples $wrong]"

# Pin sides of every tile as placed: the parser's interfaces and the scan
# inputs on the tile's west edge, the reorder buffer's and the scan outputs
# on its east edge, clock, resets and test control on the edge that faces the
# channel between the rows
set west_patterns    {desc_* ib_wr_* scan_in*}
set east_patterns    {res_* drain_* scan_out*}
set channel_pins     {core_clk core_rst core_rst_n scan_en scan_mode}
set wrong_sides      {}
set side_counts      [dict create west 0 east 0 channel 0]
if {[llength $levels] == 2} {
  set south_top    [[lindex [dict get $rows [lindex $levels 0]] 0] getBBox]
  set channel_mid  [expr {([$south_top yMax] + [lindex $levels 1]) / 2}]
}
foreach inst $tile_insts {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set side none
    foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_patterns { if {[string match $pattern $name]} { set side east } }
    if {$name in $channel_pins} {
      set side channel
    }
    set pin [$iterm getBBox]
    switch $side {
      west    { set ok [expr {[$pin xMin] == [$box xMin]}] }
      east    { set ok [expr {[$pin xMax] == [$box xMax]}] }
      channel {
        if {![info exists channel_mid]} {
          set ok 0
        } elseif {[$box yMax] <= $channel_mid} {
          set ok [expr {[$pin yMax] == [$box yMax]}]
        } else {
          set ok [expr {[$pin yMin] == [$box yMin]}]
        }
      }
      default { set ok 0 }
    }
    if {$ok} {
      dict incr side_counts $side
    } else {
      lappend wrong_sides "[plain [$inst getName]]/$name ($side)"
    }
  }
}
verdict levels.tile_pin_sides [expr {[llength $wrong_sides] == 0 && [llength $tile_insts] == 4}] \
  "tile pins as placed by side $side_counts, [llength $wrong_sides] off their side[examples $wrong_sides]"

# Test control and clock of every tile from the top's ports of the same
# name, through buffers and pairs of inverters only
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list "[plain [$inst getName]] ($master)" 0]
    }
  }
  list none 0
}
set loose {}
foreach inst $tile_insts {
  foreach pin {scan_en scan_mode core_clk core_rst_n} {
    set iterm [$inst findITerm $pin]
    lassign [port_behind [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]] source inverted
    if {$source ne $pin || $inverted} {
      lappend loose "[plain [$inst getName]]/$pin from $source[expr {$inverted ? " inverted" : ""}]"
    }
  }
}
verdict levels.tile_test_pins [expr {[llength $loose] == 0 && [llength $tile_insts] == 4}] \
  "scan_en, scan_mode, core_clk and core_rst_n of [llength $tile_insts] tiles from the top's ports of the same\
  name, [llength $loose] from elsewhere[examples $loose]"

# ----------------------------------------------------------------------------
# Chains through both levels
# ----------------------------------------------------------------------------

# Chain i of the top runs from scan_in[i] to scan_out[i]: bits 0 to 5 through
# the top's core flops, 6 + 5k + j through tile k's chain j, the two highest
# through the fabric flops. No chain holds more than 2,000 flops.
set chain_limit 2000
set tile_chains [dict get $facts chains]
set tile_faults {}
set tile_total  0
dict for {index chain} $tile_chains {
  lassign $chain start flops clocks
  incr tile_total $flops
  dict set block_chains $tile_name $index $flops
  if {$start ne "scan_in\[$index\]" || [dict keys $clocks] ne {core_clk}} {
    lappend tile_faults "tile chain $index from $start ($clocks)"
  }
}
if {[dict size $tile_chains] != 5 || $tile_total != [dict get $facts scan_flops]} {
  lappend tile_faults "[dict size $tile_chains] tile chains of $tile_total flops, [dict get $facts scan_flops] scan flops in the tile"
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports      [lsort -integer $ports]
set tile_index [dict create]
foreach inst $tile_insts {
  if {[regexp {g_decoder\[(\d+)\]} [plain [$inst getName]] -> index]} {
    dict set tile_index $index [plain [$inst getName]]
  }
}
set broken  {}
set long    {}
set lengths {}
set total   0
foreach port $ports {
  lassign [trace_chain $port] start flops blocks block_flops clocks
  set length [expr {$flops + $block_flops}]
  lappend lengths $length
  incr total $length
  if {$port >= 6 && $port < 26} {
    set expected [list "[dict get $tile_index [expr {($port - 6) / 5}]]/[expr {($port - 6) % 5}]"]
    set clock    core_clk
  } else {
    set expected {}
    set clock    [expr {$port >= 26 ? "fab_clk" : "core_clk"}]
  }
  if {$start ne "scan_in\[$port\]" || $blocks ne $expected || ($flops > 0 && [dict keys $clocks] ne [list $clock])} {
    lappend broken "$port from $start through {$blocks} ($clocks)"
  }
  if {$length > $chain_limit} {
    lappend long "$port ($length)"
  }
}
set top_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr top_flops
  }
}
set all_flops [expr {$top_flops + [llength $tile_insts] * [dict get $facts scan_flops]}]
verdict levels.tile_chains [expr {[llength $tile_faults] == 0}] \
  "[dict size $tile_chains] chains of [lsort -integer -unique [lmap {index chain} $tile_chains {lindex $chain 1}]] flops\
  in the tile, whole from scan_in to scan_out on core_clk[examples $tile_faults]"
verdict levels.scan_chains [expr {[llength $ports] == 28 && [llength $broken] == 0 && [dict size $tile_index] == 4}] \
  "[expr {[llength $ports] - [llength $broken]}] of [llength $ports] chains whole from scan_in to scan_out of the same\
  index, each tile chain through its own tile, each on one clock[examples $broken]"
set range [expr {[llength $lengths] > 0 ? "from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}]
verdict levels.scan_chain_length [expr {[llength $long] == 0 && [llength $lengths] > 0}] \
  "lengths over both levels $range, [llength $long] over $chain_limit[examples $long]"
verdict levels.scan_chain_cover [expr {$total == $all_flops}] \
  "$total flops on the chains, $all_flops scan flops in the top and its [llength $tile_insts] tiles"

# ----------------------------------------------------------------------------
# Routing layers at both levels
# ----------------------------------------------------------------------------

# Signals on M1 to M7 and clock nets above the leaves on M6 and M7 at both
# levels; supply pins on M8 in the tile and on M9 at the top, and the tile's
# view with no signal pin above M7
lassign [dict get $facts layers] tile_signals tile_clocks tile_supply
lassign [level_layers] top_signals top_clocks top_supply
set upper_pins {}
if {$tile_master ne "NULL"} {
  foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer_name [[$box getTechLayer] getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {(!$supply && $layer_name in {M8 M9}) || ($supply && $layer_name ni {M8 M9})} {
          lappend upper_pins "[$mterm getName] on $layer_name"
        }
      }
    }
  }
}
set signal_ok [expr {[regexp {^M[1-7]-M[1-7]$} $tile_signals] && [regexp {^M[1-7]-M7$} $top_signals]
                     && [string match *-M7 $tile_signals]}]
verdict levels.routing_layers [expr {$signal_ok && $tile_clocks eq "M6-M7" && $top_clocks eq "M6-M7"
                                     && $tile_supply eq "M8" && $top_supply eq "M9" && [llength $upper_pins] == 0}] \
  "signals $tile_signals in the tile and $top_signals at the top, clock nets above the leaves $tile_clocks and\
  $top_clocks, supply pins on $tile_supply and $top_supply, [llength $upper_pins] pins of the tile's view\
  on the wrong layers[examples $upper_pins]"

finish
