# ----------------------------------------------------------------------------
# eco.tcl  Tile repair on the routed database
# ----------------------------------------------------------------------------

# The shared repair, whose detailed route of the opened nets stops after its
# first rounds. Over the tile's bank columns that left 58 violations whose
# count no longer fell, so the router goes on here for up to the 64 rounds
# of the routing stage, and the database is written again.
source [file join $::env(DESIGN_FLOW_DIR) eco.tcl]

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1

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

# The repair's new cells and buffers open about 3,700 nets, and the reroute
# can stall over the bank columns: 128 violations over bank 4 at the wider
# outline, and 5,660 when every signal wire was routed again on the repair's
# guides. The routed database of the routing stage, with no violations, then
# stands unrepaired, and its timing and slew misses stay listed.
set left [drc_count $drc_report]
if {$left > 0} {
  puts "ECO: $left router violations after the repair's route, the routing stage's database kept unrepaired"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
