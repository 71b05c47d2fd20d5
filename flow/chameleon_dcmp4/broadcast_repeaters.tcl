# ----------------------------------------------------------------------------
# broadcast_repeaters.tcl  The parser's broadcast bits to the east tiles
# ----------------------------------------------------------------------------

# The parser drives its input buffer writes and its chunk descriptors to all
# four tiles at once: about 300 bits, each a net with one pin on each tile's
# west edge. The parser stands in the west band, so the west tiles' pins lie
# beside it and the east tiles' pins 277 um further east, at the same heights,
# across a west tile. The top can place no cell over a tile, and the buffer
# trees that placement and its repairs build for such a net follow its
# Steiner tree: one run took the branch to both east tiles over tile 0, where
# no repeater can stand, and then down the middle column through twelve
# repeaters to tile 3, 35 ps short. After global placement each such bit is
# therefore taken back to its driver, and its east branch gets two
# repeaters at one height inside the channel between the rows: one at the
# west band's east edge and a hub in the middle column, which drives both
# east tiles' pins up and down the column. Every wire of the bit then runs
# where repeaters can stand, and the M6 share over the west tiles is left to
# the bits that pass through. The repeaters are dont_touch, so that the
# repairs keep them; the nets between them are left to the repairs. The
# flow sources this inside a procedure, after buffer_trees.tcl, whose
# procedures it uses.
global block db
set block    [ord::get_db_block]
set db       [ord::get_db]
set geometry [top_geometry $block]
set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
set reach    [top_dbu $block 1.0]
set width    [$repeater getWidth]

lassign [dict get $geometry channel] channel_low channel_high
lassign [dict get $geometry middle_column] column_low column_high
set west_x [expr {[dict get $geometry west_x] - $reach - $width}]
set hub_x  [expr {($column_low + $column_high - $width) / 2}]

# The tiles by generate index: 0 and 1 west, 2 and 3 east
set tiles {}
foreach index {0 1 2 3} {
  set tile [$block findInst "g_decoder\[$index\].u_decoder"]
  if {$tile eq "NULL"} {
    utl::error FLW 975 "No decoder tile $index"
  }
  lappend tiles $tile
}

# Pins that other trees or the clock tree serve
set skipped_pins {core_clk core_rst core_rst_n scan_en scan_mode}

proc broadcast_is_buffer {inst} {
  expr {![$inst isDoNotTouch] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

# The bits: each east-north tile pin, traced back through buffers to the net
# of the first driver that is no buffer, whose loads behind buffers and
# inverters hold the same pin of every tile, all in the same polarity
set bits {}
set passed 0
foreach iterm [[lindex $tiles 2] getITerms] {
  set pin_name [[$iterm getMTerm] getName]
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
      || [regsub {\[.*} $pin_name {}] in $skipped_pins || [string match scan_* $pin_name]} {
    continue
  }
  set root [$iterm getNet]
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![broadcast_is_buffer [$driver getInst]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {[$root getFirstOutput] eq "NULL" || [llength [$root getBTerms]] > 0} {
    incr passed
    continue
  }
  set fanout [tree_fanout_of $root]
  if {[llength $fanout] == 0} {
    incr passed
    continue
  }
  lassign $fanout loads repeaters inner_nets
  set tile_pins {}
  set parity_of {}
  foreach parity {0 1} {
    foreach load [dict get $loads $parity] {
      set inst [$load getInst]
      set index [lsearch -exact $tiles $inst]
      if {$index >= 0 && [[$load getMTerm] getName] eq $pin_name} {
        dict set tile_pins $index $load
        lappend parity_of $parity
      }
    }
  }
  if {[dict size $tile_pins] != 4 || [llength [lsort -unique $parity_of]] != 1
      || [llength [dict get $loads 1]] > 0} {
    incr passed
    continue
  }
  lappend bits [list $pin_name $root $tile_pins $loads $repeaters $inner_nets]
}

# One height in the channel for each bit, in the order of the east-north
# pins from north to south, spread evenly over the channel's rows
set ordered {}
foreach bit $bits {
  lassign [[dict get [lindex $bit 2] 2] getAvgXY] found x y
  lappend ordered [list $y $bit]
}
set ordered [lsort -integer -decreasing -index 0 $ordered]
set count   [llength $ordered]
set row     [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row [expr {($channel_low + $row - 1) / $row * $row}]
set rows    [expr {($channel_high - $first_row) / $row - 1}]
if {$count > 0 && $rows < 1} {
  utl::error FLW 976 "The channel holds no row for the broadcast repeaters"
}

set removed 0
set index   0
foreach entry $ordered {
  lassign [lindex $entry 1] pin_name root tile_pins loads repeaters inner_nets

  # Back to the driver
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach inner $inner_nets {
    odb::dbNet_destroy $inner
  }
  incr removed [llength $repeaters]
  foreach load [dict get $loads 0] {
    $load connect $root
  }

  # The east branch: west repeater, span along the channel, hub, east pins
  set y [expr {$first_row + (($rows - 1 - ($index * $rows / max($count, 1))) * $row)}]
  set name [regsub -all {[^A-Za-z0-9_]} $pin_name _]
  set west [odb::dbInst_create $block $repeater "broadcast_${name}_west"]
  set span [odb::dbNet_create $block "broadcast_${name}_span"]
  set hub  [odb::dbInst_create $block $repeater "broadcast_${name}_hub"]
  set east [odb::dbNet_create $block "broadcast_${name}_east"]
  [$west findITerm A] connect $root
  [$west findITerm Y] connect $span
  [$hub findITerm A] connect $span
  [$hub findITerm Y] connect $east
  foreach tile_index {2 3} {
    set load [dict get $tile_pins $tile_index]
    $load disconnect
    $load connect $east
  }
  $west setLocation $west_x $y
  $hub setLocation $hub_x $y
  foreach inst [list $west $hub] {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  incr index
}
puts "Broadcast repeaters: $count bits to the east tiles through the channel, $removed repeaters removed, $passed pins passed over"

# Supply pins of the new cells
global_connect
