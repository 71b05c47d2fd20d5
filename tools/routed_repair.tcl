# ----------------------------------------------------------------------------
# routed_repair.tcl  laypnr's timing repair on a routed database, as a trial
# ----------------------------------------------------------------------------

# Sourced by a level's repair script on its routed and filled database, with
# both corners' parasitics loaded. It sets:
#   ::routed_repair_report  DRC report of the repaired route
#   ::routed_repair_seconds wall time that the repair's router calls share
#   ::routed_repair_setup_margin  setup slack in ps that the repair aims for
# and leaves ::routed_repair_kept at 1 where the repair is kept.
#
# repair_routed_timing (laypnr's own) sizes, buffers and moves clocks of late
# registers on extracted parasitics, routes and extracts again, and undoes
# the rounds that lose. The whole repair runs inside a trial (begin_trial,
# end_trial), which is taken back, wires and all, unless the route ends with
# no violation, setup gains and hold at either corner keeps at least the
# smaller of 0 and what it was before.
set ::routed_repair_kept 0
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set before_setup [worst_slack -max]
set before_slow  [worst_slack -min -corner slow]
set before_fast  [worst_slack -min -corner fast]

begin_trial
remove_fillers
repair_routed_timing -rounds 3 -all_gains -skip_design -setup_margin $::routed_repair_setup_margin -hold_margin 0 \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -or_seed 1 -verbose 1 -droute_time_limit $::routed_repair_seconds]
filler_placement $::env(FILL_CELLS)
global_connect

# The repair times most nets by a quick pricing; the judgement below goes by
# a full extraction of the repaired route
extract_parasitics -ext_model_file $rules

# Violations left on the repaired route, counted by the router itself
file delete $::routed_repair_report
detailed_route -check_only -output_drc $::routed_repair_report -verbose 0
set violations 0
if {[file exists $::routed_repair_report]} {
  set file [open $::routed_repair_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
set after_setup [worst_slack -max]
set after_slow  [worst_slack -min -corner slow]
set after_fast  [worst_slack -min -corner fast]
puts [format "Routed repair: setup %.1f to %.1f ps, hold slow %.1f to %.1f ps, hold fast %.1f to %.1f ps, %d router violations" \
  $before_setup $after_setup $before_slow $after_slow $before_fast $after_fast $violations]

if {$violations == 0 && [design_is_routed] && $after_setup > $before_setup
    && $after_slow >= min(0.0, $before_slow) && $after_fast >= min(0.0, $before_fast)} {
  end_trial -keep
  set ::routed_repair_kept 1
  puts "Routed repair: kept"
} else {
  end_trial -undo
  puts "Routed repair: taken back"
}
