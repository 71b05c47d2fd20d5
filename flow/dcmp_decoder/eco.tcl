# ----------------------------------------------------------------------------
# eco.tcl  Tile repair on the routed database
# ----------------------------------------------------------------------------

# Sizing for setup and hold buffers, with unchanged cells held in place. The
# shared repair (slew repair, repeaters for far loads, buffering) opened
# 3,677 nets on the routed tile, and their reroute stalled at 128 violations
# over bank 4, so the routing stage's database stood unrepaired at -49.7 ps.
# The reroute of the opened nets took 11 to 15 ps of setup (+15.0 ps on the
# routed parasitics came out at -0.4 ps extracted), so the tile aims 25 ps
# above zero.
set eco_global_route_tcl [file join $::env(DESIGN_FLOW_DIR) pre_global_route.tcl]
set eco_setup_margin     25

# Stronger drivers first on the nets that the routed wire takes over the
# slew or load limit
set eco_extra_tcl        [file join $::env(LEVEL_FLOW_DIR) eco_slew.tcl]
source [file join $::env(DESIGN_FLOW_DIR) eco_sizing.tcl]

# Second round, on the first round's routed database: the reset bypass
#
# In shift mode the reset stages' bypass takes core_rst_n to every
# register's next-state logic, within the tile's 450 ps half of the 900 ps
# from the block's pin (shift.sdc). The layout constraints hold the pin at
# one core period, since the tighter bound changes the whole layout: in the
# repair after global routing it left the route at -144.9 ps of func setup
# (-56.7 ps without), and as part of the first round it opened 47 nets more,
# whose reroute sent one crossing net round column B and left -132.0 ps.
# This round therefore times the bypass alone: it sizes the cells of the
# paths from core_rst_n, on the first round's routed database, and routes
# again only the nets on those cells. Functional paths through the resized
# cells are timed again by the stage's reports with the extracted wires.

if {$left > 0} {
  puts "ECO reset: the first round's database was not kept, so neither is this round's"
  return
}

# Paths from the reset pin alone: every path that the clock launches is left
# out of this round's timing
remove_fillers
set before [instance_state $block]
global_route -start_incremental
estimate_parasitics -global_routing
set_max_delay 450 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -setup -from [get_clocks core_clk]
puts [format "ECO reset before: setup %.1f ps on the paths from core_rst_n" [worst_slack -max]]
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -sequence sizeup,swap,vt_swap
puts [format "ECO reset repair: setup %.1f ps on the paths from core_rst_n" [worst_slack -max]]
detailed_placement
check_placement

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
puts "ECO reset: [dict size $touched] nets opened for routing"
global_route -end_incremental

detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
set left [drc_count $drc_report]
if {$left > 0} {
  detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
  set left [drc_count $drc_report]
}
if {$left > 0} {
  puts "ECO reset: $left router violations after this round's route, the first round's database kept"
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    error "ECO reset round left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
