# ----------------------------------------------------------------------------
# rule_report.tcl  Manufacturability rules on the routed database
# ----------------------------------------------------------------------------

set database $::env(CHECK_DB)
set root     $::env(DESIGN_ROOT)

# Report lines go to the log and, for the hand-off, to CHECK_REPORT if set
set report ""
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
}
proc say {line} {
  global report
  puts $line
  if {$report ne ""} {
    puts $report $line
  }
}

# Rows of signoff/pending, printed beside a verdict of the same key
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(rules\.\w+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed pending
  set note [expr {$name in $pending ? " (listed in signoff/pending)" : ""}]
  if {$ok} {
    incr passed
    say "PASS $name: $detail$note"
  } else {
    incr failed
    say "FAIL $name: $detail$note"
  }
}

proc stop {detail} {
  say "FAIL rule_report: $detail"
  end_report 1
}

proc end_report {status} {
  global report
  if {$report ne ""} {
    close $report
  }
  exit $status
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}

if {![file readable $database]} {
  stop "no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Names as the netlist spells them, without the database's escapes
proc plain {name} {
  string map {\\ ""} $name
}

# Levels of a block built from hardened tiles, by their outlines in the
# block (CHECK_LEVELS, a line each: name and corners in database units).
# Each shape, cell and piece of clock wire then counts with the level that
# it stands in, and the report gives each level's figures beside the block's.
set levels {}
if {[info exists ::env(CHECK_LEVELS)] && $::env(CHECK_LEVELS) ne ""} {
  if {![file readable $::env(CHECK_LEVELS)]} {
    stop "no list of levels $::env(CHECK_LEVELS)"
  }
  set file [open $::env(CHECK_LEVELS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
      close $file
      stop "unreadable level '$line' in $::env(CHECK_LEVELS)"
    }
    lappend levels $line
  }
  close $file
  if {[llength $levels] == 0} {
    stop "no level in $::env(CHECK_LEVELS)"
  }
}
set level_names [concat top [lmap level $levels { lindex $level 0 }]]

proc level_of {x y} {
  global levels
  foreach level $levels {
    lassign $level name x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      return $name
    }
  }
  return top
}

proc by_level {counts} {
  global level_names
  join [lmap name $level_names { format "%s %s" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] }] ", "
}

proc box_text {x_low y_low x_high y_high} {
  format "(%.3f, %.3f)-(%.3f, %.3f)" [um $x_low] [um $y_low] [um $x_high] [um $y_high]
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
say "Rule report on [file tail $database], $routed_nets nets with routed wires"

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Track index 3 modulo 4 of the kit's grid on M6 and M7, across the die. A
# shape counts when its extent across the tracks overlaps the band of the
# layer's width around a reserved centre line. The wires and vias of every
# net, the special wires, the pins and the fill are read. The reservation's
# own obstructions are not shapes.
set reserved [dict create]
foreach layer_name {M6 M7} {
  set layer      [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid       [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop "no track grid on $layer_name"
  }
  set tracks  [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set centers {}
  for {set index 3} {$index < [llength $tracks]} {incr index 4} {
    lappend centers [lindex $tracks $index]
  }
  dict set reserved $layer [list $layer_name $horizontal [expr {[$layer getWidth] / 2}] $centers]
}

# Index among the reserved tracks of the one that a shape's extent across the
# tracks reaches, or -1
proc reserved_hit {centers half low high} {
  set index [expr {[lsearch -sorted -integer -bisect $centers [expr {$low - $half}]] + 1}]
  if {$index < [llength $centers] && [lindex $centers $index] < $high + $half} {
    return $index
  }
  return -1
}

set hits     {}
set examined [dict create M6 0 M7 0]
proc check_shape {layer x_low y_low x_high y_high source owner} {
  global reserved hits examined
  if {![dict exists $reserved $layer]} {
    return
  }
  lassign [dict get $reserved $layer] layer_name horizontal half centers
  dict incr examined $layer_name
  if {$horizontal} {
    set index [reserved_hit $centers $half $y_low $y_high]
  } else {
    set index [reserved_hit $centers $half $x_low $x_high]
  }
  if {$index >= 0} {
    lappend hits [list $layer_name [expr {3 + 4 * $index}] [lindex $centers $index] $source $owner \
      [box_text $x_low $y_low $x_high $y_high] [level_of [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]]
  }
}

# Boxes of a via on M6 and M7, relative to its origin
set via_boxes [dict create]
proc upper_via_boxes {via} {
  global via_boxes reserved
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[dict exists $reserved $layer]} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $name $boxes
  }
  dict get $via_boxes $name
}

proc check_via {via x y source owner} {
  foreach box [upper_via_boxes $via] {
    lassign $box layer x_low y_low x_high y_high
    check_shape $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}] $source $owner
  }
}

