# ----------------------------------------------------------------------------
# power_grid.tcl  Rails, M5 straps and the M8 and M9 mesh
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions against the reserved tracks
#
# Every fourth M6 and M7 track is reserved (index 3 modulo 4). The vias from
# M5 to M8 leave landing shapes on M6 and M7, so each M5 strap is centred on an
# M7 track of index 1 modulo 4 and each M8 strap on such an M6 track, midway
# between two reserved ones, and the vias keep to one cut. The grid is built
# before the reserved tracks are obstructed, since the grid builder leaves out
# every via that would touch an obstruction.
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]
set m7_tracks  [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m6_tracks  [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m7_free    [expr {double([lindex $m7_tracks 1]) / $dbu}]
set m6_free    [expr {double([lindex $m6_tracks 1]) / $dbu}]
set period     [expr {4.0 * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]

proc strap_offset {free_track period core_edge width} {
  set first [expr {$free_track + ceil(($core_edge + 1.0 - $free_track) / $period) * $period}]
  expr {$first - $width / 2 - $core_edge}
}

# At the chip's bumps the cell rails between M5 straps 11 periods apart gave
# 2.9% of static drop at global routing, and 6 periods gave 1.9%
set m5_width   0.120
set m5_pitch   [expr {6 * $period}]
set m5_spacing [expr {2 * $period - $m5_width}]
set m5_offset  [strap_offset $m7_free $period $core_x $m5_width]

# Each M5 strap reaches M8 through one cut a via layer, and at 20 periods
# these stacks gave most of the drop (2.09% at the clock tree, 1.34% at 6
# periods). M8 straps under 0.5 um need only the least spacing, so they are
# 0.48 um wide and stand 6 periods apart.
set m8_width   0.480
set m8_pitch   [expr {6 * $period}]
set m8_spacing [expr {3 * $period - $m8_width}]
set m8_offset  [strap_offset $m6_free $period $core_y $m8_width]

# M9 straps of 1 um and more that run side by side want 1 um between them, so
# the straps are 1.5 um wide and the pairs keep their centres
set m9_width   1.500
set m9_pitch   5.120
set m9_spacing 1.060
set m9_offset  2.050

# Core grid
define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid, the core's M5 straps over each macro joined to its M4 rails
define_pdn_grid -name sram -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
