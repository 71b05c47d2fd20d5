# ----------------------------------------------------------------------------
# model_checks.tcl  Setup and hold tables timed on the flat layout
# ----------------------------------------------------------------------------

# Sourced by write_timing_model.tcl once the model stands in $model.part,
# with the corner's views, the database, the constraints and the parasitics
# loaded

set file [open $model.part]
set lines [split [read $file] \n]
close $file

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set axes     [dict create]
set tables   {}
set template ""
set pin      ""
set related  ""
set type     ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> axis values]} {
    dict set axes $template $axis [split $values ,]
  } elseif {[regexp {^\s*\}} $line]} {
    set template ""
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)"} $line -> related
  regexp {^\s*timing_type : (\w+)} $line -> type
  if {$type in {setup_rising hold_rising} && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table_template]} {
    if {[list $pin $related $type $edge $table_template] in $tables} {
      puts "Error: $pin has a second $type $edge table against $related"
      exit 1
    }
    lappend tables [list $pin $related $type $edge $table_template]
  }
}
if {[llength $tables] == 0} {
  puts "Error: no setup or hold table in [file tail $model]"
  exit 1
}

# Steps of the clock and of each pin
#
# One clock transition is set on every clock port at a time, and one
# transition on each pin, so every table must share the first table's clock
# axis and steps, and the tables of one pin its axis.
set first      [lindex $tables 0 4]
set clock_axis [dict get $axes $first index_1]
set pin_steps  [llength [dict get $axes $first index_2]]
set clock_of   [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set pin_axes [dict create]
set launched [dict create]
foreach table $tables {
  lassign $table pin related type edge table_template
  set pin_axis [dict get $axes $table_template index_2]
  if {[dict get $axes $table_template index_1] ne $clock_axis || [llength $pin_axis] != $pin_steps
      || ([dict exists $pin_axes $pin] && [dict get $pin_axes $pin] ne $pin_axis)} {
    puts "Error: table $table_template of $pin has steps of its own"
    exit 1
  }
  if {![dict exists $clock_of $related]} {
    puts "Error: $pin is checked against $related, which is no clock's port"
    exit 1
  }
  dict set pin_axes $pin $pin_axis
  if {![dict exists $launched "$pin $related"]} {
    set_input_delay 0 -clock [dict get $clock_of $related] -add_delay [get_ports $pin]
    dict set launched "$pin $related" 1
  }
}
set clock_ports [lsort -unique [lmap table $tables {lindex $table 1}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Launched at the pin with no delay, setup is the period less the slack and
# hold the negative slack
set measured [dict create]
foreach clock_slew $clock_axis {
  set_input_transition $clock_slew [get_ports $clock_ports]
  for {set step 0} {$step < $pin_steps} {incr step} {
    dict for {pin pin_axis} $pin_axes {
      set_input_transition [lindex $pin_axis $step] [get_ports $pin]
    }
    foreach table $tables {
      lassign $table pin related type edge
      set clock [dict get $clock_of $related]
      set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
      set path  [lindex [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay $delay] 0]
      if {$path eq ""} {
        puts "Error: no $delay path from $pin ($edge) to $related"
        exit 1
      }
      set slack [get_property $path slack]
      set value [expr {$delay eq "max" ? [get_property $clock period] - $slack : -$slack}]
      dict lappend measured $table [expr {round($value * 100) / 100.0}]
    }
  }
}

# ----------------------------------------------------------------------------
# Model with the timed tables
# ----------------------------------------------------------------------------

set text    ""
set skip    0
set largest 0.0
foreach line $lines {
  if {$skip} {
    foreach written [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $line] {
      set largest [expr {max($largest, abs($written - [lindex $values $count]))}]
      incr count
    }
    set skip [expr {![regexp {\);\s*$} $line]}]
    continue
  }
  append text $line \n
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)"} $line -> related
  regexp {^\s*timing_type : (\w+)} $line -> type
  if {$type in {setup_rising hold_rising} && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table_template]} {
    set values [dict get $measured [list $pin $related $type $edge $table_template]]
    set rows   {}
    for {set row 0} {$row < [llength $clock_axis]} {incr row} {
      lappend rows "\"[join [lrange $values [expr {$row * $pin_steps}] [expr {($row + 1) * $pin_steps - 1}]] ,]\""
    }
    append text " values([join $rows ",\\\n "]);\n"
    set skip  1
    set count 0
  }
}

set file [open $model.part w]
puts -nonewline $file [string range $text 0 end-1]
close $file
puts [format "Setup and hold tables: %d timed on the flat layout at %d points each, at most %.2f ps from the written ones" \
  [llength $tables] [expr {[llength $clock_axis] * $pin_steps}] $largest]
