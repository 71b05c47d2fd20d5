# ----------------------------------------------------------------------------
# clock_skew.tcl  Clock skew over every sink at one corner
# ----------------------------------------------------------------------------

set root     $::env(DESIGN_ROOT)
set corner   $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
set limit    60.0
set clocks   {core_clk fab_clk}
set sdc      $root/constraints/flow.sdc

# A hardened block has its own constraints, clocks and share of the limit
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}
if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne ""} {
  set clocks $::env(CHECK_CLOCKS)
}
if {[info exists ::env(CHECK_LIMIT_PS)] && $::env(CHECK_LIMIT_PS) ne ""} {
  set limit $::env(CHECK_LIMIT_PS)
}

# Report lines go to the log and to CHECK_REPORT if set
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

proc end_report {status} {
  global report
  if {$report ne ""} {
    close $report
  }
  exit $status
}

# Open items: a miss whose key (skew.NAME.CORNER, after the level's prefix
# CHECK_KEY_PREFIX, such as "dcmp_decoder.", and none for the released block)
# is listed in signoff/pending is reported but does not fail, and a listed item
# that passes does.
set key_prefix [expr {[info exists ::env(CHECK_KEY_PREFIX)] ? $::env(CHECK_KEY_PREFIX) : ""}]
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    set words [split [string trim $line]]
    set first [lindex $words 0]
    if {[string first $key_prefix $first] == 0
        && [regexp {^(skew\.[\w.]+)$} [string range $first [string length $key_prefix] end] -> key]} {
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
  set key    $name.$corner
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

# A few names of a list, for the verdict lines
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}

# Anything that cannot be read ends the check as failed
proc stop {detail} {
  say "FAIL clock_skew: $detail"
  end_report 1
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Views, database, constraints and parasitics of the corner
# ----------------------------------------------------------------------------

set library_tags {slow SS fast FF}
if {![dict exists $library_tags $corner]} {
  stop "corner '$corner' is neither slow nor fast"
}
foreach input [list $database $sdc] {
  if {![file readable $input]} {
    stop "no file $input"
  }
}

# Views of the corner, LVT and SLVT, then the SRAM macros' typical views.
# With several corners in one session the timer mixes their arrivals, so each
# corner is checked in a session of its own.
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
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  stop "the timer's time unit is not 1 ps: $units"
}

# Parasitics from a SPEF if one is named, else from the routed wires, the
# global routes or the placement, whichever the database holds
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "no SPEF $spef"
  }
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
say "Clock skew at the $corner corner, [file tail $database], parasitics $parasitics"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and SRAM clock pins as the timer knows them, the clock pins of the
# clock gates (reported apart), and every pin that the LEF marks as a clock
# input, so that a sink that the timer no longer sees as a register is still
# counted
proc master_class {master} {
  if {[$master isBlock]} {
    return SRAM
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {[llength $cell] > 0 && [get_property [lindex $cell 0] is_clock_gate]} {
    return gate
  }
  return register
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  dict set sinks [get_full_name $pin] [list $pin [master_class [$inst getMaster]]]
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] [list $pin gate]
    }
  }
}
set lef_only {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set name [string map {\\ ""} "[$inst getName]/[$mterm getName]"]
    if {![dict exists $sinks $name]} {
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      dict set sinks $name [list $pin [master_class [$inst getMaster]]]
      lappend lef_only $name
    }
  }
}

