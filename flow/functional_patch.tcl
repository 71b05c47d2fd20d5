# ----------------------------------------------------------------------------
# functional_patch.tcl  Functional patch applied to the placed database
# ----------------------------------------------------------------------------

# The patch from flow/functional_patch.py: new gates, new registers as scan
# flops, gates that drive nothing removed and register inputs rewired. The
# new registers take the clock, scan enable and chain of PATCH_REFERENCE and
# are stitched in just ahead of it; the clock tree stage and the chain
# reorder then treat them as any other flop. Every other cell keeps its place.
set platform [file join $::env(FLOW_HOME) platforms asap7]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach threshold {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(PATCH_DB_IN)
source $::env(PATCH_DATA)
set block [ord::get_db_block]
set db    [ord::get_db]

proc odb_name {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [odb_name $name]] }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

# Connections to nets that the buffer trees hold as dont_touch
proc hook {iterm net} {
  set kept [$net isDoNotTouch]
  if {$kept} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$kept} { $net setDoNotTouch 1 }
}

set nets [dict create]
proc net_of {name} {
  global block nets
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  if {[string match feco_* $name]} {
    set net [odb::dbNet_create $block $name]
  } else {
    set net [find_net $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
  }
  dict set nets $name $net
  return $net
}

# Gates that drive nothing after the patch
set emptied [dict create]
foreach name $patch_removals {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "no instance $name to remove" }
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set emptied [$net getName] $net
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $kept { $net setDoNotTouch 1 }
}

# New gates
set new_insts {}
foreach gate $patch_gates {
  lassign $gate master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    hook [$inst findITerm $pin] [net_of $net_name]
  }
  lappend new_insts $inst
}

# New registers
set reference [find_inst $::env(PATCH_REFERENCE)]
if {$reference eq "NULL"} { error "no register $::env(PATCH_REFERENCE)" }
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set clock_net  [[$reference findITerm CLK] getNet]
set enable_net [[$reference findITerm SE] getNet]
set chain_net  [[$reference findITerm SI] getNet]
lassign [$reference getLocation] reference_x reference_y
set new_registers {}
foreach register $patch_registers {
  lassign $register name output input
  set inst [odb::dbInst_create $block $flop_master [odb_name $name]]
  hook [$inst findITerm CLK] $clock_net
  hook [$inst findITerm SE] $enable_net
  hook [$inst findITerm SI] $chain_net
  hook [$inst findITerm D] [net_of $input]
  hook [$inst findITerm QN] [net_of $output]
  set chain_net [net_of $output]
  $inst setLocation $reference_x $reference_y
  $inst setPlacementStatus PLACED
  lappend new_registers $inst
  lappend new_insts $inst
}
[$reference findITerm SI] disconnect
hook [$reference findITerm SI] $chain_net

# Rewired pins
foreach rewire $patch_rewires {
  lassign $rewire inst_name pin net_name
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  hook $iterm [net_of $net_name]
}

dict for {name net} $emptied {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Each new gate at the mean place of the placed cells on its nets, in four
# passes so that chains of new gates find their places
set placed [dict create]
foreach inst $new_registers { dict set placed [$inst getName] 1 }
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[lsearch -exact $new_registers $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$other_inst isPlaced] || [dict exists $placed [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
puts "Patch: [llength $patch_gates] gates and [llength $patch_registers] registers added,\
  [llength $patch_removals] gates removed, [llength $patch_rewires] pins rewired"

# Legalize the new cells, every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]
detailed_placement
check_placement

# Timing of the new logic alone. The new gates come at the sizes of a
# netlist that no placement has repaired, and the clock tree stage's repair
# of the whole tile then resized 17,001 cells and left the global route 7
# gcell edges short at the die's edges, far from the front end. Here only the
# new cells may change, every other cell held dont_touch.
read_sdc $::env(PATCH_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells $held_cells]
estimate_parasitics -placement
puts [format "Patch timing before: setup %.1f ps" [worst_slack -max]]
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning
puts [format "Patch timing after: setup %.1f ps" [worst_slack -max]]
unset_dont_touch [get_cells $held_cells]
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
write_db $::env(PATCH_DB_OUT)
