# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across every level, one corner
# ----------------------------------------------------------------------------

set root        $::env(DESIGN_ROOT)
set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set platform    $::env(FLOW_HOME)/platforms/asap7
set constraints $::env(FLAT_CONSTRAINTS)
set top_name    $::env(FLAT_TOP)
set tile_module $::env(FLAT_TILE_MODULE)
set tile_count  $::env(FLAT_TILE_COUNT)
set path_count  5

# Report lines go to the log and to FLAT_REPORT, the worst paths to FLAT_PATHS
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

# Open items: a miss whose key (flat_timing.ITEM.MODE.CORNER) is listed in
# signoff/pending is reported but does not fail, and a listed item that
# passes does.
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(flat_timing\.[\w.]+)} $line -> key]} {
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
  global passed failed open_items pending corner mode judged
  set key    flat_timing.$name.$mode.$corner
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
  global corner mode
  say "FAIL flat_timing.$mode.$corner: $detail"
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
  tile_netlist $::env(FLAT_TILE_NETLIST) tile_spef $::env(FLAT_TILE_SPEF) sdc $constraints/$mode.sdc]
dict for {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    stop "no file '$path' for $name"
  }
}
say "Flat timing of $top_name in $mode at the $corner corner"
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

# Views of the corner, LVT and SLVT, then the SRAMs' typical views. Each
# corner is timed in a session of its own, since the timer mixes the arrivals
# of several corners in one.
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
# link expands every tile. Without LEF the design keeps its hierarchy, which
# read_spef -path and the tiles' pins need.
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
if {![link_design -no_black_boxes $top_name]} {
  stop "the netlists do not link as $top_name: a cell or module is missing"
}

set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == $tile_module" *] { get_full_name $cell }]]
if {[llength $tiles] != $tile_count} {
  stop "[llength $tiles] instances of $tile_module where $tile_count are expected"
}

# The top's parasitics, then the tile's once for each instance. They are read
# ahead of the constraints, which find the mean clock arrival on the wires,
# and again after them, since a port load set later is otherwise timed
# without the wire.
proc read_parasitics {} {
  global inputs tiles
  read_spef [dict get $inputs top_spef]
  foreach tile $tiles {
    read_spef -path $tile [dict get $inputs tile_spef]
  }
}
read_parasitics

set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
read_parasitics

# Every SRAM has a typical view only, so its own delays carry twice the cell
# derate. The top's constraints set that on the reorder buffer's banks, and
# the tile's on its own banks, which are part of this design now.
set sram_cells [get_lib_cells [lmap macro $sram_views { string cat */ $macro }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  stop "the timer's time unit is not 1 ps: $units"
}
say [format "  %-13s %s, %d instances of %s" design $top_name [llength $tiles] $tile_module]
say "  SRAM views    typical only, cell delays derated by 10%, so a path through an SRAM is an estimate"

# ----------------------------------------------------------------------------
# Annotation and constraints
# ----------------------------------------------------------------------------

# A driver without parasitics is allowed only where nothing loads its net or
# where it is a constant, whose wire the timer does not time. Timing is
# brought up to date first, so that the timer's warnings about the wires go
# to the log here.
worst_slack -max
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
  stop "unreadable parasitic annotation report: [string range $text 0 200]"
}
set missing {}
set unloaded 0
set constant 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] == 1 ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads == 0} {
    incr unloaded
  } elseif {[get_property $pin is_port] == 0
            && [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} {
    incr constant
  } else {
    lappend missing $name
  }
}
verdict parasitics [expr {[llength $missing] == 0 && $partial_count == 0}] \
  "$unannotated_count drivers without parasitics ($unloaded with no load, $constant constants,\
  [llength $missing] others), $partial_count in part[examples $missing]"

# Unclocked registers and untimed endpoints. A register input that only a
# path delay times (the reset synchronizers' first stages) has a slack and
# counts as timed.
with_output_to_variable text { check_setup -verbose -no_clock -unconstrained_endpoints }
set section ""
set unclocked {}
set untimed {}
set delay_only 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  if {[regexp {^\[(WARNING|INFO)} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[string trim $line] ne ""} {
      stop "unread line of check_setup: $line"
    }
    continue
  }
  if {[string match *unconstrained* $section]} {
    set object [get_pins -quiet $name]
    if {[llength $object] != 1} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] == 1 && [get_property $object slack_max] < 1e9} {
      incr delay_only
    } else {
      lappend untimed $name
    }
  } elseif {$section ne ""} {
    lappend unclocked "$name ($section)"
  } else {
    stop "check_setup item outside a section: $line"
  }
}
verdict constrained [expr {[llength $untimed] == 0 && [llength $unclocked] == 0}] \
  "[llength $untimed] untimed endpoints[examples $untimed], [llength $unclocked] unclocked register\
  pins[examples $unclocked]; $delay_only inputs timed by a path delay only"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# The level of a pin: a port, a tile instance or the top. The unit is the
