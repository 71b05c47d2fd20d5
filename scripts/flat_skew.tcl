# ----------------------------------------------------------------------------
# flat_skew.tcl  Clock skew over every level's sinks, one corner
# ----------------------------------------------------------------------------

set root        $::env(DESIGN_ROOT)
set corner      $::env(FLAT_CORNER)
set platform    $::env(FLOW_HOME)/platforms/asap7
set constraints $::env(FLAT_CONSTRAINTS)
set top_name    $::env(FLAT_TOP)
set tile_module $::env(FLAT_TILE_MODULE)
set tile_count  $::env(FLAT_TILE_COUNT)
set tile_clock  $::env(FLAT_TILE_CLOCK_PIN)

# The specification's skew over every sink, and the plan's split of it
set limit       60.0
set tile_share  30.0
set top_share   30.0

# Report lines go to the log and to FLAT_REPORT
file mkdir [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc end_report {status} {
  global report
  close $report
  exit $status
}

# Open items: a miss whose key (flat_skew.ITEM.CORNER) is listed in
# signoff/pending is reported but does not fail, and a listed item that
# passes does.
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(flat_skew\.[\w.]+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set passed     0
set failed     0
set open_items 0
set judged     {}
proc verdict {name ok detail} {
  global passed failed open_items pending corner judged
  set key    flat_skew.$name.$corner
  set listed [expr {$key in $pending}]
  lappend judged $key
  if {$ok && !$listed} {
    incr passed
    say "PASS $key: $detail"
  } elseif {$ok} {
    incr failed
    say "FAIL $key: passes but is listed in signoff/pending: $detail"
  } elseif {$listed} {
    incr open_items
    say "OPEN $key: $detail"
  } else {
    incr failed
    say "FAIL $key: $detail"
  }
}

# Anything that cannot be read ends the check as failed
proc stop {detail} {
  global corner
  say "FAIL flat_skew.$corner: $detail"
  end_report 1
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Views, netlists, parasitics and constraints
# ----------------------------------------------------------------------------

set library_tags {slow SS fast FF}
if {![dict exists $library_tags $corner]} {
  stop "corner '$corner' is neither slow nor fast"
}
set inputs [dict create top_netlist $::env(FLAT_TOP_NETLIST) top_spef $::env(FLAT_TOP_SPEF) \
  tile_netlist $::env(FLAT_TILE_NETLIST) tile_spef $::env(FLAT_TILE_SPEF) sdc $constraints/func.sdc]
dict for {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    stop "no file '$path' for $name"
  }
}
say "Flat clock skew of $top_name at the $corner corner"
dict for {name path} $inputs {
  say [format "  %-13s %s (%s)" $name $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
}

# Where the copies came from, as the make target recorded it
if {[info exists ::env(FLAT_SOURCES)] && [file readable $::env(FLAT_SOURCES)]} {
  set file [open $::env(FLAT_SOURCES)]
  foreach line [split [string trim [read $file]] "\n"] {
    say "  source        $line"
  }
  close $file
}

# Views of the corner, LVT and SLVT, then the SRAMs' typical views, in a
# session of its own for each corner
define_corners $corner
set tag [dict get $library_tags $corner]
foreach threshold {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]]
    if {[llength $views] == 0} {
      stop "no $group $threshold view at $tag in $platform"
    }
    read_liberty -corner $corner [lindex $views 0]
  }
}
set sram_views {fakeram7_64x256 fakeram7_256x256 fakeram_256x128}
foreach macro $sram_views {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

# The tile's netlist defines the module that the top instantiates, so the
# link expands every tile, and without LEF the hierarchy stays for
# read_spef -path and the tiles' clock pins
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
if {![link_design -no_black_boxes $top_name]} {
  stop "the netlists do not link as $top_name: a cell or module is missing"
}

set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == $tile_module" *] { get_full_name $cell }]]
if {[llength $tiles] != $tile_count} {
  stop "[llength $tiles] instances of $tile_module where $tile_count are expected"
}

proc read_parasitics {} {
  global inputs tiles
  read_spef [dict get $inputs top_spef]
  foreach tile $tiles {
    read_spef -path $tile [dict get $inputs tile_spef]
  }
}
read_parasitics

# The functional clocks, propagated, with the parasitics read again after
# the constraints' loads
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
read_parasitics

with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  stop "the timer's time unit is not 1 ps: $units"
}

