# ----------------------------------------------------------------------------
# abstract_tracks.tcl  Reserved and shared tracks in a block's abstract
# ----------------------------------------------------------------------------

# Rule report section on a hardened block's abstract. The chip routes its
# test and control nets on every fourth M6 and M7 track (index 3 modulo 4 of
# the kit's grid), and the level above routes on its share of M6 and M7 over
# the block, so the abstract must leave both open wherever the block is
# placed, in R0 and in MX. The block's other tracks must stay closed.

set lef_path    $::env(ABSTRACT_LEF)
set tech_path   $::env(ABSTRACT_TECH_LEF)
set tracks_path $::env(ABSTRACT_TRACKS)
set config_path $::env(ABSTRACT_CONFIG)

# Report lines go to the log and to ABSTRACT_REPORT
file mkdir [file dirname $::env(ABSTRACT_REPORT)]
set report [open $::env(ABSTRACT_REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "PASS $name: $detail"
  } else {
    incr failed
    say "FAIL $name: $detail"
  }
}

proc stop {detail} {
  global report
  say "FAIL rules.abstract_tracks: $detail"
  say "0 passed, 1 failed"
  close $report
  exit 1
}

foreach path [list $lef_path $tech_path $tracks_path $config_path] {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

# ----------------------------------------------------------------------------
# The block, the grid and the rule of the share
# ----------------------------------------------------------------------------

read_lef -tech $tech_path
read_lef -library $lef_path
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate isBlock]} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  stop "no block in $lef_path"
}
set width  [$master getWidth]
set height [$master getHeight]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Track grid of the kit: offset and pitch across each layer's direction
set grid [dict create]
set file [open $tracks_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*make_tracks\s+(M6|M7)\s+(.*)$} $line -> layer_name options]} {
    dict set grid $layer_name $options
  }
}
close $file

# Track centres across the layer from the block's origin, as the flow makes
# them: the first at the offset, then every pitch within the outline
proc track_centers {layer_name} {
  global grid tech width height dbu
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || ![dict exists $grid $layer_name]} {
    stop "no $layer_name in the technology or in the kit's track grid"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set options    [dict get $grid $layer_name]
  set axis       [expr {$horizontal ? "y" : "x"}]
  if {![dict exists $options -${axis}_offset] || ![dict exists $options -${axis}_pitch]} {
    stop "no $axis offset or pitch for $layer_name in the kit's track grid"
  }
  set offset [expr {round([dict get $options -${axis}_offset] * $dbu)}]
  set pitch  [expr {round([dict get $options -${axis}_pitch] * $dbu)}]
  set size   [expr {$horizontal ? $height : $width}]
  set centers {}
  for {set center $offset} {$center <= $size} {incr center $pitch} {
    lappend centers $center
  }
  list $horizontal $centers
}

# The level above's share, from the block's layout settings, by track index
# of the block's own grid: a band of M6 tracks (TOP_SHARE_TRACKS, first and
# last index) with M7 over the same height, one index of each four-track
# period (TOP_SHARE_INDEX), or a list of residues (TOP_SHARE_RESIDUES) modulo
# 8 or modulo TOP_SHARE_MODULUS, each on both layers
set settings [dict create]
set modulus  8
set file [open $config_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(TOP_SHARE_TRACKS|TOP_SHARE_INDEX|TOP_SHARE_RESIDUES)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  } elseif {[regexp {^\s*(?:export\s+)?TOP_SHARE_MODULUS\s*[?:]?=\s*(.*?)\s*$} $line -> value]} {
    if {![regexp {^\d+$} $value] || $value == 0 || $value % 4 != 0} {
      close $file
      stop "TOP_SHARE_MODULUS '$value' is not a multiple of the four-track period"
    }
    set modulus $value
  }
}
close $file

