# ----------------------------------------------------------------------------
# flat_estimates.tcl  Netlist and estimated parasitics of a saved stage
# ----------------------------------------------------------------------------

set database $::env(FLAT_DB)
set netlist  $::env(FLAT_NETLIST)
set spef     $::env(FLAT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file readable $database]} {
  puts "Error: no database $database"
  exit 1
}

# Views of the slow corner; the wires do not depend on the corner
foreach threshold {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extracted from routed wires, else estimated from the global routes or the
# placement, whichever the database holds
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
file mkdir [file dirname $spef]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set source "extracted from the routed wires"
} elseif {$guided} {
  estimate_parasitics -global_routing -spef_file $spef
  set source "estimated from the global routes"
} else {
  estimate_parasitics -placement -spef_file $spef
  set source "estimated from the placement"
}

# Taps, fill and decaps have no timing view and stay out of the netlist;
# hardened blocks stay in it
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

puts "Estimates of [file tail $database]: parasitics $source, [llength $physical] physical masters left out"
