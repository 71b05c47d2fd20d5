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

# The drivers of nets over the slew or load limit keep their cells. With the
# patched front end the reroute failed wherever they were made stronger: 104
# violations on M6 over column C in this round (1,057 at a 10 ps margin), and
# 2,274 in a round of their own on the routed repair, so the slew pins stay
# open (eco_slew.tcl, run by this repair at 78ca8d6).
set eco_extra_tcl        ""
source [file join $::env(DESIGN_FLOW_DIR) eco_sizing.tcl]

# Nets on the cells that a later round moved or resized, opened for routing
proc open_changed_nets {block before} {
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
  return [dict size $touched]
}

# Detailed routing of a later round, with the routing stage's 64 rounds where
# the first pass leaves violations; returns the violations left
proc route_round {drc_report} {
  detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
  set left [drc_count $drc_report]
  if {$left > 0} {
    detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
    set left [drc_count $drc_report]
  }
  return $left
}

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
} else {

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

  puts "ECO reset: [open_changed_nets $block $before] nets opened for routing"
  global_route -end_incremental

  set left [route_round $drc_report]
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
}


# Third round, on the second round's routed database: clock nets routed round
# the congestion
#
# With the patched front end the routing stage took the CRC lane's gated
# clock net from the middle column to the east channel round the north edge
# (231 um against a 76 um span, 58 ps of skew against the tile's 30 ps share);
# routed again alone on the routed tile it took 89 um with 0 violations. So
# every clock net from one driver to one load whose wire runs over 1.5 times
# the distance between its pins is routed again here, and nothing else. A
# failed route keeps the second round's database.
if {$left == 0} {
  set detoured {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] != 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [[$net getWire] getLength]
    if {$span > 20000 && $length > 1.5 * $span} {
      puts [format "ECO clock: %s routed %.1f um against a %.1f um span" [$net getName] \
        [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
      lappend detoured $net
    }
  }
  if {[llength $detoured] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach net $detoured {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set left [route_round $drc_report]
    if {$left > 0} {
      puts "ECO clock: $left router violations after this round's route, the second round's database kept"
    } else {
      foreach net $detoured {
        puts [format "ECO clock: %s routed again in %.1f um" [$net getName] [expr {[[$net getWire] getLength] / 1000.0}]]
      }
      filler_placement $::env(FILL_CELLS)
      global_connect
      if {![design_is_routed]} {
        error "ECO clock round left unrouted nets"
      }
      orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    }
  }
}
