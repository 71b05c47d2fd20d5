# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed top
# ----------------------------------------------------------------------------

# Sizing for setup and hold buffers, both to zero, with unchanged cells held
# in place. The full repair opened 4,757 nets on the routed top, and their
# reroute stopped at 17 violations over the tiles; this one opened 100,
# which routed clean. The slew misses of the hops across the tiles stay
# listed, since no repeater can stand over a tile.
set eco_global_route_tcl [file join $::env(LEVEL_FLOW_DIR) pre_global_route.tcl]
set eco_setup_margin     0

# Repeaters first on the hops that detour round the tiles
set eco_extra_tcl        [file join $::env(LEVEL_FLOW_DIR) detour_repeaters.tcl]
source [file join $::env(DESIGN_FLOW_DIR) eco_sizing.tcl]

# Second round, on the first round's routed database: a repair on extracted
# parasitics that may also buffer, move wires to faster layers and delay the
# clocks of late registers
#
# On the patched tile's views the top's routing stage read -127.0 ps, 311 of
# its 337 failing endpoints inside the reorder buffer, on wires from the cells
# that the placement left in the middle column to the banks' registers in the
# east band, whose clocks come 66 ps earlier. Sizing alone reached -29.4 ps.
# This round runs as a trial that is taken back unless its route is clean and
# setup gains (tools/routed_repair.tcl); its router calls share 40 minutes.
# The repair prices all but a few thousand nets quickly, about 2% off, which
# on these paths of 1.37 ns is 27 ps: aimed at 0 it read +1.6 ps itself and
# -21.6 ps once extracted, so it aims at 25 ps.
if {$left == 0} {
  set ::routed_repair_report       $::env(REPORTS_DIR)/5_4_eco_routed_drc.rpt
  set ::routed_repair_seconds      2400
  set ::routed_repair_setup_margin 25
  source [file join $::env(DESIGN_FLOW_DIR) .. tools routed_repair.tcl]
  if {$::routed_repair_kept} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  }
}

# Third round, on the routed database of the rounds before: the reset pin's
# wire to the tiles
#
# In shift mode the top holds its wire from core_rst_n to each tile's
# core_rst_n pin within 450 ps, the top's half of the 900 ps that the tiles'
# reset bypass shares (shift.sdc). The layout constraints hold the pin at one
# core period, and with the broadcast repeaters in the channel the repairs'
# buffer chain to the tiles read -20.1 ps against the 450 ps after the first
# round. This round, like the tile's second round, times those paths alone:
# it sizes the cells on them, on the first round's routed database, and
# routes again only the nets on those cells.
if {$left > 0} {
  puts "ECO reset: the first round's database was not kept, so neither is this round's"
  return
}

remove_fillers
set before [instance_state $block]
global_route -start_incremental
estimate_parasitics -global_routing
set tile_reset_pins [get_pins -of_objects [get_cells -filter "ref_name == dcmp_decoder" *] -filter "lib_pin_name == core_rst_n"]
set_max_delay 450 -ignore_clock_latency -from [get_ports core_rst_n] -to $tile_reset_pins
set_false_path -setup -from [all_clocks]
puts [format "ECO reset before: setup %.1f ps on the paths from core_rst_n" [worst_slack -max]]
repair_timing -setup -setup_margin 10 -skip_pin_swap -sequence sizeup,swap,vt_swap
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