# Arrival of the rising source edge at each sink. The sink's arrival is taken
# midway between its early and late arrival, so that the derates, which widen
# every sink's early and late arrival alike, add nothing to the skew. The
# derated window is printed beside it.
set unclocked {}
set unbuffered {}
set arrivals [dict create]
foreach clock $clocks {
  dict set arrivals $clock {}
}
dict for {name sink} $sinks {
  lassign $sink pin class
  set cut  [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  lassign [$inst getLocation] x y
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set x $pin_x
      set y $pin_y
    }
  }
  set place [format "(%.2f, %.2f)" [um $x] [um $y]]

  set pin_clocks [expr {[llength $pin] == 1 ? [lmap clock [get_property $pin clocks] { get_name $clock }] : {}}]
  if {[llength $pin_clocks] != 1 || [lindex $pin_clocks 0] ni $clocks} {
    lappend unclocked "$name ($class, clocks {$pin_clocks})"
    continue
  }
  set clock [lindex $pin_clocks 0]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    lappend unclocked "$name ($class, no rising arrival of $clock)"
    continue
  }

  # A sink on the clock port's own net has no tree in front of it
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
    lappend unbuffered "$name ($class) on the port net [[$iterm getNet] getName]"
  }
  dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] $early $late $name $class $place]
}

verdict skew.sinks [expr {[llength $unclocked] == 0}] \
  "[dict size $sinks] sinks, [llength $lef_only] of them clock pins by the LEF only, [llength $unclocked]\
  without exactly one clock of [join $clocks { and }] or without its rising arrival[examples $unclocked]"
verdict skew.buffered [expr {[llength $unbuffered] == 0}] \
  "[llength $unbuffered] sinks driven straight from a clock port[examples $unbuffered]"

# ----------------------------------------------------------------------------
# Skew by clock
# ----------------------------------------------------------------------------

proc window {entries index} {
  set values [lmap entry $entries { lindex $entry $index }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc mean {entries} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}
}

proc sink_line {entry} {
  lassign $entry arrival early late name class place
  format "    %8.2f ps  (%7.2f to %7.2f)  %-8s %s at %s" $arrival $early $late $class $name $place
}

