# ----------------------------------------------------------------------------
# eco_slew.tcl  Stronger drivers for the routed slew and load misses
# ----------------------------------------------------------------------------

# Read with the routed parasitics, before anything moves. A buffer or
# inverter that drives a net over the slew or load limit takes the strongest
# cell of its kind, and any other driver gets a strong buffer beside it, so
# that each miss opens one or two nets and the routed wire stays in place.
set violators $::env(REPORTS_DIR)/eco_slew_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set report [open $violators]
set nets   [dict create]
foreach line [split [read $report] "\n"] {
  if {![string match "*VIOLATED*" $line] || ![regexp {^(\S+)} $line -> pin_name]} {
    continue
  }
  set split [string last / $pin_name]
  set inst  [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    dict set nets [$net getName] $net
  }
}
close $report

set stronger {BUF BUFx16f_ASAP7_75t_L INV INVx13_ASAP7_75t_L}
set resized  0
set buffered 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  regexp {^([A-Z]+)} $master -> kind
  if {[dict exists $stronger $kind]} {
    replace_cell $inst [dict get $stronger $kind]
    incr resized
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$driver getAvgXY] -> x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_driver -net_name slew_driver_net
  incr buffered
}
puts "ECO: [dict size $nets] nets over the slew or load limit, $resized drivers resized, $buffered driven by a new buffer"
