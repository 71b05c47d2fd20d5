# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold repair with a margin on the repaired and routed database
# ----------------------------------------------------------------------------

# The last round of a level's repair, in a session of its own: it reads the
# repaired database (5_route.odb) with the parasitics that the repair
# stage's timing report extracted from it, adds hold buffers wherever hold
# at either corner is under ECO_HOLD_MARGIN ps, holding setup at 0, and
# routes again only the nets on the new and moved cells. The repair rounds
# before it reroute nets after their own hold repair (the tile's clock
# round, the top's repair on extracted parasitics) and time the reroute on
# estimated wires, so their hold is only known once extracted. A route that
# ends with violations keeps the repaired database as it was.
#
# ECO_HOLD_EXTRA_TCL, where set, is a level's script that changes the
# constraints of this round alone before the repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(ECO_HOLD_GLOBAL_ROUTE_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
if {[info exists ::env(ECO_HOLD_EXTRA_TCL)] && $::env(ECO_HOLD_EXTRA_TCL) ne ""} {
  source $::env(ECO_HOLD_EXTRA_TCL)
}

set block  [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set output $::env(RESULTS_DIR)/5_5_eco_hold.odb

proc hold_summary {label} {
  puts [format "ECO hold %-6s setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps, margin %s ps" \
    $label [worst_slack -max] [worst_slack -min -corner slow] [worst_slack -min -corner fast] $::margin]
}

hold_summary before
if {[worst_slack -min -corner slow] >= $margin && [worst_slack -min -corner fast] >= $margin} {
  puts "ECO hold: hold keeps the margin at both corners, nothing to repair"
  orfs_write_db $output
  exit
}

# Placement and master of every instance, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::before $name]
        && [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

remove_fillers
global_route -start_incremental
source [file join $::env(DESIGN_FLOW_DIR) hold_census.tcl]
set census_report $::env(REPORTS_DIR)/hold_census_eco_hold.rpt
file delete $census_report
foreach corner {fast slow} {
  hold_endpoint_census before $corner $margin $census_report
}
repair_timing -hold -hold_margin $margin -setup_margin 0
hold_buffer_census eco_hold $census_report

# Legalization moves only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
hold_summary repair

# Nets on an added, moved or resized instance lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO hold: [dict size $touched] nets opened for routing"
global_route -end_incremental

proc drc_count {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Detailed routing of the opened nets, with the routing stage's 64 rounds
# where the first call leaves violations
set drc_report $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
set left [drc_count $drc_report]
if {$left > 0} {
  detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
  set left [drc_count $drc_report]
}
if {$left > 0} {
  puts "ECO hold: $left router violations after this round's route, the repaired database kept"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $output
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    error "ECO hold round left unrouted nets"
  }
  orfs_write_db $output
}
