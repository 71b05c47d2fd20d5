# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops to the kit's mux-D scan flop
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the LVT SDFH of the same drive, whose QN
# follows D while SE is low. The synchronizer stages stay plain. SE joins
# scan_en, and SI holds the flop's own output until the chains are stitched
# after global placement. The scan flop has two pins more than the plain one,
# which the database refuses to swap in place, so each flop is made anew under
# its own name.
set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [[$block findBTerm scan_en] getNet]
set plain_names  $::env(SCAN_PLAIN_INSTANCES)

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_\w+$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_names {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [llength $kept] kept plain"
foreach name $kept {
  puts "  plain $name"
}