# Every loaded net carries its wires, but for constants, whose wire the
# timer does not time
worst_slack -max
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
  stop "unreadable parasitic annotation report: [string range $text 0 200]"
}
set missing {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      && [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
verdict parasitics [expr {[llength $missing] == 0 && $partial_count == 0}] \
  "[llength $missing] loaded drivers without parasitics but for constants, $partial_count in part[examples $missing]"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and SRAM clock pins by level. Clock gates are nodes of the tree,
# whose registers are counted instead.
proc level_of {name} {
  global tiles
  foreach tile $tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

# Arrival of the rising source edge, midway between early and late, so that
# the derates, which widen every sink's window alike, add nothing to the skew
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set arrivals [dict create]
set unclocked {}
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name  [get_full_name $pin]
  set class [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_views ? "SRAM" : "register"}]
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set time [arrival $pin]
  if {[llength $pin_clocks] != 1 || $time eq ""} {
    lappend unclocked "$name ($class, clocks {$pin_clocks})"
    continue
  }
  incr count
  dict lappend arrivals [lindex $pin_clocks 0] [list $time [level_of $name] $class $name]
}
set srams 0
foreach macro $sram_views {
  incr srams [llength [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]]
}
set sram_pins [llength [lsearch -all -exact -index 2 [concat {*}[dict values $arrivals]] SRAM]]
verdict sinks [expr {[llength $unclocked] == 0 && $count > 0 && $sram_pins == $srams}] \
  "$count register and SRAM clock pins with one clock and its rising arrival, of them $sram_pins of\
  $srams SRAMs; [llength $unclocked] without[examples $unclocked]"

# ----------------------------------------------------------------------------
# Skew by clock
# ----------------------------------------------------------------------------

proc window {entries} {
  set values [lmap entry $entries { lindex $entry 0 }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc sink_line {entry} {
  lassign $entry time level class name
  format "    %8.2f ps  %-8s %s" $time $class $name
}

foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    verdict $clock 0 "no register or SRAM clock pin of $clock has an arrival"
    continue
  }
  set entries [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [window $entries] earliest latest
  set skew [expr {$latest - $earliest}]

  say ""
  say "$clock"
  say [format "  sinks          %7d  registers %d, SRAM clock pins %d" [llength $entries] \
    [llength [lsearch -all -exact -index 2 $entries register]] [llength [lsearch -all -exact -index 2 $entries SRAM]]]
  say [format "  arrival        %8.2f to %8.2f ps" $earliest $latest]
  say [format "  skew           %8.2f ps against %.0f ps" $skew $limit]

  # The plan's split: the spread inside each tile from its clock pin, and
  # the spread of the top's sinks with each tile's insertion point, its
  # clock pin's arrival and the midpoint of its own window
  set top_entries [lsearch -all -inline -exact -index 1 $entries top]
  set points {}
  set tile_worst 0.0
  foreach tile $tiles {
    set members [lsearch -all -inline -exact -index 1 $entries $tile]
    if {[llength $members] == 0} {
      continue
    }
    set pin [get_pins -quiet $tile/$tile_clock]
    set pin_time [expr {[llength $pin] == 1 ? [arrival $pin] : ""}]

    # A timer that keeps no arrival at a hierarchical pin gives the earliest
    # of the tile's cells on that pin's net instead
    if {$pin_time eq "" && [llength $pin] == 1} {
      set times {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/$tile_clock] -filter "direction == input"] {
        if {[level_of [get_full_name $load]] eq $tile && [arrival $load] ne ""} {
          lappend times [arrival $load]
        }
      }
      set pin_time [expr {[llength $times] > 0 ? [tcl::mathfunc::min {*}$times] : ""}]
    }
    if {$pin_time eq ""} {
      stop "no arrival of $clock at the clock pin $tile/$tile_clock"
    }
    lassign [window $members] low high
    set inside [expr {$high - $low}]
    set tile_worst [expr {max($tile_worst, $inside)}]
    set insertion [expr {($low + $high) / 2.0 - $pin_time}]
    lappend points [list [expr {$pin_time + $insertion}] $tile]
    say [format "  %-24s pin %8.2f ps, insertion %7.2f ps, own sinks %8.2f to %8.2f ps, %6.2f ps apart (share %.0f)" \
      $tile $pin_time $insertion $low $high $inside $tile_share]
  }
  if {[llength $top_entries] > 0} {
    lassign [window $top_entries] low high
    say [format "  %-24s own sinks %8.2f to %8.2f ps, %6.2f ps apart" top $low $high [expr {$high - $low}]]
    set level_window [window [concat $top_entries $points]]
    say [format "  %-24s %6.2f ps over the top's sinks and %d tiles' insertion points (share %.0f)" \
      "top with tiles" [expr {[lindex $level_window 1] - [lindex $level_window 0]}] [llength $points] $top_share]
  }
  if {[llength $points] > 0} {
    say [format "  %-24s %6.2f ps, the widest tile" "inside a tile" $tile_worst]
  }

  say "  earliest sinks"
  foreach entry [lrange $entries 0 4] {
    say [sink_line $entry]
  }
  say "  latest sinks"
  foreach entry [lreverse [lrange $entries end-4 end]] {
    say [sink_line $entry]
  }

  set first [lindex $entries 0]
  set last  [lindex $entries end]
  verdict $clock [expr {$skew <= $limit}] [format "%.2f ps over %d sinks against %.0f ps, from %.2f ps at %s to %.2f ps at %s" \
    $skew [llength $entries] $limit [lindex $first 0] [lindex $first 3] [lindex $last 0] [lindex $last 3]]
}

# Listed keys of this corner that name no item of this check
set unmatched {}
foreach key $pending {
  if {[string match "*.$corner" $key] && $key ni $judged} {
    lappend unmatched $key
  }
}
if {[llength $unmatched] > 0} {
  say ""
  say "signoff/pending lists [join $unmatched {, }], which names no item at the $corner corner"
}

say ""
say "open: $open_items listed in signoff/pending"
say "$passed passed, $failed failed"
end_report [expr {$failed > 0}]
