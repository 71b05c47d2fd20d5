# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clock pins on the tree, then setup and hold repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Nets of a clock tree below a root that drive register clock pins
proc clock_leaf_nets {root} {
  set leaves  {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Each SRAM clock pin (25 fF) gets a strong buffer of its own beside it,
# driven by the net that drives the leaf buffer nearest to the pin, so that
# the macro's clock arrives with that of the registers beside it or earlier.
set db              [ord::get_db]
set sram_clock_cell BUFx16f_ASAP7_75t_L
set joined          0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set root   [$block findNet $root_name]
  set leaves [clock_leaf_nets $root]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set place [driver_place $leaf]
    if {[llength $place] == 0} {
      continue
    }
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # The leaf's driver and the net above it; a leaf driven by the clock gate
  # itself has none, and the pin joins the leaf
  set upper ""
  if {$best ne ""} {
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] findITerm A] ne "NULL"} {
        set leaf_buffer [$driver getInst]
        set upper [[$leaf_buffer findITerm A] getNet]
      }
    }
  }
  if {$upper eq "" || $upper eq "NULL"} {
    $iterm connect [expr {$best eq "" ? $root : $best}]
    incr joined
    continue
  }
  set name   "sram_clock_buffer_$joined"
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_cell] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr joined
}
global_connect
puts "Clock tree: $joined SRAM clock pins on buffers beside them"

# Port budgets count from the mean clock arrival, which the constraints read
# once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
