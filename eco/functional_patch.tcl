# ----------------------------------------------------------------------------
# functional_patch.tcl  A functional patch applied to the routed tile
# ----------------------------------------------------------------------------

# Held back (eco/README.rst); no build runs it. Reads the routed database
# ECO_IN and the patch ECO_DATA written by eco/functional_patch.py, adds the
# patch's gates and registers (scan flops on the clock leaf, scan enable and
# chain of the register named by ECO_REFERENCE, stitched in just ahead of it),
# rewires the patch's pins, places each new gate at the mean place of the
# cells on its nets and legalizes the new cells with every other cell held,
# routes the nets of the new cells again, fills, and writes ECO_OUT. The
# environment also gives FLOW_HOME, DESIGN_FLOW_DIR (the flow's hooks),
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS and ECO_DRC. No timing
# repair is made.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach threshold {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(ECO_IN)
source $::env(ECO_DATA)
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
  } elseif {[regexp {^1'[bh]([01])$} $name -> bit]} {
    error "constant $name in the patch"
  } else {
    set net [find_net $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
  }
  dict set nets $name $net
  return $net
}

remove_fillers
set new_insts {}
foreach cell $feco_cells {
  lassign $cell master_name name conn
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $conn {
    hook [$inst findITerm $pin] [net_of $net_name]
  }
  lappend new_insts $inst
}

# New registers: scan flops on the reference register's clock leaf and scan
# enable, stitched into its chain just ahead of it
set reference [find_inst $::env(ECO_REFERENCE)]
if {$reference eq "NULL"} { error "no reference register" }
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set clock_net [[$reference findITerm CLK] getNet]
set enable_net [[$reference findITerm SE] getNet]
set chain_net [[$reference findITerm SI] getNet]
set new_regs {}
foreach reg $feco_regs {
  lassign $reg name qn d
  set inst [odb::dbInst_create $block $flop_master [odb_name $name]]
  hook [$inst findITerm CLK] $clock_net
  hook [$inst findITerm SE] $enable_net
  hook [$inst findITerm D] [net_of $d]
  hook [$inst findITerm QN] [net_of $qn]
  hook [$inst findITerm SI] $chain_net
  set chain_net [net_of $qn]
  lappend new_regs $inst
  lappend new_insts $inst
}
[$reference findITerm SI] disconnect
hook [$reference findITerm SI] $chain_net

foreach rewire $feco_rewires {
  lassign $rewire inst_name pin net_name
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  hook $iterm [net_of $net_name]
}

# Places: the new registers beside the reference, each new gate at the mean
# place of the placed cells on its nets, three passes
lassign [$reference getLocation] rx ry
foreach inst $new_regs { $inst setLocation $rx $ry; $inst setPlacementStatus PLACED }
set placed [dict create]
foreach inst $new_regs { dict set placed [$inst getName] 1 }
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[lsearch -exact $new_regs $inst] >= 0} continue
    set xs {}; set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {$o eq $inst} continue
        if {[$o isPlaced] || [dict exists $placed [$o getName]]} {
          lassign [$o getLocation] x y
          lappend xs $x; lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
puts "Patch: [llength $feco_cells] gates, [llength $feco_regs] registers, [llength $feco_rewires] rewired pins"

# Legalize the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
source $::env(DESIGN_FLOW_DIR)/pre_global_route.tcl
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# Route the nets of the new cells, and of the moved scan link
set touched [dict create]
foreach inst [concat $new_insts [list $reference]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach rewire $feco_rewires {
  set inst [find_inst [lindex $rewire 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
source $::env(DESIGN_FLOW_DIR)/routing_layers.tcl
source $::env(DESIGN_FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Patch: [dict size $touched] nets opened for routing"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -or_seed 1 -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
