# ----------------------------------------------------------------------------
# power_grid.tcl  Tile rails, M5 straps and M8 supply pins
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions against the reserved and the top's tracks: each M5 strap
# on an M7 track of residue 5 modulo 8 and each M8 strap on such an M6
# track, so that every M5-M8 via lands on one M6 and one M7 track of the
# tile, away from the top's (residue 0) and the reserved ones (3 and 7).
# Every strap of a layer keeps that residue, so the straps and the gaps
# between them are whole multiples of 8 tracks. Those tracks are obstructed
# only after the grid (post_pdn.tcl): with them in place the grid builder
# left out nearly every M5-M8 via and then dropped the unconnected M8
# straps, 55 of 56 of each net.
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]
set m7_tracks  [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m6_tracks  [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m7_free    [expr {double([lindex $m7_tracks 5]) / $dbu}]
set m6_free    [expr {double([lindex $m6_tracks 5]) / $dbu}]
set period     [expr {8.0 * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]

# Offset of the first strap's centre from the core edge
proc strap_offset {free_track period core_edge} {
  set first [expr {$free_track + ceil(($core_edge + 1.0 - $free_track) / $period) * $period}]
  expr {$first - $core_edge}
}

# M5 straps over the channels and the macros, VDD and VSS one period of
# 0.512 um apart, pairs every 3.072 um, half the flat block's density: each
# M5-M8 via takes an M6 and an M7 track where it lands, and the tile has
# only M6 to cross its macro columns
set m5_width   0.120
set m5_pitch   [expr {6 * $period}]
set m5_spacing [expr {$period - $m5_width}]
set m5_offset  [strap_offset $m7_free $period $core_x]

# M8 straps, the tile's supply pins, from the south core edge to the north
# one: VDD and VSS 1.024 um apart, pairs every 3.072 um
set m8_width   0.480
set m8_pitch   [expr {6 * $period}]
set m8_spacing [expr {2 * $period - $m8_width}]
set m8_offset  [strap_offset $m6_free $period $core_y]
set m8_count   [expr {int(floor(($core_top - 1.0 - $core_y - $m8_offset - $m8_spacing - 2 * $m8_width) / $m8_pitch)) + 1}]

# Core grid
define_pdn_grid -name core -voltage_domains {CORE} -pins {M8}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -number_of_straps $m8_count
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
puts [format "Power grid: %d M8 strap pairs" $m8_count]

# SRAM grid, the core's M5 straps over each macro joined to its M4 rails
define_pdn_grid -name sram -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
