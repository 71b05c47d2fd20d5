# ----------------------------------------------------------------------------
# pass_through_repeaters.tcl  Pass-through bits buffered at the tile edges
# ----------------------------------------------------------------------------

# Each pass-through bit runs from stage 1 at the west edge to stage 2 at the
# east edge, across both tile pairs. The top can place no cell over a tile,
# so the repairs' buffers on these nets were legalized wherever room was
# left, and some hops ran on for 300 um. After global placement each bit
# gets three repeaters at its pins' height, which lies in a west-east
# corridor (pin_placement.tcl): at the west band's east edge, in the middle
# column and at the east band's west edge, so that no hop is longer than a
# tile and its margins. The repeaters are dont_touch, so that the repairs
# keep them, and the nets between them are left to the repairs.
global block db
set block    [ord::get_db_block]
set db       [ord::get_db]
set geometry [top_geometry $block]
set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
set reach    [top_dbu $block 1.0]

set width     [$repeater getWidth]
set west_x    [expr {[dict get $geometry west_x] - $reach - $width}]
lassign [dict get $geometry middle_column] column_low column_high
set middle_x  [expr {($column_low + $column_high - $width) / 2}]
set east_x    [expr {[lindex [dict get $geometry east_band] 0] + $reach}]

set added 0
foreach inst [$block getInsts] {
  if {![string match {u_fabric_pipe.out_*} [$inst getName]]} {
    continue
  }
  set d_pin [$inst findITerm D]
  set net   [$d_pin getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Stage 1 of the same bit
  set stage_name [string map {out_data stage1_data_q out_valid stage1_valid_q} [$inst getName]]
  set stage [$block findInst $stage_name]
  if {$stage eq "NULL"} {
    utl::error FLW 966 "No stage 1 flop $stage_name for [$inst getName]"
  }

  # Both stages at their pins' height. In their edge strips global placement
  # spread the flops over the whole height, out of their pins' order, and the
  # repeaters between them then stood in the wrong corridor.
  set port [$block findBTerm [string map {u_fabric_pipe.out_ fab_out_} [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""]]]
  if {$port eq "NULL"} {
    utl::error FLW 967 "No output port for [$inst getName]"
  }
  lassign [$port getFirstPinLocation] found -> y
  foreach flop [list $stage $inst] {
    $flop setLocation [lindex [$flop getLocation] 0] $y
  }
  lassign [$stage getLocation] stage_x stage_y

  # The inverter that turns stage 2's QN into the port's value, and any
  # buffer on the way, go beside stage 2. Global placement put them where the
  # flop stood before it moved to its pin's height, and in one run that left
  # an inverter 275 um north of its flop and the bit 180 ps over its budget.
  lassign [$inst getLocation] out_x out_y
  set driver [[$port getNet] getFirstOutput]
  while {$driver ne "NULL" && [$driver getInst] ne $inst
         && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setLocation $out_x $out_y
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }

  # Buffers and inverters between the stages go beside stage 1, so that the
  # bit leaves the west band only through the repeaters. Timing-driven
  # placement buffers these nets already, and its buffers stand anywhere
  # along the way; one that also drives a scan link stays near stage 1
  # anyway, since the fabric chains run along the west strip.
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setLocation $stage_x $stage_y
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }

  set previous $net
  $d_pin disconnect
  set index 0
  foreach x [list $west_x $middle_x $east_x] {
    set name   "pass_repeater_${added}_$index"
    set buffer [odb::dbInst_create $block $repeater $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set previous $output
    incr index
  }
  $d_pin connect $previous
  incr added
}
puts "Pass-through repeaters: $added bits, three repeaters each"

# Supply pins of the new cells
global_connect