# Net wires
set shape_iterator [odb::dbWireShapeItr]
set shape          [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set owner [plain [$net getName]]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[llength [upper_via_boxes $via]] > 0} {
        lassign [$shape getViaXY] x y
        check_via $via $x $y via $owner
      }
    } elseif {[dict exists $reserved [$shape getTechLayer]]} {
      check_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire $owner
    }
  }
}

# Special wires, supplies included
foreach net [$block getNets] {
  set owner [plain [$net getName]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        check_via $via $x $y "special via" $owner
      } else {
        check_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "special wire" $owner
      }
    }
  }
}

# Block pins and fill
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin [plain [$bterm getName]]
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  check_shape [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill ""
}

# Cell views with shapes on M6 or M7 are not placed into the check, so any
# such view in use fails it
set used_masters [dict create]
foreach inst [$block getInsts] {
  dict set used_masters [[$inst getMaster] getName] [$inst getMaster]
}
set upper_masters {}
dict for {name master} $used_masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[dict exists $reserved [$box getTechLayer]]} {
      lappend upper_masters $name
      break
    }
  }
}

# The reservation's own obstructions, for the record
set obstructed [dict create M6 0 M7 0]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![dict exists $reserved $layer]} {
    continue
  }
  lassign [dict get $reserved $layer] layer_name horizontal half centers
  if {$horizontal} {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
  } else {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
  }
  if {$full && [lsearch -sorted -integer -exact $centers $center] >= 0} {
    dict incr obstructed $layer_name
  }
}

say ""
say "Reserved tracks"
set by_layer  [dict create M6 0 M7 0]
set by_source [dict create]
set by_owner  [dict create]
set hit_level [dict create]
foreach hit $hits {
  lassign $hit layer_name track center source owner box level
  dict incr by_layer $layer_name
  dict incr by_source $source
  dict incr by_owner $owner
  dict incr hit_level $level
}
dict for {layer details} $reserved {
  lassign $details layer_name horizontal half centers
  say [format "  %-3s %5d reserved tracks, %5d with their obstruction, %8d shapes read, %d on a reserved track" \
    $layer_name [llength $centers] [dict get $obstructed $layer_name] [dict get $examined $layer_name] \
    [dict get $by_layer $layer_name]]
}
if {[llength $levels] > 0} {
  say "  by level         [by_level $hit_level]"
}
if {[llength $hits] > 0} {
  say "  by kind          $by_source"
  set owners [lsort -stride 2 -index 1 -integer -decreasing [dict get $by_owner]]
  say "  by net           [lrange $owners 0 19]"
  say "  shapes on reserved tracks"
  foreach hit [lrange $hits 0 19] {
    lassign $hit layer_name track center source owner box
    say [format "    %-3s track %5d at %.3f um  %-13s %-32s %s" $layer_name $track [um $center] $source $owner $box]
  }
}
verdict rules.reserved_tracks [expr {[llength $hits] == 0 && $routed_nets > 0 && [llength $upper_masters] == 0}] \
  "[llength $hits] shapes on reserved M6 and M7 tracks ([dict get $by_layer M6] on M6, [dict get $by_layer M7] on M7)\
  in $routed_nets routed nets[expr {$routed_nets == 0 ? ", no net routed" : ""}],\
  [llength $upper_masters] cell views with shapes on M6 or M7[examples $upper_masters]"

# ----------------------------------------------------------------------------
# Padding beside cells of five or more signal pins
# ----------------------------------------------------------------------------

