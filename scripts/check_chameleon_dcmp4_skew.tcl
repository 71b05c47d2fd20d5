# ----------------------------------------------------------------------------
# check_chameleon_dcmp4_skew.tcl  Top clock skew with the tiles' insertion
# ----------------------------------------------------------------------------

set root       $::env(DESIGN_ROOT)
set corner     $::env(CHECK_CORNER)
set database   $::env(CHECK_DB)
set tile_views $::env(CHECK_TILE_VIEWS)
set platform   $::env(FLOW_HOME)/platforms/asap7

# The specification's 60 ps over every register of every level, of which the
# plan gives 30 ps to the top, between its registers and the tiles' insertion
# points, and 30 ps to each tile inside
set limit       60.0
set tile_limit  30.0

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

# Open items: a miss whose key (chameleon_dcmp4.skew.NAME.CORNER) is listed in
# signoff/pending is reported as open and does not fail, and a listed item
# that passes does
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chameleon_dcmp4\.(skew\.[\w.]+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set passed 0
set failed 0
set open_items 0
proc verdict {name ok detail} {
  global passed failed open_items corner pending
  set key    $name.$corner
  set listed [expr {$key in $pending}]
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

proc stop {detail} {
  say "FAIL clock_skew: $detail"
  end_report 1
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Views, database, constraints and parasitics of the corner
# ----------------------------------------------------------------------------

# One corner a session, since the timer mixes the arrivals of several
set library_tags {slow SS fast FF}
if {![dict exists $library_tags $corner]} {
  stop "corner '$corner' is neither slow nor fast"
}
foreach file [list $database [file join $tile_views dcmp_decoder_$corner.lib]] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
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
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
set tile_model [file join $tile_views dcmp_decoder_$corner.lib]
read_liberty -corner $corner $tile_model

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $root/constraints/chameleon_dcmp4/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  stop "the timer's time unit is not 1 ps: $units"
}

# Parasitics from the SPEF named, else estimated from the placement, for a
# stage before routing
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} elseif {![file readable $spef]} {
  stop "no parasitics $spef"
} else {
  read_spef $spef
  set parasitics "from [file tail $spef]"
}
say "Clock skew of the top at the $corner corner, [file tail $database], parasitics $parasitics"

# Insertion delay of the tile's model, midway between its least and largest
# clock tree path, in the model's time unit of 1 ps
set file [open $tile_model]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  stop "the tile's model $tile_model is not in ps"
}
set insertion_pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $insertion_pattern] $text -> value]} {
    stop "no ${kind}_clock_tree_path in $tile_model"
  }
  set insertion_$kind $value
}
set insertion [expr {($insertion_min + $insertion_max) / 2.0}]
say [format "Tile insertion delay %.2f to %.2f ps, taken as %.2f ps" $insertion_min $insertion_max $insertion]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and reorder bank clock pins as the timer knows them, every pin that
# the LEF marks as a clock input, and each tile's clock pin. Clock gates are
# nodes of the tree and are left out.
proc sink_class {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "dcmp_decoder"} {
    return tile
  }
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
  dict set sinks [get_full_name $pin] [list $pin [sink_class $inst]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set tile_clock [expr {[$master getName] eq "dcmp_decoder" && [$mterm getName] eq "core_clk"}]
    if {!$tile_clock && ([$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT")} {
      continue
    }
    set name [string map {\\ ""} "[$inst getName]/[$mterm getName]"]
    if {![dict exists $sinks $name]} {
      dict set sinks $name [list [get_pins -quiet "[$inst getName]/[$mterm getName]"] [sink_class $inst]]
    }
  }
}

# Arrival of the rising edge at each sink, midway between early and late so
# that the derates add nothing; a tile's insertion point adds its model's
# insertion delay to its pin's arrival
set clocks    {core_clk fab_clk}
set arrivals  [dict create core_clk {} fab_clk {}]
set unclocked {}
dict for {name sink} $sinks {
  lassign $sink pin class
  if {$class eq "gate"} {
    continue
  }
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
  set arrival [expr {($early + $late) / 2.0}]
  if {$class eq "tile"} {
    set arrival [expr {$arrival + $insertion}]
  }
  dict lappend arrivals $clock [list $arrival $early $late $name $class]
}

set tiles [lsearch -all -inline -index 4 [dict get $arrivals core_clk] tile]
verdict skew.sinks [expr {[llength $unclocked] == 0 && [llength $tiles] == 4}] \
  "[dict size $sinks] sinks, [llength $tiles] tile clock pins, [llength $unclocked] without exactly one clock\
  or its rising arrival[examples $unclocked]"

# ----------------------------------------------------------------------------
# Skew by clock
# ----------------------------------------------------------------------------

proc window {entries} {
  set values [lmap entry $entries { lindex $entry 0 }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc sink_line {entry} {
  lassign $entry arrival early late name class
  format "    %8.2f ps  (%7.2f to %7.2f)  %-8s %s" $arrival $early $late $class $name
}

foreach clock $clocks {
  set entries [dict get $arrivals $clock]
  set registers [lsearch -all -inline -index 4 $entries register]
  set srams     [lsearch -all -inline -index 4 $entries SRAM]
  set inserted  [lsearch -all -inline -index 4 $entries tile]
  if {[llength $registers] == 0} {
    verdict skew.$clock 0 "no register clock pin of $clock has an arrival"
    continue
  }
  lassign [window $entries] earliest latest
  lassign [window $registers] register_low register_high
  set skew [expr {$latest - $earliest}]
  set sorted [lsort -real -index 0 $entries]

  say ""
  say "$clock"
  say [format "  sinks            %6d  registers %d, SRAM clock pins %d, tile insertion points %d" \
    [llength $entries] [llength $registers] [llength $srams] [llength $inserted]]
  say [format "  registers        %8.2f to %8.2f ps, %.2f ps apart" $register_low $register_high \
    [expr {$register_high - $register_low}]]
  say [format "  all sinks        %8.2f to %8.2f ps, %.2f ps apart" $earliest $latest $skew]
  say "  earliest sinks   arrival     (early to late)"
  foreach entry [lrange $sorted 0 3] {
    say [sink_line $entry]
  }
  say "  latest sinks"
  foreach entry [lreverse [lrange $sorted end-3 end]] {
    say [sink_line $entry]
  }

  verdict skew.$clock [expr {$skew <= $limit}] \
    [format "%.2f ps over %d registers, %d SRAM clock pins and %d tile insertion points against %.0f ps" \
    $skew [llength $registers] [llength $srams] [llength $inserted] $limit]

  # Each tile's insertion point against every top register
  if {[llength $inserted] > 0} {
    set worst 0.0
    foreach entry [lsort -index 3 $inserted] {
      lassign $entry arrival early late name
      set apart [expr {max(abs($arrival - $register_low), abs($arrival - $register_high))}]
      set worst [expr {max($worst, $apart)}]
      say [format "  tile %-36s pin %8.2f ps, insertion point %8.2f ps, %+7.2f to %+7.2f ps from the registers" \
        $name [expr {$arrival - $insertion}] $arrival [expr {$arrival - $register_high}] [expr {$arrival - $register_low}]]
    }
    verdict skew.$clock.tiles [expr {$worst <= $tile_limit}] \
      [format "insertion points at most %.2f ps from any top register against %.0f ps" $worst $tile_limit]
  }

  # No SRAM clock pin after the latest register
  if {[llength $srams] > 0} {
    set late {}
    foreach entry $srams {
      if {[lindex $entry 0] > $register_high} {
        lappend late [format "%s (%+.2f ps)" [lindex $entry 3] [expr {[lindex $entry 0] - $register_high}]]
      }
    }
    verdict skew.$clock.sram [expr {[llength $late] == 0}] \
      [format "%d of %d SRAM clock pins after the latest register at %.2f ps%s" \
      [llength $late] [llength $srams] $register_high [examples $late]]
  }
}

say ""
say "Clock skew at the $corner corner: $passed passed, $failed failed, $open_items open and listed in signoff/pending"
end_report [expr {$failed > 0}]