# first part of the register's name within its level, with the tile index
# left out, so that the four tiles group together.
proc level_of {name} {
  global tiles
  if {[string first / $name] < 0} {
    return port
  }
  foreach tile $tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

# Clock arrival at the register of a path's end, midway between early and
# late, or nothing at a port
proc clock_arrival {name} {
  if {[level_of $name] eq "port"} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $name]] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  set early [get_property $clock_pins arrival_min_rise]
  set late  [get_property $clock_pins arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc unit_of {name} {
  set level [level_of $name]
  if {$level eq "port"} {
    return "port [regsub -all {\[\d+\]} $name {}]"
  }
  if {$level ne "top"} {
    set name [string range $name [string length $level/] end]
    set level [regsub {\[\d+\]} $level {[k]}]
  }
  regexp {^([^./$]+)} $name -> first
  return [expr {$level eq "top" ? $first : "$level/$first"}]
}

set boundary [get_pins -of_objects [get_cells $tiles]]
set paths_file [open $::env(FLAT_PATHS) w]
close $paths_file

foreach {side delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]

  set ends [find_timing_paths -path_delay $delay -slack_max 0 -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  set failing {}
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      lappend failing $end
    }
  }

  # Failing endpoints by class and by the units at either end
  set classes [dict create inside_top 0 inside_tile 0 across 0]
  set groups [dict create]
  foreach end $failing {
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    set from_level [level_of $from]
    set to_level   [level_of $to]
    if {$from_level ne $to_level && ($from_level ne "port" || $to_level ne "top")
        && ($from_level ne "top" || $to_level ne "port")} {
      dict incr classes across
    } elseif {$from_level eq "top" || $from_level eq "port"} {
      dict incr classes inside_top
    } else {
      dict incr classes inside_tile
    }
    set key "[unit_of $from] -> [unit_of $to]"
    set slack [get_property $end slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0]
    }
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
  }

  # Worst paths across a tile's pins, whichever their slack, read out at once
  # because a later query of the timer may free them
  set crossing {}
  foreach end [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack -group_path_count $path_count] {
    lappend crossing [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  set crossing [lsort -real -index 0 $crossing]
  set crossing_worst [expr {[llength $crossing] > 0 ? [lindex $crossing 0 0] : "none"}]

  say ""
  say "$side ($delay delay)"
  say [format "  WNS              %9.1f ps" $wns]
  say [format "  TNS              %9.1f ps" $tns]
  say [format "  failing ends     %9d  (inside the top %d, inside a tile %d, across a tile's edge %d)" \
    [llength $failing] [dict get $classes inside_top] [dict get $classes inside_tile] [dict get $classes across]]
  if {$crossing_worst eq "none"} {
    say "  across an edge   no path through a tile's pins"
  } else {
    say [format "  across an edge   %9.1f ps worst" $crossing_worst]
  }
  # Each with the clocks' share: the capture register's clock arrival less
  # the launch register's, which a setup check gains and a hold check loses
  foreach row [lrange $crossing 0 [expr {$path_count - 1}]] {
    lassign $row slack from to
    set launch  [clock_arrival $from]
    set capture [clock_arrival $to]
    set clocks "port"
    if {$launch ne "" && $capture ne ""} {
      set clocks [format "clocks %+.1f ps" [expr {$capture - $launch}]]
    }
    say [format "    %9.1f ps  %-18s %s -> %s" $slack $clocks $from $to]
  }
  if {[dict size $groups] > 0} {
    say "  failing ends by units      worst    count"
    foreach {key value} [lsort -stride 2 -index {1 0} -real [dict get $groups]] {
      say [format "    %9.1f ps %7d  %s" {*}$value $key]
    }
  }

  report_checks -path_delay $delay -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $::env(FLAT_PATHS)
  report_checks -path_delay $delay -through $boundary -group_path_count $path_count -fields {slew cap fanout} \
    -digits 1 >> $::env(FLAT_PATHS)

  verdict $side [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst across a tile's edge %s" \
    $wns $tns [llength $failing] [expr {$crossing_worst eq "none" ? "none" : [format "%.1f ps" $crossing_worst]}]]
}

# Listed keys of this mode and corner that name no item of this check
set unmatched {}
foreach key $pending {
  if {[string match "*.$mode.$corner" $key] && $key ni $judged} {
    lappend unmatched $key
  }
}
if {[llength $unmatched] > 0} {
  say ""
  say "signoff/pending lists [join $unmatched {, }], which names no item in $mode at the $corner corner"
}

say ""
say "open: $open_items listed in signoff/pending"
say "$passed passed, $failed failed"
end_report [expr {$failed > 0}]
