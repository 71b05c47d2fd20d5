# ----------------------------------------------------------------------------
# buffer_trees.tcl  Placed buffer trees for high-fanout nets
# ----------------------------------------------------------------------------

# Timing-driven global placement buffers a net of some ten thousand loads by
# slew alone, as chains of twenty inverters and more, and the repair after it
# adds to them. The core reset behind each unit's stage, the fabric reset and
# scan_en each reach hundreds to thousands of flops.
# After global placement, each of these nets is taken back to its driver: the
# buffers and inverters behind it are removed, its loads of each polarity are
# collected, and one inverter serves the inverted ones. Each polarity then
# gets a tree by the placed loads. They are split across the longer side of
# their box into groups of at most tree_fanout, a buffer drives each group
# from its centre, and the same is done for these buffers, in groups of at
# most branch_fanout to keep the wires of the upper levels short, up to a
# single buffer at the driver. The tree's cells and its leaf nets are
# dont_touch, so that the repairs keep them, and the upper nets are left to
# timing repair, which may add repeaters on their long wires. The flow sources
# this inside a procedure, so the procedures' shared values are global.
global tree_fanout branch_fanout tree_cells tree_inverter tree_ports tree_registers
global block db core tree_serial tree_objects
set tree_fanout    16
set branch_fanout  8
set tree_cells     {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_inverter  INVx8_ASAP7_75t_L
set tree_ports     {scan_en}
set tree_registers {u_core_reset.sync_q* u_fabric_reset.sync_q* *_reset.stage_q*}

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# Names of earlier trees stay taken
proc tree_prefix {} {
  global block tree_serial
  while {[$block findNet "tree${tree_serial}_inverted"] ne "NULL"
         || [$block findInst "tree${tree_serial}_0_0"] ne "NULL"
         || [$block findInst "tree${tree_serial}_inverter"] ne "NULL"} {
    incr tree_serial
  }
  set prefix "tree$tree_serial"
  incr tree_serial
  return $prefix
}
set tree_serial 0

proc tree_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc tree_inverting {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc tree_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Loads behind a net through buffers and inverters, by polarity, with the
# repeaters passed. Empty if a clock pin, an output port or a kept net is
# reached.
proc tree_fanout_of {net} {
  set loads     [dict create 0 {} 1 {}]
  set repeaters {}
  set nets      {}
  set pending   [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current parity]
    lappend nets $current
    if {[$current isDoNotTouch] || ($current ne $net && [llength [$current getBTerms]] > 0)} {
      return {}
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        return {}
      }
      if {[tree_repeater $inst] && ![$inst isDoNotTouch]} {
        lappend repeaters $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {$parity ^ [tree_inverting $inst]}]
      } else {
        dict lappend loads $parity $iterm
      }
    }
  }
  list $loads $repeaters [lrange $nets 1 end]
}

# Groups of at most limit loads, as even in size as their count allows
proc tree_split {loads limit} {
  set count  [llength $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set cut    [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
         [tree_split [lrange $sorted $cut end] $limit]
}

# A tree from net to the given load pins, whose last level is one buffer
# beside the driver
proc tree_build {net iterms prefix driver_place} {
  global block db core tree_fanout branch_fanout tree_cells tree_objects
  set loads [lmap iterm $iterms { list $iterm {*}[tree_place $iterm] }]
  set level 0
  while {[llength $loads] > 1} {
    set master [$db findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
    set fanout [expr {$level == 0 ? $tree_fanout : $branch_fanout}]
    set groups [tree_split $loads $fanout]
    set next_loads {}
    set index 0
    foreach group $groups {
      set size [llength $group]
      if {[llength $groups] == 1} {
        lassign $driver_place x y
      } else {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double($size))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double($size))}]
      }
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
      set name   "${prefix}_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_objects $buffer
      if {$level == 0} {
        lappend tree_objects $branch
      }
      lappend next_loads [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $next_loads
    incr level
  }
  return $level
}

# Place of a net's driver, a cell's output or an input port's pin
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [tree_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [tree_place [lindex [$net getITerms] 0]]
}

# Roots: the test enable's port, and the outputs of the gates behind the last
# synchronizer stages and the core reset stages, which select between the pin
# and the registered reset
set roots {}
foreach port $tree_ports {
  lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $tree_registers {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set fanout [tree_fanout_of [$iterm getNet]]
    if {[llength $fanout] == 0} {
      continue
    }
    foreach load [concat {*}[dict values [lindex $fanout 0]]] {
      set gate [$load getInst]
      if {[$gate findITerm CLK] ne "NULL" || [$gate findITerm Y] eq "NULL"} {
        continue
      }
      set output [[$gate findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $roots} {
        lappend roots $output
      }
    }
  }
}

set tree_objects {}
set tree_count   0
set removed      0
foreach net $roots {
  set fanout [tree_fanout_of $net]
  if {[llength $fanout] == 0} {
    continue
  }
  lassign $fanout loads repeaters inner_nets
  set direct   [dict get $loads 0]
  set inverted [dict get $loads 1]
  if {[llength $direct] + [llength $inverted] <= $tree_fanout} {
    continue
  }

  # Back to the driver
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach inner $inner_nets {
    odb::dbNet_destroy $inner
  }
  incr removed [llength $repeaters]
  foreach iterm $direct {
    $iterm connect $net
  }
  set prefix [tree_prefix]
  set report "Buffer tree [$net getName]: [llength $direct] loads"

  # Inverted loads behind one inverter at the driver
  set driver_place [driver_place $net]
  if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [$db findMaster $tree_inverter] "${prefix}_inverter"]
    set inverted_net [odb::dbNet_create $block "${prefix}_inverted"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted {
      $iterm connect $inverted_net
    }
    $inverter setLocation {*}$driver_place
    $inverter setPlacementStatus PLACED
    lappend tree_objects $inverter
    if {[llength $inverted] > $tree_fanout} {
      set levels [tree_build $inverted_net $inverted ${prefix}_inverted $driver_place]
      append report ", [llength $inverted] inverted loads in $levels levels"
    }
  }

  if {[llength $direct] > $tree_fanout} {
    set levels [tree_build $net $direct $prefix $driver_place]
    append report ", direct in $levels levels"
  }
  puts $report
  incr tree_count
}

foreach object $tree_objects {
  $object setDoNotTouch 1
}
puts "Buffer trees: $tree_count nets, $removed repeaters removed, [llength $tree_objects] cells and leaf nets kept"

# Supply pins of the new cells
global_connect
