# ----------------------------------------------------------------------------
# scan_lengths.tcl  Shifted chain lengths against the layout's chain report
# ----------------------------------------------------------------------------

# Arguments: the chain report of scan_levels.tcl, the shift simulation's log
# and the number of chains that the level must have
lassign $argv report_path log_path chain_count

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

foreach path [list $report_path $log_path] {
  if {![file readable $path]} {
    verdict scan_lengths 0 "no file $path"
    finish
  }
}

# Report lines "Chain I  N flops ..."
set layout [dict create]
set file [open $report_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Chain\s+(\d+)\s+(\d+) flops} $line -> index length]} {
    dict set layout $index $length
  } elseif {[string trim $line] ne ""} {
    verdict scan_lengths 0 "unread line in $report_path: $line"
    finish
  }
}
close $file

# Chains the simulation passed, with the length that it measured
set shifted [dict create]
set file [open $log_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^PASS chain (\d+) \(\w+\): (\d+) flops} $line -> index length]} {
    dict set shifted $index $length
  }
}
close $file

verdict scan_chain_count [expr {[dict size $layout] == $chain_count}] \
  "[dict size $layout] chains in the layout's report, $chain_count expected"
foreach index [lsort -integer [dict keys $layout]] {
  set length [dict get $layout $index]
  if {![dict exists $shifted $index]} {
    verdict scan_length_$index 0 "chain $index of $length flops did not shift its pattern back"
  } else {
    set measured [dict get $shifted $index]
    verdict scan_length_$index [expr {$measured == $length}] \
      "chain $index shifted through $measured flops, $length in the layout's report"
  }
}
finish