# Masters found as the padding script finds them. The detailed placer adds
# the padding of both cells of a pair, so two padded neighbours need two free
# sites between them and a padded cell needs one beside any other cell, well
# taps and macros included. Filler and decap cells (class CORE SPACER) go
# into the gaps after routing, so they are no neighbours.
set padded [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      dict set padded [$master getName] 1
    }
  }
}

# Row segments by their lower edge
set row_sites    [dict create]
set row_segments [dict create]
set row_height   0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_sites [$box yMin] [[$row getSite] getWidth]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {max($row_height, [$box dy])}]
}
if {[dict size $row_sites] == 0} {
  stop "no placement rows"
}
set row_levels [lsort -integer [dict keys $row_sites]]

# Cells by row; a macro or a taller cell joins every row that it covers
set rows      [dict create]
set fillers   [dict create]
set unplaced  {}
set off_row   {}
set padded_count 0
set padded_level [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fillers [$master getName]
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [plain [$inst getName]]
    continue
  }
  set box  [$inst getBBox]
  set pad  [dict exists $padded [$master getName]]
  set kind [expr {[$master isBlock] ? "macro" : ([$master getType] eq "CORE_WELLTAP" ? "tap" : ($pad ? "padded" : "cell"))}]
  incr padded_count $pad
  if {$pad && [llength $levels] > 0} {
    dict incr padded_level [level_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set entry [list [$box xMin] [$box xMax] $kind [plain [$inst getName]] [$master getName]]
  if {[dict exists $row_sites [$box yMin]] && [$box dy] <= $row_height} {
    dict lappend rows [$box yMin] $entry
    continue
  }
  set covered 0
  foreach level $row_levels {
    if {$level >= [$box yMin] && $level < [$box yMax]} {
      dict lappend rows $level $entry
      set covered 1
    }
  }
  if {!$covered && ![$master isBlock]} {
    lappend off_row [plain [$inst getName]]
  }
}

# Neighbours along each row
set violations {}
set pairs      [dict create]
set least_gap  [dict create]
set row_ends   {}
dict for {level cells} $rows {
  set site [dict get $row_sites $level]
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] -> left_end left_kind left_name left_master
    lassign [lindex $cells $index] right_start -> right_kind right_name right_master
    if {$left_kind ne "padded" && $right_kind ne "padded"} {
      continue
    }
    set required [expr {($left_kind eq "padded") + ($right_kind eq "padded")}]
    set gap [expr {double($right_start - $left_end) / $site}]
    set pair [join [lsort [list $left_kind $right_kind]] -]
    dict incr pairs $pair
    if {![dict exists $least_gap $pair] || $gap < [dict get $least_gap $pair]} {
      dict set least_gap $pair $gap
    }
    if {$gap < $required} {
      lappend violations [list [expr {$gap - $required}] $gap $required $left_name $left_master $right_name \
        $right_master [format "(%.3f, %.3f)" [um $left_end] [um $level]] [level_of $left_end $level]]
    }
  }

  # Padding that passes the end of its row segment, for the record
  set segments [lsort -integer -index 0 [dict get $row_segments $level]]
  set starts   [lmap segment $segments { lindex $segment 0 }]
  foreach cell $cells {
    lassign $cell start end kind name
    if {$kind ne "padded"} {
      continue
    }
    set segment [lindex $segments [lsearch -sorted -integer -bisect $starts $start]]
    if {[llength $segment] == 0 || $start - $site < [lindex $segment 0] || $end + $site > [lindex $segment 1]} {
      lappend row_ends $name
    }
  }
}

say ""
say "Padding"
say [format "  padded masters   %6d with five or more signal pins" [dict size $padded]]
say [format "  padded cells     %6d placed, in %d pairs of neighbours" $padded_count [tcl::mathop::+ 0 {*}[dict values $pairs]]]
foreach pair [lsort [dict keys $pairs]] {
  set required [expr {$pair eq "padded-padded" ? 2 : 1}]
  say [format "  %-16s %6d pairs, least gap %.0f sites, %d needed" $pair [dict get $pairs $pair] \
    [dict get $least_gap $pair] $required]
}
say [format "  row ends         %6d padded cells whose padding passes the end of their row segment" [llength $row_ends]]
say [format "  fill left out    %6d filler and decap cells of %d masters" [tcl::mathop::+ 0 {*}[dict values $fillers]] \
  [dict size $fillers]]