foreach clock $clocks {
  set entries [dict get $arrivals $clock]
  set clock_object [get_clocks -quiet $clock]
  if {[llength $clock_object] == 0 || ![get_property $clock_object is_propagated]} {
    verdict skew.$clock 0 "no propagated clock $clock in the constraints"
    continue
  }

  set by_class [dict create register {} gate {} SRAM {}]
  foreach entry $entries {
    dict lappend by_class [lindex $entry 4] $entry
  }
  set registers [dict get $by_class register]
  set srams     [dict get $by_class SRAM]
  set gates     [dict get $by_class gate]

  # A clock gate's clock pin is a node inside the tree, whose sinks are the registers behind it
  set counted   [concat $registers $srams]
  if {[llength $counted] == 0} {
    verdict skew.$clock 0 "no register or SRAM clock pin of $clock has an arrival"
    continue
  }

  set sorted [lsort -real -index 0 $counted]
  lassign [window $counted 0] earliest latest
  lassign [window $counted 1] earliest_early -
  lassign [window $counted 2] earliest_late latest_late
  set skew [expr {$latest - $earliest}]

  say ""
  say "$clock"
  say [format "  sinks            %6d  registers %d, SRAM clock pins %d" [llength $counted] \
    [llength $registers] [llength $srams]]
  say [format "  arrival          %8.2f to %8.2f ps, midway between early and late" $earliest $latest]
  say [format "  skew             %8.2f ps" $skew]
  say [format "  skew, late only  %8.2f ps" [expr {$latest_late - $earliest_late}]]
  say [format "  derated window   %8.2f ps, latest late %.2f less earliest early %.2f" \
    [expr {$latest_late - $earliest_early}] $latest_late $earliest_early]
  foreach class {register SRAM} {
    set members [dict get $by_class $class]
    if {[llength $members] > 0} {
      lassign [window $members 0] low high
      say [format "  %-16s %8.2f to %8.2f ps, %.2f ps apart, mean %.2f ps" $class $low $high \
        [expr {$high - $low}] [mean $members]]
    }
  }
  say "  earliest sinks   arrival     (early to late)"
  foreach entry [lrange $sorted 0 4] {
    say [sink_line $entry]
  }
  say "  latest sinks"
  foreach entry [lreverse [lrange $sorted end-4 end]] {
    say [sink_line $entry]
  }
  if {[llength $gates] > 0} {
    say "  clock gates, not counted"
    foreach entry [lsort -real -index 0 $gates] {
      say [sink_line $entry]
    }
  }

  # The timer's own figures, for comparison
  foreach side {setup hold} {
    with_output_to_variable text { report_clock_skew -$side -clocks $clock -digits 2 }
    set figure "none"
    regexp "(\[-0-9.\]+) $side skew" $text -> figure
    say "  timer's $side skew $figure ps (report_clock_skew, registers joined by a path, uncertainty and CRPR)"
    foreach line [split [string trim $text] "\n"] {
      say "    | $line"
    }
  }
  with_output_to_variable text { report_clock_latency -clocks $clock -digits 2 }
  if {[regexp {latency\s+([-0-9.]+) skew} $text -> figure]} {
    say "  timer's latency window $figure ps (report_clock_latency, derated, no CRPR)"
  }

  # SRAM clock pins against the register window, 0 at its early end and 1 at
  # its late end
  set late {}
  if {[llength $srams] > 0 && [llength $registers] > 0} {
    lassign [window $registers 0] register_low register_high
    set span   [expr {max($register_high - $register_low, 1e-3)}]
    set counts [dict create before 0 early_half 0 late_half 0 after 0]
    say "  SRAM clock pins in the register window"
    foreach entry [lsort -real -index 0 $srams] {
      lassign $entry arrival - - name
      set position [expr {($arrival - $register_low) / $span}]
      if {$position < 0} {
        set place before
      } elseif {$position <= 0.5} {
        set place early_half
      } elseif {$arrival <= $register_high} {
        set place late_half
      } else {
        set place after
        lappend late [format "%s (%+.2f ps)" $name [expr {$arrival - $register_high}]]
      }
      dict incr counts $place
      say [format "    %8.2f ps  %+7.2f ps from the earliest register, %+7.2f from the latest, at %5.2f  %-10s %s" \
        $arrival [expr {$arrival - $register_low}] [expr {$arrival - $register_high}] $position $place $name]
    }
    say [format "  SRAM pins        %d before the register window, %d in its early half, %d in its late half, %d after it" \
      [dict get $counts before] [dict get $counts early_half] [dict get $counts late_half] [dict get $counts after]]
    say [format "  SRAM mean        %8.2f ps against the registers' %.2f ps (%+.2f ps)" \
      [mean $srams] [mean $registers] [expr {[mean $srams] - [mean $registers]}]]
  }

  set first [lindex $sorted 0]
  set last  [lindex $sorted end]
  verdict skew.$clock [expr {$skew <= $limit}] \
    [format "%.2f ps over %d registers and %d SRAM clock pins against %.0f ps, from %.2f ps at %s (%s) to %.2f ps at %s (%s)" \
    $skew [llength $registers] [llength $srams] $limit [lindex $first 0] [lindex $first 3] \
    [lindex $first 4] [lindex $last 0] [lindex $last 3] [lindex $last 4]]

  # No SRAM clock pin may come after the latest register of its clock
  if {[llength $srams] > 0 && [llength $registers] == 0} {
    verdict skew.$clock.sram 0 "[llength $srams] SRAM clock pins and no register of $clock to place them against"
  } elseif {[llength $srams] > 0} {
    verdict skew.$clock.sram [expr {[llength $late] == 0}] \
      [format "%d of %d SRAM clock pins after the latest register at %.2f ps%s" \
      [llength $late] [llength $srams] $register_high [examples $late]]
  }
}

# Listed keys of this corner that name no item of this check
set unmatched {}
foreach key $pending {
  if {[regexp {\.(slow|fast)$} $key -> key_corner] && $key_corner ne $corner} {
    continue
  }
  if {$key ni $judged} {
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
