# ----------------------------------------------------------------------------
# report_timing.tcl  Stage timing by mode at the slow and fast corners
# ----------------------------------------------------------------------------

set mode     $::env(FLOW_MODE)
set stage    $::env(FLOW_STAGE)
set name     $::env(FLOW_REPORT)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# The level's constraints, and the views of hardened blocks below it
set constraints $::env(DESIGN_ROOT)/constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
set block_views [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : {}}]

# Views by corner, LVT and SLVT, then the SRAM macros' typical views in both
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach threshold {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach view $block_views {
    read_liberty -corner $corner ${view}_$corner.lib
  }
}

read_db $results/$stage.odb
source $platform/setRC.tcl

# Wires as placed, as globally routed, or extracted from the routed layout
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {[string match {5_*} $stage]} {
  # One extraction, read back into each corner, since the extracted values
  # otherwise reach only one of them. The parasitics stay beside the
  # database for the repair on the routed layout.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $results/$stage.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Behind the tree the clocks are propagated and the port budgets count from
# their mean arrival
#
# The constraints are read after the wires, as sign-off reads them. The port
# budgets count from the register nearest the mean clock arrival when they
# are read, and on a tree without wires that mean is about half the wired
# one. Read first, they counted at global routing from a register 13 ps
# before the wired mean at the fast corner.
set tree_built [expr {$stage ne "3_place"}]
set ::clock_tree_built $tree_built
read_sdc $constraints/$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Summary and worst paths
set summary [open $reports/${name}_$mode.summary w]
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary [format "%-8s %-8s worst_setup_slack_ps %.1f" $mode $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $summary [format "%-8s wns_ps %.1f" $mode [worst_slack -max]]
puts $summary [format "%-8s tns_ps %.1f" $mode [total_negative_slack -max]]
set failing [find_timing_paths -path_delay max -slack_max 0 -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
puts $summary [format "%-8s failing_endpoints %d" $mode [llength $failing]]
foreach corner {slow fast} {
  puts $summary [format "%-8s setup_wns_ps_%s %.1f" $mode $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-8s setup_tns_ps_%s %.1f" $mode $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-8s hold_wns_ps_%s %.1f" $mode $corner [worst_slack -min -corner $corner]]
  puts $summary [format "%-8s hold_tns_ps_%s %.1f" $mode $corner [total_negative_slack -min -corner $corner]]
}

# High-fanout inputs: scan enable and the resets through their bypass
foreach {label ports} {scan_en {scan_en} resets {core_rst_n fab_rst_n}} {
  set port_list [get_ports -quiet $ports]
  if {[llength $port_list] == 0} {
    continue
  }
  set paths [find_timing_paths -from $port_list -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary [format "%-8s %s_slack_ps %.1f" $mode $label [get_property [lindex $paths 0] slack]]
  }
}

# Paths from the inputs and to the outputs, the clocks left out, against the
# port budgets
foreach {label direction ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
  set paths [find_timing_paths $direction $ports -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary [format "%-8s %s_slack_ps %.1f" $mode $label [get_property [lindex $paths 0] slack]]
  }
}

# Threshold mix of the logic cells, taps and fill left out
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "%-8s cells %d slvt_pct %.1f" $mode $cells [expr {100.0 * $slvt / $cells}]]
close $summary

# Failing endpoints grouped by the units of start and end, in the flat block
# (g_decoder[k].u_decoder.u_engine) and in the tile (u_engine)
proc unit_of {pin} {
  set name [get_full_name $pin]
  foreach pattern {
    {^(g_decoder\[\d+\]\.u_decoder\.u_engine\.u_crc)}
    {^(g_decoder\[\d+\]\.u_decoder\.u_\w+)}
    {^(g_decoder\[\d+\]\.u_decoder\.\w+)}
    {^(g_decoder\[\d+\]\.u_\w+)}
    {^(u_engine\.u_crc)}
    {^(u_\w+)}
  } {
    if {[regexp $pattern $name -> unit]} {
      return [regsub {\[\d+\]} $unit {[k]}]
    }
  }
  if {[string first / $name] < 0} {
    return "port [regsub -all {\[\d+\]} $name {}]"
  }
  return top
}
set groups [dict create]
foreach path $failing {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0]
  }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
}
set table [open $reports/${name}_$mode.groups w]
foreach {key value} [lsort -stride 2 -index {1 0} -real [dict get $groups]] {
  puts $table [format "%9.1f %7d  %s" {*}$value $key]
}
close $table

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_$mode.paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/${name}_$mode.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_$mode.electrical

# DEF of the stage for the early sign-off check
if {$mode eq "func"} {
  write_def $results/$stage.def
}