if {[llength $levels] > 0} {
  set violation_level [dict create]
  foreach violation $violations {
    dict incr violation_level [lindex $violation end]
  }
  say "  padded by level  [by_level $padded_level]"
  say "  violations       [by_level $violation_level]"
}
if {[llength $violations] > 0} {
  say "  padding violations, gap and sites needed"
  foreach violation [lrange [lsort -real -index 0 $violations] 0 19] {
    lassign $violation shortfall gap required left_name left_master right_name right_master at
    say [format "    %4.0f of %d  %s (%s) | %s (%s) at %s" $gap $required $left_name $left_master \
      $right_name $right_master $at]
  }
}
verdict rules.padding [expr {[llength $violations] == 0 && [llength $unplaced] == 0 && [llength $off_row] == 0 && $padded_count > 0}] \
  "[llength $violations] padding violations beside $padded_count padded cells, [llength $unplaced] cells\
  unplaced[examples $unplaced], [llength $off_row] cells off the rows[examples $off_row]"

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

# The clock network is traced from every clock input pin (registers, clock
# gates and SRAM macros, as the LEF marks them) up through buffers, inverters
# and clock gates. Its leaves are the nets that reach such a pin directly and
# the trunk is the rest. Vias have no length, so pin-access vias count for
# nothing; short wires for pin access on lower layers do count.
set trunk_layers {M6 M7}
set clock_nets   [dict create]
set leaf_nets    [dict create]
set floating     {}
set clock_pins   0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    incr clock_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend floating "[plain [$inst getName]]/[$mterm getName]"
      continue
    }
    dict set leaf_nets [$net getName] $net
    while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $driver_master]} {
        set net [[$driver_inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $driver_master]} {
        set net [[$driver_inst findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
}
set trunk_nets {}
foreach name [dict keys $clock_nets] {
  if {![dict exists $leaf_nets $name]} {
    lappend trunk_nets $name
  }
}
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
    incr marked
  }
}

# Wire length by layer of a net, and its longest piece off the trunk layers
proc net_lengths {net} {
  global trunk_layers levels
  set lengths  [dict create]
  set longest  {0 "" ""}
  set pieces   {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend pieces [list [[$shape getTechLayer] getName] [$shape getLength] \
          [box_text [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend pieces [list [[$sbox getTechLayer] getName] [$sbox getLength] \
          [box_text [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] \
          [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  set by_level [dict create]
  foreach piece $pieces {
    lassign $piece layer length box x y
    dict incr lengths $layer $length
    if {$layer ni $trunk_layers && $length > [lindex $longest 0]} {
      set longest [list $length $layer $box]
    }
    if {[llength $levels] > 0} {
      set level [level_of $x $y]
      dict incr by_level "$level all" $length
      if {$layer in $trunk_layers} {
        dict incr by_level "$level trunk" $length
      }
    }
  }
  list $lengths $longest [expr {$wire ne "NULL" || [llength [$net getSWires]] > 0}] $by_level
}

set unrouted {}
set totals   [dict create]
set offenders {}
set trunk_level [dict create]
foreach name $trunk_nets {
  set net [dict get $clock_nets $name]
  lassign [net_lengths $net] lengths longest routed by_level
  dict for {key length} $by_level {
    dict incr trunk_level $key $length
  }
  if {!$routed} {
    lappend unrouted [plain $name]
    continue
  }
  set off 0
  dict for {layer length} $lengths {
    dict incr totals $layer $length
    if {$layer ni $trunk_layers} {
      incr off $length
    }
  }
  if {$off > 0} {
    lappend offenders [list $off [plain $name] $lengths $longest]
  }
}
set leaf_totals [dict create]
dict for {name net} $leaf_nets {
  dict for {layer length} [lindex [net_lengths $net] 0] {
    dict incr leaf_totals $layer $length
  }
}

set total    [tcl::mathop::+ 0 {*}[dict values $totals]]
set on_trunk 0
foreach layer $trunk_layers {
  if {[dict exists $totals $layer]} {
    incr on_trunk [dict get $totals $layer]
  }
}
set share [expr {$total > 0 ? 100.0 * $on_trunk / $total : 0.0}]

proc layer_lengths {lengths} {
  if {[dict size $lengths] == 0} {
    return "no wire"
  }
  set text {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend text [format "%s %.2f" $layer [um [dict get $lengths $layer]]]
  }
  join $text ", "
}

say ""
say "Clock trunk layers"
say [format "  clock nets       %6d traced from %d clock pins, %d leaves, %d trunk; %d other nets marked clock" \
  [dict size $clock_nets] $clock_pins [dict size $leaf_nets] [llength $trunk_nets] $marked]
say [format "  trunk length     %10.2f um, %.2f um on M6 and M7" [um $total] [um $on_trunk]]
say "  trunk by layer   [layer_lengths $totals] (um)"
if {[llength $levels] > 0} {
  set shares {}
  foreach name $level_names {
    set all   [expr {[dict exists $trunk_level "$name all"] ? [dict get $trunk_level "$name all"] : 0}]
    set upper [expr {[dict exists $trunk_level "$name trunk"] ? [dict get $trunk_level "$name trunk"] : 0}]
    lappend shares [format "%s %.2f um (%s on M6 and M7)" $name [um $all] \
      [expr {$all > 0 ? [format "%.2f%%" [expr {100.0 * $upper / $all}]] : "none"}]]
  }
  say "  trunk by level   [join $shares {, }]"
}
say "  leaves by layer  [layer_lengths $leaf_totals] (um)"
if {[llength $offenders] > 0} {
  say "  trunk nets off M6 and M7, length off, by layer, longest piece off"
  foreach offender [lrange [lsort -integer -decreasing -index 0 $offenders] 0 9] {
    lassign $offender off name lengths longest
    lassign $longest length layer box
    say [format "    %9.2f um  %-36s %s; %s %.2f um at %s" [um $off] $name [layer_lengths $lengths] \
      $layer [um $length] $box]
  }
}
verdict rules.trunk_layers [expr {$total > 0 && $share >= 95.0 && [llength $unrouted] == 0 && [llength $floating] == 0}] \
  [format "%.2f%% of %.2f um of clock trunk on M6 and M7 against 95%%, %d of %d trunk nets unrouted%s,\
  %d clock pins on no net%s" $share [um $total] [llength $unrouted] [llength $trunk_nets] [examples $unrouted] \
  [llength $floating] [examples $floating]]

# ----------------------------------------------------------------------------
# Abstract view for the chip
# ----------------------------------------------------------------------------

# The hand-off's abstract LEF (CHECK_LEF) against this database's track
# grid, on whose reserved tracks the chip routes its test and control nets.
# A reserved track is obstructed when a shape of the LEF on its layer, pin or
# obstruction, comes within half a wire and the spacing that the rules ask of
# that shape from its centre line, anywhere along the outline. Any other
# track is left open where no shape covers its wire, at any point along the
# outline. The spacing is that of the obstruction's design rule width where
# the LEF gives one, else that of the shape's own width.
proc read_abstract {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {#[^\n]*} $text "" text
  set tokens [regexp -all -inline {[^\s;]+|;} $text]

  set abstract [dict create macro "" size {} origin {0 0} shapes {} pins {}]
  set pin     ""
  set section ""
  set layer   ""
  set rule_width 0
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    set next  [lindex $tokens [expr {$index + 1}]]
    switch -- $token {
      MACRO {
        dict set abstract macro $next
        incr index 2
        continue
      }
      PIN {
        set pin $next
        dict set abstract pins $pin use SIGNAL
        incr index 2
        continue
      }
      PORT -
      OBS {
        set section $token
        set layer ""
        incr index
        continue
      }
      END {
        if {$next ne "" && ($next eq $pin || $next eq [dict get $abstract macro] || $next in {UNITS LIBRARY})} {
          if {$next eq $pin} {
            set pin ""
          }
          incr index 2
        } else {
          set section ""
          incr index
        }
        continue
      }
    }

    set statement {}
    while {$index < [llength $tokens] && [lindex $tokens $index] ne ";"} {
      lappend statement [lindex $tokens $index]
      incr index
    }
    incr index
    switch -- [lindex $statement 0] {
      SIZE {
        dict set abstract size [list [lindex $statement 1] [lindex $statement 3]]
      }
      ORIGIN {
        dict set abstract origin [lrange $statement 1 2]
      }
      USE {
        if {$pin ne ""} {
          dict set abstract pins $pin use [lindex $statement 1]
        }
      }
      LAYER {
        set layer [lindex $statement 1]
        set at [lsearch $statement DESIGNRULEWIDTH]
        set rule_width [expr {$at >= 0 ? [lindex $statement [expr {$at + 1}]] : 0}]
      }
      RECT {
        if {$section eq "" || $layer eq ""} {
          error "RECT outside a PORT or OBS layer in $path"
        }
        set numbers [lrange $statement end-3 end]
        foreach number $numbers {
          if {![string is double -strict $number]} {
            error "unreadable RECT '$statement' in $path"
          }
        }
        dict lappend abstract shapes [list $layer $section $pin $rule_width {*}$numbers]
      }
      POLYGON -
      VIA {
        error "[lindex $statement 0] in $path, which this check does not read"
      }
    }
  }
  return $abstract
}

say ""
say "Abstract view"
if {![info exists ::env(CHECK_LEF)] || $::env(CHECK_LEF) eq ""} {
  say "  not checked: no abstract given (CHECK_LEF)"
} else {
  set lef_path $::env(CHECK_LEF)
  if {![file readable $lef_path]} {
    stop "no abstract $lef_path"
  }
  if {[catch {read_abstract $lef_path} abstract]} {
    stop $abstract
  }
  set die_size [list [um [$die dx]] [um [$die dy]]]
  if {[dict get $abstract macro] ne [$block getName] || [llength [dict get $abstract size]] != 2 \
      || abs([lindex [dict get $abstract size] 0] - [lindex $die_size 0]) > 0.0005 \
      || abs([lindex [dict get $abstract size] 1] - [lindex $die_size 1]) > 0.0005 \
      || [lindex [dict get $abstract origin] 0] != 0 || [lindex [dict get $abstract origin] 1] != 0} {
    stop "abstract macro [dict get $abstract macro], size [dict get $abstract size], origin\
      [dict get $abstract origin] against [$block getName] of [lindex $die_size 0] by [lindex $die_size 1] um at 0 0"
  }

  # Shapes by layer in database units, placed at the die
  set abstract_shapes [dict create]
  set layer_count     [dict create]
  foreach shape [dict get $abstract shapes] {
    lassign $shape layer_name section pin rule_width x_low y_low x_high y_high
    set box [list [expr {round($x_low * $dbu) + [$die xMin]}] [expr {round($y_low * $dbu) + [$die yMin]}] \
      [expr {round($x_high * $dbu) + [$die xMin]}] [expr {round($y_high * $dbu) + [$die yMin]}]]
    dict lappend abstract_shapes $layer_name [list $section $pin [expr {round($rule_width * $dbu)}] {*}$box]
    dict incr layer_count "$layer_name $section"
  }

  set tracks_obstructed 0
  set tracks_open       0
  set track_examples    {}
  foreach layer_name {M6 M7} {
    set layer      [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid       [$block findTrackGrid $layer]
    set tracks     [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half       [expr {[$layer getWidth] / 2}]
    set along_low  [expr {$horizontal ? [$die xMin] : [$die yMin]}]
    set along_high [expr {$horizontal ? [$die xMax] : [$die yMax]}]

    set covers     [dict create]
    set obstructed [dict create]
    set shapes     [expr {[dict exists $abstract_shapes $layer_name] ? [dict get $abstract_shapes $layer_name] : {}}]
    foreach shape $shapes {
      lassign $shape section pin rule_width x_low y_low x_high y_high
      if {$horizontal} {
        lassign [list $y_low $y_high $x_low $x_high] across_low across_high shape_low shape_high
      } else {
        lassign [list $x_low $x_high $y_low $y_high] across_low across_high shape_low shape_high
      }
      set shape_width [expr {$rule_width > 0 ? $rule_width : $across_high - $across_low}]
      set spacing     [$layer getSpacing $shape_width [expr {$shape_high - $shape_low}]]

      # Tracks whose wire the shape covers
      set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across_low - $half}]] + 1}]
      for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] - $half < $across_high} {incr index} {
        dict lappend covers $index [list $shape_low $shape_high]
      }

      # Reserved tracks that it comes too near
      set reach [expr {$half + $spacing}]
      set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across_low - $reach}]] + 1}]
      for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] - $reach < $across_high} {incr index} {
        if {$index % 4 == 3 && $shape_low < $along_high && $shape_high > $along_low} {
          dict set obstructed $index [list $section $pin [box_text $x_low $y_low $x_high $y_high]]
        }
      }
    }

    set open {}
    for {set index 0} {$index < [llength $tracks]} {incr index} {
      if {$index % 4 == 3} {
        continue
      }
      set from $along_low
      if {[dict exists $covers $index]} {
        foreach piece [lsort -integer -index 0 [dict get $covers $index]] {
          lassign $piece piece_low piece_high
          if {$piece_low > $from} {
            break
          }
          set from [expr {max($from, $piece_high)}]
        }
      }
      if {$from < $along_high} {
        lappend open [list $index [lindex $tracks $index] $from]
      }
    }

    set reserved_count [expr {[llength $tracks] / 4}]
    set obstruction_count [expr {[dict exists $layer_count "$layer_name OBS"] ? [dict get $layer_count "$layer_name OBS"] : 0}]
    set pin_count [expr {[dict exists $layer_count "$layer_name PORT"] ? [dict get $layer_count "$layer_name PORT"] : 0}]
    say [format "  %-3s %5d tracks, %5d reserved, %5d obstructions, %d pin shapes: %d reserved tracks obstructed, %d other tracks open" \
      $layer_name [llength $tracks] $reserved_count $obstruction_count $pin_count [dict size $obstructed] [llength $open]]
    dict for {index detail} $obstructed {
      lassign $detail section pin box
      lappend track_examples [format "%s reserved track %d at %.3f um obstructed by %s%s %s" $layer_name $index \
        [um [lindex $tracks $index]] [expr {$section eq "OBS" ? "an obstruction" : "pin"}] \
        [expr {$pin eq "" ? "" : " $pin"}] $box]
    }
    foreach item $open {
      lassign $item index center from
      lappend track_examples [format "%s track %d at %.3f um open from %.3f um" $layer_name $index [um $center] [um $from]]
    }
    incr tracks_obstructed [dict size $obstructed]
    incr tracks_open [llength $open]
  }
  foreach example [lrange $track_examples 0 19] {
    say "    $example"
  }
  verdict rules.abstract_tracks [expr {$tracks_obstructed == 0 && $tracks_open == 0}] \
    "[file tail $lef_path]: $tracks_obstructed reserved M6 and M7 tracks obstructed, $tracks_open other M6 and M7 tracks open"

  # M1 to M5 closed, M8 and M9 for the supplies alone
  set faults {}
  foreach layer_name {M1 M2 M3 M4 M5} {
    if {![dict exists $layer_count "$layer_name OBS"]} {
      lappend faults "no obstruction on $layer_name"
    }
  }
  foreach layer_name {M8 M9} {
    if {[dict exists $layer_count "$layer_name OBS"]} {
      lappend faults "[dict get $layer_count "$layer_name OBS"] obstructions on $layer_name"
    }
    if {[dict exists $abstract_shapes $layer_name]} {
      foreach shape [dict get $abstract_shapes $layer_name] {
        lassign $shape section pin
        if {$section eq "PORT" && [dict get $abstract pins $pin use] ni {POWER GROUND}} {
          lappend faults "signal pin $pin on $layer_name"
        }
      }
    }
  }
  foreach layer_name {M1 M2 M3 M4 M5 M8 M9} {
    set counts {}
    foreach section {OBS PORT} {
      lappend counts [expr {[dict exists $layer_count "$layer_name $section"] ? [dict get $layer_count "$layer_name $section"] : 0}]
    }
    say [format "  %-3s %5d obstructions, %5d pin shapes" $layer_name {*}$counts]
  }
  verdict rules.abstract_layers [expr {[llength $faults] == 0}] \
    "[llength $faults] faults, M1 to M5 obstructed and M8 and M9 for supply pins only[examples $faults]"
}

say ""
say "$passed passed, $failed failed"
end_report [expr {$failed > 0}]
