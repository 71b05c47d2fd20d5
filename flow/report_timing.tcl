# ----------------------------------------------------------------------------
# report_placement.tcl  Placed timing by mode at the slow corner
# ----------------------------------------------------------------------------

set mode     $::env(FLOW_MODE)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner views, LVT and SLVT, then the SRAM macros
foreach threshold {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $results/3_place.odb
read_sdc $::env(DESIGN_ROOT)/constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary and worst paths, ideal clocks
set summary [open $reports/placement_$mode.summary w]
foreach clock {core_clk fab_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary [format "%-8s %-8s worst_setup_slack_ps %.1f" $mode $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $summary [format "%-8s wns_ps %.1f" $mode [worst_slack -max]]
puts $summary [format "%-8s tns_ps %.1f" $mode [total_negative_slack -max]]
puts $summary [format "%-8s hold_wns_ps %.1f" $mode [worst_slack -min]]

# Threshold mix of the logic cells, taps and fill left out
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "%-8s cells %d slvt_pct %.1f" $mode $cells [expr {100.0 * $slvt / $cells}]]
close $summary

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/placement_$mode.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placement_$mode.electrical

# Placed DEF for the early sign-off check
if {$mode eq "func"} {
  write_def $results/3_place.def
}