lassign [track_centers M6] m6_horizontal m6_centers
if {[dict size $settings] != 1} {
  stop "rule of the share not read: [dict size $settings] of TOP_SHARE_TRACKS, TOP_SHARE_INDEX and\
    TOP_SHARE_RESIDUES set in $config_path"
}
lassign [dict keys $settings] setting
set share [dict get $settings $setting]
set rule  ""
if {$setting eq "TOP_SHARE_TRACKS" && [regexp {^(\d+)\s+(\d+)$} $share -> band_first band_last]} {
  if {$band_first > $band_last || $band_last >= [llength $m6_centers]} {
    stop "band of M6 tracks $band_first to $band_last beyond the block's [llength $m6_centers] tracks"
  }
  set rule band
  set rule_text "M6 tracks $band_first to $band_last and M7 over them"
} elseif {$setting eq "TOP_SHARE_INDEX" && [regexp {^\d+$} $share]} {
  set rule      period
  set modulus   4
  set residues  [list $share]
  set rule_text "index $share of each four-track period on M6 and M7"
} elseif {$setting eq "TOP_SHARE_RESIDUES" && [regexp {^\d+(\s+\d+)*$} $share]} {
  set rule      period
  set residues  $share
  set rule_text "tracks of index [join $share {, }] modulo $modulus on M6 and M7"
}
if {$rule eq ""} {
  stop "rule of the share not read: $setting '$share' in $config_path"
}
if {$rule eq "period"} {
  foreach residue $residues {
    if {$residue >= $modulus || $residue % 4 == 3} {
      stop "residue $residue modulo $modulus of the share is not an unreserved track of the period"
    }
  }
}

# ----------------------------------------------------------------------------
# Shapes of the abstract
# ----------------------------------------------------------------------------

