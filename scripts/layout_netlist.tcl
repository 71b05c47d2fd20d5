# ----------------------------------------------------------------------------
# layout_netlist.tcl  Logical netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)

# Tap, filler and decap cells carry no logic and no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
puts "Physical cells left out: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)
