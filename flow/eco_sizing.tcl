# ----------------------------------------------------------------------------
# eco_sizing.tcl  Timing repair by sizing and hold buffers on a routed database
# ----------------------------------------------------------------------------

# The level's eco.tcl sets, before sourcing this:
#   eco_global_route_tcl  the level's global-route settings (layer adjustments)
#   eco_setup_margin      the setup slack in ps that the sizing aims for
#   eco_extra_tcl         optional: a script run before the sizing, with the
#                         routed wires and their parasitics still in place

# One round on the routed and filled database, with the parasitics that the
# route stage's timing report extracted from it. Extraction in this session
# would drop the router's patches from the database that is written.
source $::env(SCRIPTS_DIR)/load.tcl

# Only new and resized cells move in the repair's legalization
rename detailed_placement detailed_placement_free
proc detailed_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement_free {*}$args} result]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error $result
  }
  return $result
}

load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::eco_global_route_tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
}

set block [ord::get_db_block]

# Met when setup is not negative, hold keeps the flow's margin at both
# corners, the margin that the earlier stages repaired to, and no pin breaks
# Liberty's slew or capacitance limit
proc slack_summary {label} {
  set setup  [worst_slack -max]
  set slow   [worst_slack -min -corner slow]
  set fast   [worst_slack -min -corner fast]
  set slew   [sta::max_slew_violation_count]
  set load   [sta::max_capacitance_violation_count]
  set margin $::env(HOLD_SLACK_MARGIN)
  puts [format "ECO %-6s setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps, hold margin %s ps, %d slew and %d load violations" \
    $label $setup $slow $fast $margin $slew $load]
  expr {$setup >= 0 && $slow >= $margin && $fast >= $margin && $slew == 0 && $load == 0}
}

# Placement and master of every instance, to find what the repair changes
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

if {[slack_summary before]} {
  puts "ECO: timing met on the routed database with the hold margin, nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Repair with the fill taken out and the global routes kept
remove_fillers
set before [instance_state $block]
global_route -start_incremental
if {[info exists ::eco_extra_tcl] && $::eco_extra_tcl ne ""} {
  source $::eco_extra_tcl
}

# Sizing only. Buffering, the slew repair and repeaters for far loads open
# thousands of nets on a routed database (4,757 on the top, 3,677 on the
# tile), whose reroute then stalls over the macros; sizing and hold buffers
# open a few hundred. Slew misses stay with the level's listed rows.
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -sequence sizeup,swap,vt_swap
source [file join $::env(DESIGN_FLOW_DIR) hold_census.tcl]
set census_report $::env(REPORTS_DIR)/hold_census_eco.rpt
file delete $census_report
foreach corner {fast slow} {
  hold_endpoint_census before $corner $::env(HOLD_SLACK_MARGIN) $census_report
}
repair_timing -hold -hold_margin 0 -setup_margin 0
hold_buffer_census eco $census_report
detailed_placement
check_placement
slack_summary repair

# Nets on an added, moved or resized instance lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
puts "ECO: [dict size $touched] nets opened for routing"
global_route -end_incremental

# Detailed routing of the opened nets, then fill and supply connections
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed 1 -verbose 1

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

# The router's first call stops where its count no longer falls (50
# violations over the top's tiles after 10 rounds), so it goes on for up to
# the 64 rounds of the routing stage. With violations still left, the
# routing stage's database, which has none, stands unrepaired, and its
# timing misses stay listed.
set left [drc_count $drc_report]
if {$left > 0} {
  detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
  set left [drc_count $drc_report]
}
if {$left > 0} {
  puts "ECO: $left router violations after the repair's route, the routing stage's database kept unrepaired"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
