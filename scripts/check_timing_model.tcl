# ----------------------------------------------------------------------------
# check_timing_model.tcl  Liberty model against flat timing at one corner
# ----------------------------------------------------------------------------

set root     $::env(DESIGN_ROOT)
set corner   $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set model    $::env(CHECK_MODEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# The constraints that the model was written from, the flat block's by
# default
set sdc $root/constraints/views.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}

# Allowed difference, the larger of an absolute and a relative one
set tolerance_ps  2.0
set tolerance_pct 2.0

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

# Anything that cannot be read ends the check as failed
proc stop {detail} {
  global corner
  say "FAIL timing_model.$corner: $detail"
  end_report 1
}

set library_tags {slow SS typical TT fast FF}
if {![dict exists $library_tags $corner]} {
  stop "corner '$corner' is not one of [dict keys $library_tags]"
}
foreach input [list $database $spef $model $sdc] {
  if {![file readable $input]} {
    stop "no file $input"
  }
}

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

# Groups become dicts of type, arguments, simple and complex attributes and
# child groups
proc read_liberty_groups {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text]

  set stack [list [dict create type root args {} attributes {} children {}]]
  set count [llength $tokens]
  set index 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "\}"} {
      if {[llength $stack] < 2} {
        error "unbalanced braces in $path"
      }
      set group [lindex $stack end]
      set stack [lreplace $stack end end]
      set parent [lindex $stack end]
      dict lappend parent children $group
      lset stack end $parent
      incr index
      continue
    }
    set name [string trim $token \"]
    set next [lindex $tokens [expr {$index + 1}]]
    if {$next eq ":"} {
      set value [string trim [lindex $tokens [expr {$index + 2}]] \"]
      set parent [lindex $stack end]
      dict set parent attributes $name $value
      lset stack end $parent
      incr index 3
      if {[lindex $tokens $index] eq ";"} {
        incr index
      }
      continue
    }
    if {$next ne "("} {
      error "unexpected '$token $next' in $path"
    }
    set arguments {}
    set index [expr {$index + 2}]
    while {$index < $count && [lindex $tokens $index] ne ")"} {
      set argument [lindex $tokens $index]
      if {$argument ne ","} {
        lappend arguments [string trim $argument \"]
      }
      incr index
    }
    incr index
    if {[lindex $tokens $index] eq "\{"} {
      lappend stack [dict create type $name args $arguments attributes {} children {}]
      incr index
    } else {
      set parent [lindex $stack end]
      dict set parent attributes $name $arguments
      lset stack end $parent
      if {[lindex $tokens $index] eq ";"} {
        incr index
      }
    }
  }
  if {[llength $stack] != 1} {
    error "unbalanced braces in $path"
  }
  return [lindex [dict get [lindex $stack 0] children] 0]
}

proc liberty_children {group type} {
  lmap child [dict get $group children] {
    if {[dict get $child type] ne $type} continue
    set child
  }
}

proc liberty_attribute {group name {default ""}} {
  if {[dict exists $group attributes $name]} {
    return [dict get $group attributes $name]
  }
  return $default
}

proc numbers {text} {
  lmap value [split [string map {" " ""} $text] ,] {
    if {$value eq ""} continue
    set value
  }
}

if {[catch {read_liberty_groups $model} library]} {
  stop "model [file tail $model] unreadable: $library"
}
if {[dict get $library type] ne "library"} {
  stop "model [file tail $model] holds no library group"
}
if {[liberty_attribute $library time_unit] ne "1ps"} {
  stop "model time unit '[liberty_attribute $library time_unit]', not 1ps"
}
set templates [dict create]
foreach template [liberty_children $library lu_table_template] {
  dict set templates [lindex [dict get $template args] 0] $template
}
set cells [liberty_children $library cell]
if {[llength $cells] != 1} {
  stop "model holds [llength $cells] cells, not one"
}

# A table as its axis variables, axis values and values
proc table_of {group} {
  global templates
  set template_name [lindex [dict get $group args] 0]
  set variables {}
  set axes      {}
  if {$template_name ne "scalar"} {
    if {![dict exists $templates $template_name]} {
      error "no template $template_name"
    }
    set template [dict get $templates $template_name]
    foreach axis {1 2 3} {
      set variable [liberty_attribute $template variable_$axis]
      if {$variable eq ""} {
        break
      }
      set values [liberty_attribute $group index_$axis [liberty_attribute $template index_$axis]]
      lappend variables $variable
      lappend axes [numbers [lindex $values 0]]
    }
  }
  set rows [lmap row [liberty_attribute $group values] {numbers $row}]
  list $variables $axes $rows
}

# Pins and their arcs, keyed by pin, clock, kind and edge of the data:
# setup, hold, late and early clock-to-output
set model_pins [dict create]
set model_arcs [dict create]
set other_arcs {}
proc collect_pins {group} {
  global model_pins model_arcs other_arcs
  foreach child [dict get $group children] {
    set type [dict get $child type]
    if {$type eq "bus"} {
      collect_pins $child
      continue
    }
    if {$type eq "pg_pin"} {
      dict set model_pins [lindex [dict get $child args] 0] supply
      continue
    }
    if {$type ne "pin"} {
      continue
    }
    set pin [lindex [dict get $child args] 0]
    dict set model_pins $pin [liberty_attribute $child direction]
    foreach timing [liberty_children $child timing] {
      set clock [liberty_attribute $timing related_pin]
      set type  [liberty_attribute $timing timing_type combinational]
      switch -- $type {
        setup_rising {
          set kinds {setup rise_constraint rise setup fall_constraint fall}
        }
        hold_rising {
          set kinds {hold rise_constraint rise hold fall_constraint fall}
        }
        rising_edge {
          # The model writes early times in the groups with an sdf_cond
          set timing_kind [expr {[liberty_attribute $timing sdf_cond] eq "" ? "late" : "early"}]
          set kinds [list $timing_kind cell_rise rise $timing_kind cell_fall fall]
        }
        min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path {
          continue
        }
        default {
          lappend other_arcs "$pin $type from $clock"
          continue
        }
      }
      foreach {kind table_name edge} $kinds {
        foreach table [liberty_children $timing $table_name] {
          if {[dict exists $model_arcs "$pin $clock $kind $edge"]} {
            lappend other_arcs "$pin second $kind $edge arc from $clock"
          }
          dict set model_arcs "$pin $clock $kind $edge" [table_of $table]
        }
      }
    }
  }
}
if {[catch {collect_pins [lindex $cells 0]} message]} {
  stop "model [file tail $model] unreadable: $message"
}

# Linear interpolation, and extrapolation, along each axis
proc interpolate {axis values at} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set high 1
  while {$high < [llength $axis] - 1 && [lindex $axis $high] < $at} {
    incr high
  }
  set low [expr {$high - 1}]
  set x_low  [lindex $axis $low]
  set x_high [lindex $axis $high]
  set y_low  [lindex $values $low]
  set y_high [lindex $values $high]
  expr {$y_low + ($y_high - $y_low) * ($at - $x_low) / double($x_high - $x_low)}
}

