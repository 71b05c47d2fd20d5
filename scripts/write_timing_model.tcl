# ----------------------------------------------------------------------------
# write_timing_model.tcl  Liberty model of the final block at one corner
# ----------------------------------------------------------------------------

set root     $::env(DESIGN_ROOT)
set corner   $::env(VIEW_CORNER)
set database $::env(VIEW_DB)
set spef     $::env(VIEW_SPEF)
set model    $::env(VIEW_MODEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# A level's own constraints for the views, and the placed database without
# parasitics, whose wires are then estimated and whose clocks stay ideal
set sdc $root/constraints/views.sdc
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
  set sdc $::env(VIEW_SDC)
}

set library_tags {slow SS typical TT fast FF}
if {![dict exists $library_tags $corner]} {
  puts "Error: corner '$corner' is not one of [dict keys $library_tags]"
  exit 1
}
foreach input [concat $database $spef $sdc] {
  if {![file readable $input]} {
    puts "Error: no file $input"
    exit 1
  }
}

# Views of this corner alone, LVT and SLVT, then the SRAM macros' typical
# views. With several corners in one session every model got the slow
# corner's clock-to-output times.
define_corners $corner
set tag [dict get $library_tags $corner]
foreach threshold {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]]
    if {[llength $views] == 0} {
      puts "Error: no $group $threshold view at $tag in $platform"
      exit 1
    }
    read_liberty -corner $corner [lindex $views 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

read_db $database
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $sdc
if {$spef ne ""} {
  read_spef -corner $corner $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Model
set name [[ord::get_db_block] getName]
file mkdir [file dirname $model]
write_timing_model -corner $corner -library_name ${name}_$corner -cell_name $name $model.part

# The writer takes each setup table's dependence on the pin's transition from
# the early delay of the port's net, which stays flat while the late delay
# grows with the transition (2.8 ps at 30 ps on a 15 fF input net). It also
# leaves out hold paths through a cell's arc from one output to another (the
# full adder's CON to SN). With VIEW_MEASURE_CHECKS at 1 the setup and hold
# tables are therefore timed again on the flat layout.
if {[info exists ::env(VIEW_MEASURE_CHECKS)] && $::env(VIEW_MEASURE_CHECKS) eq "1"} {
  source $root/scripts/model_checks.tcl
}

# A model of the placed database is an estimate, and its header says so.
# Every model's SRAM arcs rest on the macros' typical-only views.
set file [open $model.part]
set text [read $file]
close $file
set file [open $model.part w]
if {$spef eq ""} {
  puts $file "/* Estimate: $name at the $corner corner from the placed database, with estimated wires and\n   ideal clocks (no clock insertion delay in any arc) */"
} else {
  puts $file "/* $name at the $corner corner from the final database, its parasitics and its clock tree.\n   Paths through the SRAM macros rest on their typical-only views and are estimates. */"
}
puts -nonewline $file $text
close $file
file rename -force $model.part $model
puts "Timing model [file tail $model] of $name at the $corner corner ($tag)[expr {$spef eq "" ? ", an estimate" : ""}]"