# Obstructions and pin shapes on M6 and M7, as {kind owner rule_width box}
set shapes [dict create M6 {} M7 {}]
foreach box [$master getObstructions] {
  set layer_name [[$box getTechLayer] getName]
  if {[dict exists $shapes $layer_name]} {
    dict lappend shapes $layer_name [list obstruction "" [$box getDesignRuleWidth] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer_name]} {
        dict lappend shapes $layer_name [list pin [$mterm getName] 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tracks by owner, in R0 and in MX
# ----------------------------------------------------------------------------

# The block stands on a multiple of four pitches of the level's grid, so in
# R0 the level's tracks are the block's own, and in MX the level's track at
# height y over the block's origin meets the block at height - y. The
# reservation is the level's grid, index 3 modulo 4; the share is the block's,
# so in MX the level above has the mirror images of the block's share tracks.
say "Abstract tracks of [$master getName], [um $width] x [um $height] um, [file tail $lef_path]"
say "  share of the level above: $rule_text ($setting $share)"

set off_grid_tracks [dict create]
set reserved_hits   [dict create]
set share_hits      [dict create]
set own_open        [dict create]
set examples        {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lassign [track_centers $layer_name] horizontal centers
  set half        [expr {[$layer getWidth] / 2}]
  set along_size  [expr {$horizontal ? $width : $height}]
  set across_size [expr {$horizontal ? $height : $width}]

  # The band across the tracks of M6 holds the wires of its tracks. Along M7
  # it reaches from the wire of the M6 track below it to that of the track
  # above it, the room that the level above has over the band.
  set band {}
  set m7_band {}
  if {$rule eq "band"} {
    set m6_half [expr {[[$tech findLayer M6] getWidth] / 2}]
    set band [list [expr {[lindex $m6_centers $band_first] - $m6_half}] [expr {[lindex $m6_centers $band_last] + $m6_half}]]
    set m7_band [list [expr {$band_first > 0 ? [lindex $m6_centers [expr {$band_first - 1}]] + $m6_half : 0}] \
      [expr {$band_last < [llength $m6_centers] - 1 ? [lindex $m6_centers [expr {$band_last + 1}]] - $m6_half : $height}]]
  }

  foreach orientation {R0 MX} {
    set mirror [expr {$orientation eq "MX" && $horizontal}]

    # Each track of the level over the block, with its owner: reserved, the
    # level above's, or the block's own. A mirrored track must meet a track
    # of the block's grid.
    set tracks {}
    set off_grid 0
    set first_center [lindex $centers 0]
    set pitch        [expr {[lindex $centers 1] - $first_center}]
    for {set index 0} {$index < [llength $centers]} {incr index} {
      set center [lindex $centers $index]
      set local  [expr {$mirror ? $across_size - $center : $center}]
      if {$local - $half < 0 || $local + $half > $across_size} {
        continue
      }
      if {($local - $first_center) % $pitch != 0} {
        incr off_grid
        set block_index -1
      } else {
        set block_index [expr {($local - $first_center) / $pitch}]
      }
      if {$index % 4 == 3} {
        set owner reserved
      } elseif {$rule eq "period" && $block_index >= 0 && ($block_index % $modulus) in $residues} {
        set owner share
      } elseif {$rule eq "band" && $horizontal} {
        set band_low  [expr {$mirror ? $across_size - [lindex $band 1] : [lindex $band 0]}]
        set band_high [expr {$mirror ? $across_size - [lindex $band 0] : [lindex $band 1]}]
        set owner [expr {$local - $half >= $band_low && $local + $half <= $band_high ? "share" : "own"}]
      } else {
        set owner own
      }
      lappend tracks [list $index $local $owner]
    }

    # Along M7 the band is the level above's, in the block's coordinates
    set along_share {}
    if {$rule eq "band" && !$horizontal} {
      set along_share [expr {$orientation eq "MX" ? [list [expr {$height - [lindex $m7_band 1]}] [expr {$height - [lindex $m7_band 0]}]] \
        : $m7_band}]
    }

    # Shapes that reach a track's wire with the spacing that the layer asks
    # of them, and the stretches of the wire that they cover; a pin covers
    # its track out to the spacing around it, where the obstruction opens
    set tracks    [lsort -integer -index 1 $tracks]
    set positions [lmap track $tracks { lindex $track 1 }]
    set reaching  [dict create]
    set covering  [dict create]
    foreach shape [dict get $shapes $layer_name] {
      lassign $shape kind name rule_width x_low y_low x_high y_high
      if {$horizontal} {
        lassign [list $y_low $y_high $x_low $x_high] across_low across_high along_low along_high
      } else {
        lassign [list $x_low $x_high $y_low $y_high] across_low across_high along_low along_high
      }
      set shape_width [expr {$rule_width > 0 ? $rule_width : $across_high - $across_low}]
      set spacing     [$layer getSpacing $shape_width [expr {$along_high - $along_low}]]
      set reach       [expr {$half + $spacing}]
      set first [expr {[lsearch -sorted -integer -bisect $positions [expr {$across_low - $reach}]] + 1}]
      for {set at $first} {$at < [llength $positions] && [lindex $positions $at] < $across_high + $reach} {incr at} {
        if {[lindex $positions $at] > $across_low - $reach} {
          dict lappend reaching $at [list $kind $name $along_low $along_high]
        }
      }
      set extend [expr {$kind eq "pin" ? [$layer getSpacing] : 0}]
      set first [expr {[lsearch -sorted -integer -bisect $positions [expr {$across_low - $half}]] + 1}]
      for {set at $first} {$at < [llength $positions] && [lindex $positions $at] < $across_high + $half} {incr at} {
        if {[lindex $positions $at] > $across_low - $half} {
          dict lappend covering $at [list [expr {$along_low - $extend}] [expr {$along_high + $extend}]]
        }
      }
    }

    set counts [dict create reserved 0 share 0 own 0]
    set hit_reserved 0
    set hit_share    0
    set open_own     0
    for {set at 0} {$at < [llength $tracks]} {incr at} {
      lassign [lindex $tracks $at] index local owner
      dict incr counts $owner
      set near   [expr {[dict exists $reaching $at] ? [dict get $reaching $at] : {}}]
      set pieces [expr {[dict exists $covering $at] ? [dict get $covering $at] : {}}]

      if {$owner ne "own"} {
        foreach piece $near {
          lassign $piece kind name along_low along_high
          if {$along_low < $along_size && $along_high > 0} {
            if {$owner eq "reserved"} {
              incr hit_reserved
            } else {
              incr hit_share
            }
            lappend examples [format "%s %s %s track %d at %s um obstructed by %s %s" $orientation $layer_name \
              [expr {$owner eq "reserved" ? "reserved" : "shared"}] $index [um $local] $kind $name]
            break
          }
        }
        continue
      }

      # Along M7 in a band rule, a track of the block belongs to the level
      # above over the band, which must stay open there and closed elsewhere
      set stretches [list [list 0 $along_size]]
      if {[llength $along_share] == 2} {
        lassign $along_share share_low share_high
        foreach piece $near {
          lassign $piece kind name along_low along_high
          if {$along_low < $share_high && $along_high > $share_low} {
            incr hit_share
            lappend examples [format "%s %s track %d at %s um obstructed over the band by %s %s" $orientation \
              $layer_name $index [um $local] $kind $name]
            break
          }
        }
        set stretches [list [list 0 $share_low] [list $share_high $along_size]]
      }
      foreach stretch $stretches {
        lassign $stretch from to
        foreach piece [lsort -integer -index 0 $pieces] {
          lassign $piece piece_low piece_high
          if {$piece_low > $from} {
            break
          }
          set from [expr {max($from, $piece_high)}]
        }
        if {$from < $to} {
          incr open_own
          lappend examples [format "%s %s own track %d at %s um open from %s um" $orientation $layer_name \
            $index [um $local] [um $from]]
          break
        }
      }
    }
    dict incr off_grid_tracks $orientation $off_grid
    dict incr reserved_hits $orientation $hit_reserved
    dict incr share_hits $orientation $hit_share
    dict incr own_open $orientation $open_own
    say [format "  %-3s %s  %5d reserved tracks, %5d obstructed; %5d shared tracks, %5d obstructed; %5d own tracks%s, %5d open" \
      $layer_name $orientation [dict get $counts reserved] $hit_reserved [dict get $counts share] $hit_share \
      [dict get $counts own] [expr {[llength $along_share] == 2 ? " shared over the band" : ""}] $open_own]
  }
}
foreach example [lrange $examples 0 19] {
  say "    $example"
}

set grid_text     {}
set reserved_text {}
set share_text    {}
set own_text      {}
foreach orientation {R0 MX} {
  lappend grid_text "[dict get $off_grid_tracks $orientation] in $orientation"
  lappend reserved_text "[dict get $reserved_hits $orientation] in $orientation"
  lappend share_text "[dict get $share_hits $orientation] in $orientation"
  lappend own_text "[dict get $own_open $orientation] in $orientation"
}
verdict rules.abstract_grid [expr {[tcl::mathop::+ {*}[dict values $off_grid_tracks]] == 0}] \
  "M6 and M7 tracks of the level that meet no track of the block's grid: [join $grid_text {, }]"
verdict rules.abstract_reserved_tracks [expr {[tcl::mathop::+ {*}[dict values $reserved_hits]] == 0}] \
  "reserved M6 and M7 tracks obstructed: [join $reserved_text {, }]"
verdict rules.abstract_share_tracks [expr {[tcl::mathop::+ {*}[dict values $share_hits]] == 0}] \
  "tracks of the level above obstructed: [join $share_text {, }]"
verdict rules.abstract_own_tracks [expr {[tcl::mathop::+ {*}[dict values $own_open]] == 0}] \
  "tracks of the block left open: [join $own_text {, }]"

say "$passed passed, $failed failed"
close $report
exit [expr {$failed > 0}]