proc table_value {table conditions} {
  lassign $table variables axes rows
  foreach variable $variables {
    if {![dict exists $conditions $variable]} {
      error "axis $variable has no flat figure"
    }
  }
  switch [llength $variables] {
    0 {
      return [lindex $rows 0 0]
    }
    1 {
      return [interpolate [lindex $axes 0] [lindex $rows 0] [dict get $conditions [lindex $variables 0]]]
    }
    2 {
      set column {}
      foreach row $rows {
        lappend column [interpolate [lindex $axes 1] $row [dict get $conditions [lindex $variables 1]]]
      }
      return [interpolate [lindex $axes 0] $column [dict get $conditions [lindex $variables 0]]]
    }
  }
  error "table of [llength $variables] axes"
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The corner's views alone, the database, the constraints that the model was
# written from, and the corner's parasitics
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
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $corner $spef

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name] [get_property $clock period]
}
set clock_ports [dict keys $clocks]
foreach name $clock_ports {
  if {[llength [get_ports -quiet $name]] != 1} {
    stop "clock $name has no port of its name"
  }
}

# Ports against the model's pins
set inputs  {}
set outputs {}
set port_faults {}
foreach port [get_ports *] {
  set name      [get_full_name $port]
  set direction [get_property $port direction]
  if {![dict exists $model_pins $name]} {
    lappend port_faults "$name not in the model"
  } elseif {[dict get $model_pins $name] eq "supply"} {
    continue
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend port_faults "$name $direction, [dict get $model_pins $name] in the model"
  }
  if {$direction eq "input" && $name ni $clock_ports} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}
foreach name [dict keys $model_pins] {
  if {[llength [get_ports -quiet $name]] == 0} {
    lappend port_faults "model pin $name not a port"
  }
}
if {[llength $port_faults] > 0} {
  stop "ports and model pins differ: [join [lrange $port_faults 0 9] {, }]"
}

# Flat figures at the ports: slews as the ports have them, and the net load
# of each output, which the model's load axis starts from
proc port_slew {name edge} {
  get_property [get_ports $name] slew_max_$edge
}

set internal_loads [dict create]
proc output_load {name} {
  global internal_loads
  if {![dict exists $internal_loads $name]} {
    with_output_to_variable text [list report_net -corner $::corner $name]
    if {![regexp {Total capacitance:\s+([-0-9.eE+]+)} $text -> load]} {
      stop "no load of output $name in: $text"
    }
    dict set internal_loads $name $load
  }
  dict get $internal_loads $name
}

