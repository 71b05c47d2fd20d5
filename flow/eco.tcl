# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

# One round on the routed and filled database, with the parasitics that the
# route stage's timing report extracted from it. Extraction in this session
# would drop the router's patches from the database that is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source [file join $::env(DESIGN_FLOW_DIR) pre_global_route.tcl]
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

# Far loads over the slew limit
#
# The setup repairs before routing rebuild logic on the branch nets of the
# reset and scan-enable trees, and a rebuilt gate can stand 300 um from its
# branch, which the routed wire then cannot drive within the slew limit. On
# routed nets the repair only resizes. Loads more than 60 um from their
# driver that the timer lists over their limit with the routed parasitics
# are found here, before the incremental global route replaces those
# parasitics with estimates, and get a chain of buffers after the repair.
set far_distance 60.0
set dbu          [$block getDbUnitsPerMicron]
set far_nets     [dict create]
set violators    $::env(REPORTS_DIR)/eco_slew_violators.rpt
report_check_types -max_slew -violators > $violators
set report       [open $violators]
foreach line [split [read $report] "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  regexp {^(\S+)} $line -> pin_name
  set split     [string last / $pin_name]
  set inst      [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance for the slew violator $pin_name"
  }
  set iterm     [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net       [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [[$other getInst] getLocation] driver_x driver_y
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $far_distance * $dbu} {
        dict lappend far_nets [$net getName] $pin_name
      }
    }
  }
}
close $report
puts "ECO: [dict size $far_nets] nets with far loads over the slew limit"

# Repair with the fill taken out and the global routes kept
remove_fillers
set before [instance_state $block]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Repeaters for the far loads, one every 80 um from the loads back. Far
# loads of one net are grouped where they lie within 60 um of the group's
# first load, and each group gets its own chain: one chain towards the
# centre of loads scattered over the block left its last repeater driving
# 863 um of wire to nine loads (0.714 ns at SS, the released block's sign-off
# at df0d01e). The tree nets stay untouchable for the repairs, and are
# opened for this alone.
set repeater_step  80.0
set group_distance 60.0
set repeater_cell  BUFx4f_ASAP7_75t_L
set repeaters      0
dict for {net_name pin_names} $far_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set located {}
  foreach pin_name [lsort -unique $pin_names] {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    lassign [[$block findInst $inst_name] getLocation] load_x load_y
    lappend located [list $pin_name $load_x $load_y]
  }
  set groups {}
  while {[llength $located] > 0} {
    lassign [lindex $located 0] seed_name seed_x seed_y
    set group {}
    set rest  {}
    foreach entry $located {
      lassign $entry pin_name load_x load_y
      if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= $group_distance * $dbu} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set located $rest
  }
  set kept [$net isDoNotTouch]
  if {$kept} {
    unset_dont_touch [get_nets $net_name]
  }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set names {}
    foreach entry $group {
      lassign $entry pin_name load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      lappend names $pin_name
    }
    set count    [llength $group]
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set length   [expr {(abs($target_x - $driver_x) + abs($target_y - $driver_y)) / $dbu}]
    set stages   [expr {max(1, int(ceil($length / $repeater_step)) - 1)}]
    set loads    [get_pins $names]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set fraction [expr {double($stage) / ($stages + 1)}]
      set x [expr {($driver_x + $fraction * ($target_x - $driver_x)) / $dbu}]
      set y [expr {($driver_y + $fraction * ($target_y - $driver_y)) / $dbu}]
      set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list $x $y] \
                    -buffer_name far_load_repeater -net_name far_load_net]
      set loads [get_pins [get_full_name $buffer]/A]
      incr repeaters
    }
    puts "ECO: $net_name drives $count far loads over [format %.0f $length] um, $stages repeaters"
  }
  if {$kept} {
    set_dont_touch [get_nets $net_name]
  }
}
puts "ECO: $repeaters repeaters for far loads"


repair_timing -setup -setup_margin 0 -skip_pin_swap
source [file join $::env(DESIGN_FLOW_DIR) hold_census.tcl]
set census_report $::env(REPORTS_DIR)/hold_census_eco.rpt
file delete $census_report
foreach corner {fast slow} {
  hold_endpoint_census before $corner $::env(HOLD_SLACK_MARGIN) $census_report
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
