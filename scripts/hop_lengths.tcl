# ----------------------------------------------------------------------------
# hop_lengths.tcl  Global-route length of long nets against their spans
# ----------------------------------------------------------------------------

# Reads HOP_DB after global routing and writes HOP_REPORT: for every net
# whose pins span at least HOP_MIN_SPAN um, the length of its global route
# (gcells crossed in the plane, times the gcell pitch) against its
# half-perimeter span. Hops are the nets that touch a hardened block's pin
# and those spanning HOP_LONG_SPAN um or more, which cross a tile. The run
# fails on a net without guides and, with HOP_LIMIT set, on a hop whose route
# exceeds HOP_LIMIT times its span.
read_db $::env(HOP_DB)
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set min_span [expr {$::env(HOP_MIN_SPAN) * $dbu}]
set long_span [expr {$::env(HOP_LONG_SPAN) * $dbu}]
set limit    [expr {[info exists ::env(HOP_LIMIT)] ? $::env(HOP_LIMIT) : 0}]

set grid    [$block getGCellGrid]
set x_lines [$grid getGridX]
set y_lines [$grid getGridY]
set pitch   [expr {[lindex $x_lines 1] - [lindex $x_lines 0]}]

proc line_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Pin positions of a net, block pins by their instance's pin shapes
proc net_points {net} {
  set points {}
  set block_pin 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set block_pin 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $points $block_pin
}

# Statistics
set report   [open $::env(HOP_REPORT) w]
set rows     {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  lassign [net_points $net] points block_pin
  if {[llength $points] < 4} {
    continue
  }
  set x_values [lmap {x y} $points { set x }]
  set y_values [lmap {x y} $points { set y }]
  set span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] + \
                  [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {$span < $min_span} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    incr unrouted
    puts $report [format "no guides  %s" [$net getName]]
    continue
  }
  set cells [dict create]
  foreach guide $guides {
    set box [$guide getBox]
    set x_low  [line_index $x_lines [expr {[$box xMin] + 1}]]
    set x_high [line_index $x_lines [expr {[$box xMax] - 1}]]
    set y_low  [line_index $y_lines [expr {[$box yMin] + 1}]]
    set y_high [line_index $y_lines [expr {[$box yMax] - 1}]]
    for {set i $x_low} {$i <= $x_high} {incr i} {
      for {set j $y_low} {$j <= $y_high} {incr j} {
        dict set cells "$i,$j" 1
      }
    }
  }
  set length [expr {([dict size $cells] - 1) * $pitch}]
  set ratio  [expr {double($length) / $span}]
  set is_hop [expr {$block_pin || $span >= $long_span}]
  lappend rows [list [$net getName] $is_hop [expr {double($span) / $dbu}] [expr {double($length) / $dbu}] $ratio]
}

set hops      [lsearch -all -inline -index 1 $rows 1]
set others    [lsearch -all -inline -index 1 $rows 0]
set over      0
set worst     0.0
puts $report [format "%-60s %-5s %9s %9s %6s" net kind span_um route_um ratio]
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row name is_hop span length ratio
  puts $report [format "%-60s %-5s %9.1f %9.1f %6.2f" $name [expr {$is_hop ? "hop" : "top"}] $span $length $ratio]
  if {$is_hop} {
    set worst [expr {max($worst, $ratio)}]
    if {$limit > 0 && $ratio > $limit} {
      incr over
    }
  }
}
close $report

set gcell [expr {double($pitch) / $dbu}]
puts [format "Hops: %d nets across a block edge spanning %.0f um or more, or crossing a tile, worst route %.2f times the span, %d over %s (gcell %.2f um)" \
  [llength $hops] $::env(HOP_MIN_SPAN) $worst $over [expr {$limit > 0 ? $limit : "no limit"}] $gcell]
set others_over 0
foreach row $others {
  if {[lindex $row 4] > 1.25} {
    incr others_over
  }
}
puts [format "Other nets: %d spanning %.0f um or more, %d of them routed over 1.25 times the span" \
  [llength $others] $::env(HOP_MIN_SPAN) $others_over]
if {$unrouted > 0} {
  utl::error FLW 970 "$unrouted long nets have no global route guides"
}
if {$over > 0} {
  utl::error FLW 971 "$over hops route over $limit times their span"
}