# Arcs from each input for each clock: launched at the clock's port with no
# delay, the setup arc is the capture period less the slack, and the hold
# arc is the negative hold slack. Clock-to-output is the arrival at each
# output from the clock's registers.
proc measure_flat_arcs {} {
  global clocks inputs outputs
  set arcs [dict create]
  dict for {clock period} $clocks {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach name $inputs {
      foreach edge {rise fall} {
        set late  [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay max]
        set early [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay min]
        if {[llength $late] > 0} {
          dict set arcs "$name $clock setup $edge" [expr {$period - [get_property [lindex $late 0] slack]}]
        }
        if {[llength $early] > 0} {
          dict set arcs "$name $clock hold $edge" [expr {-[get_property [lindex $early 0] slack]}]
        }
      }
    }
    foreach name $outputs {
      foreach edge {rise fall} {
        set late  [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay max]
        set early [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay min]
        if {[llength $late] > 0} {
          dict set arcs "$name $clock late $edge" [get_property [lindex $late 0] arrival]
        }
        if {[llength $early] > 0} {
          dict set arcs "$name $clock early $edge" [get_property [lindex $early 0] arrival]
        }
      }
    }
  }
  return $arcs
}

# Model against flat figures under one set of port conditions
set compared  0
set misses    {}
set unmatched {}
set worst     {0.0 ""}
set by_kind   [dict create]
proc compare_arcs {condition flat_arcs extra_load} {
  global model_arcs compared misses unmatched worst by_kind tolerance_ps tolerance_pct
  dict for {key flat} $flat_arcs {
    lassign $key name clock kind edge
    if {![dict exists $model_arcs $key]} {
      lappend unmatched "$condition: $key only flat"
      continue
    }
    set clock_slew [port_slew $clock rise]
    if {$kind in {setup hold}} {
      set at [dict create related_pin_transition $clock_slew constrained_pin_transition [port_slew $name $edge]]
    } else {
      set at [dict create input_net_transition $clock_slew \
        total_output_net_capacitance [expr {[output_load $name] + $extra_load}]]
    }
    if {[catch {table_value [dict get $model_arcs $key] $at} value]} {
      lappend unmatched "$condition: $key: $value"
      continue
    }
    incr compared
    dict incr by_kind $kind
    set difference [expr {$value - $flat}]
    set allowed    [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($flat))}]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$key, $condition"]
    }
    if {abs($difference) > $allowed} {
      lappend misses [list [expr {abs($difference)}] "$key, $condition" $value $flat $allowed]
    }
  }
  dict for {key table} $model_arcs {
    if {![dict exists $flat_arcs $key]} {
      lappend unmatched "$condition: $key only in the model"
    }
  }
}

# Ports as the model was written, with ideal edges and no load, then driven
# with a transition between the model's table points and loaded with the
# chip's 5 fF, so that the tables are read off their first points too
set transition_ps 30.0
set load_ff       5.0
set undriven [measure_flat_arcs]
foreach name $outputs {
  output_load $name
}
compare_arcs undriven $undriven 0.0

set_input_transition $transition_ps [all_inputs]
set_load $load_ff [get_ports $outputs]
set driven [measure_flat_arcs]
compare_arcs driven $driven $load_ff

# Paths from an input straight to an output would be combinational arcs,
# which this check does not compare
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay max -unconstrained]
if {[llength $through] > 0} {
  lappend other_arcs "flat path from [get_full_name [get_property [lindex $through 0] startpoint]]\
    to [get_full_name [get_property [lindex $through 0] endpoint]]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say "Timing model [file tail $model] against flat timing of [file tail $database] at the $corner corner ($tag)"
say [format "  ports            %6d inputs, %d outputs, clocks %s" [llength $inputs] [llength $outputs] $clock_ports]
say [format "  conditions       undriven, and driven with %.0f ps at every input and %.1f fF at every output" \
  $transition_ps $load_ff]
say [format "  model arcs       %6d, flat arcs %d undriven and %d driven, compared %d" [dict size $model_arcs] \
  [dict size $undriven] [dict size $driven] $compared]
foreach {kind label} {setup "setup" hold "hold" late "output, late" early "output, early"} {
  say [format "  %-16s %6d" $label [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]]
}
say [format "  largest gap      %8.2f ps at %s" {*}$worst]
if {[llength $misses] > 0} {
  say "  arcs beyond ${tolerance_ps} ps and ${tolerance_pct}%: model, flat, allowed (ps)"
  foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 19] {
    lassign $miss gap key value flat allowed
    say [format "    %-54s %9.2f %9.2f %6.2f" $key $value $flat $allowed]
  }
}
foreach item [lrange [concat $unmatched $other_arcs] 0 19] {
  say "    $item"
}

set ok [expr {[llength $misses] == 0 && [llength $unmatched] == 0 && [llength $other_arcs] == 0 && $compared > 0}]
say [format "%s timing_model.%s: %d arcs within %.0f ps or %.0f%%, %d beyond, %d without a counterpart, %d not compared" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner [expr {$compared - [llength $misses]}] $tolerance_ps $tolerance_pct \
  [llength $misses] [llength $unmatched] [llength $other_arcs]]
end_report [expr {!$ok}]
