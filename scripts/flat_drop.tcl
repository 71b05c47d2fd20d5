# ----------------------------------------------------------------------------
# flat_drop.tcl  Static drop of the flat block and of each level
# ----------------------------------------------------------------------------

set root     $::env(DESIGN_ROOT)
set mode     $::env(DROP_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   slow
set supply   0.63
set nominal  0.70

# Report lines go to the log and to DROP_REPORT
file mkdir [file dirname $::env(DROP_REPORT)]
set report [open $::env(DROP_REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "PASS $name: $detail"
  } else {
    incr failed
    say "FAIL $name: $detail"
  }
}

proc stop {detail} {
  global report
  say "FAIL flat_drop: $detail"
  close $report
  exit 1
}

proc read_data {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
  set file [open $path]
  set data [read $file]
  close $file
  return $data
}

if {$mode ni {flat tile top}} {
  stop "mode '$mode' is neither flat, tile nor top"
}

# ----------------------------------------------------------------------------
# Views, layout and constraints
# ----------------------------------------------------------------------------

define_corners $corner
foreach threshold {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*]]
    if {[llength $views] == 0} {
      stop "no $group $threshold view at SS in $platform"
    }
    read_liberty -corner $corner [lindex $views 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
if {$mode eq "top"} {
  if {![file readable $::env(DROP_TILE_LIB)]} {
    stop "no timing model $::env(DROP_TILE_LIB)"
  }
  read_liberty -corner $corner $::env(DROP_TILE_LIB)
}
# The flat view as the database that the flat view check wrote, a level as
# its DEF
if {[info exists ::env(DROP_DB)] && $::env(DROP_DB) ne ""} {
  if {![file readable $::env(DROP_DB)]} {
    stop "no database $::env(DROP_DB)"
  }
  read_db $::env(DROP_DB)
} else {
  foreach lef $::env(DROP_LEFS) {
    if {![file readable $lef]} {
      stop "no LEF $lef"
    }
    read_lef $lef
  }
  if {![file readable $::env(DROP_DEF)]} {
    stop "no DEF $::env(DROP_DEF)"
  }
  read_def $::env(DROP_DEF)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

if {![file readable $::env(DROP_SDC)]} {
  stop "no constraints $::env(DROP_SDC)"
}
read_sdc $::env(DROP_SDC)
source $platform/setRC.tcl
source $root/flow/pre_final_report.tcl
estimate_parasitics -placement

# Every decoder is taken as busy, as every macro is taken as active, so
# each clock gate is taken as open and its output switches with its clock.
# The timer's own estimate through a gate's enable gave a tile from 4 to
# 100 mW of cells, by the activity that reached the enable.
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  stop "the timer's time unit is not 1 ps: $units"
}
set own_power [expr {$mode eq "flat" || ![info exists ::env(DROP_POWER)] || $::env(DROP_POWER) eq ""}]
set gates 0
foreach inst [$block getInsts] {
  if {!$own_power || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set plain [string map {\\ ""} [$inst getName]]
  set clock_pin [get_pins -quiet $plain/CLK]
  set gated_pin [get_pins -quiet $plain/GCLK]
  if {[llength $clock_pin] != 1 || [llength $gated_pin] != 1} {
    stop "clock gate $plain has no CLK and GCLK pins in the timer"
  }
  lassign [get_property $clock_pin activity] density duty
  set_power_activity -pins $gated_pin -density [expr {$density * 1e-12}] -duty $duty
  incr gates
}

# No data net switches more than once a cycle of the fastest clock. The
# timer's estimate adds the densities of both inputs at every XOR and full
# adder, so the CRC lane's trees reached 52 transitions a cycle and put
# 4.7 mW into 150 um2 of one tile. Glitches are not counted, as in the
# sign-off command's power. DROP_TOGGLE_LIMIT=0 leaves the estimate as it is.
set toggle_limit [expr {[info exists ::env(DROP_TOGGLE_LIMIT)] && $::env(DROP_TOGGLE_LIMIT) ne "" ? $::env(DROP_TOGGLE_LIMIT) : 1.0}]
set fastest ""
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {$period > 0 && ($fastest eq "" || $period < $fastest)} {
    set fastest $period
  }
}
set bounded {}
set highest 0.0
if {$own_power && $toggle_limit > 0} {
  if {$fastest eq ""} {
    stop "no clock with a period to bound the nets' activity"
  }
  set limit_density [expr {$toggle_limit / $fastest}]
  foreach pin [get_pins -hierarchical -quiet -filter "direction == output" *] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density * 1e-12 > $limit_density} {
      lappend bounded $pin
      set highest [expr {max($highest, $density * 1e-12 * $fastest)}]
    }
  }
  foreach pin $bounded {
    set_power_activity -pins $pin -density $limit_density -duty 0.5
  }
}

# Every macro at the specification's power, in watts. A tile alone and the
# top alone take each cell's power as the flat analysis computed it, and the
# top takes each tile at its whole power there, so that the levels' figures
# rest on the same load as the flat one. Without the flat analysis's powers
# (DROP_POWER empty) a tile takes its own, for a trial of its grid.
set macro_power {fakeram7_256x256 3.0e-3 fakeram7_64x256 1.5e-3 fakeram_256x128 1.5e-3}
set macro_count [dict create]
set flat_power  [dict create]
if {!$own_power} {
  set flat_power [read_data $::env(DROP_POWER)]
} elseif {$mode eq "top"} {
  stop "the top alone needs the flat analysis's powers of its tiles (DROP_POWER)"
}
set tile_master $::env(DROP_TILE_MASTER)
set taken 0
set taken_power 0.0
if {$mode eq "tile" && !$own_power} {
  set cell_power [dict get $flat_power cells [dict get $flat_power worst_tile]]
} elseif {$mode eq "top"} {
  set cell_power [dict get $flat_power cells top]
}
set macro_names [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set plain  [string map {\\ ""} $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst $name -power [dict get $macro_power $master] -corner $corner
    dict incr macro_count $master
    dict set macro_names $plain [dict get $macro_power $master]
  } elseif {$master eq $tile_master && $mode eq "top"} {
    if {![dict exists $flat_power totals $plain]} {
      stop "the flat analysis gives no power of tile $plain"
    }
    set_pdnsim_inst_power -inst $name -power [dict get $flat_power totals $plain] -corner $corner
    incr taken
    set taken_power [expr {$taken_power + [dict get $flat_power totals $plain]}]
  } elseif {[[$inst getMaster] isBlock]} {
    stop "macro $name of $master has no power of the specification"
  } elseif {!$own_power} {
    if {![dict exists $cell_power $plain]} {
      stop "the flat analysis gives no power of $plain"
    }
    set_pdnsim_inst_power -inst $name -power [dict get $cell_power $plain] -corner $corner
    incr taken
    set taken_power [expr {$taken_power + [dict get $cell_power $plain]}]
  }
}
if {!$own_power && $taken == 0} {
  stop "no power taken from the flat analysis"
}
set macro_total 0.0
dict for {master count} $macro_count {
  set macro_total [expr {$macro_total + $count * [dict get $macro_power $master]}]
}

# ----------------------------------------------------------------------------
# Tiles and feed
# ----------------------------------------------------------------------------

# The top's counts give each tile's place and the top's M9 straps
set top   [read_data $::env(DROP_TOP_COUNTS)]
set tiles [dict get $top tiles]
set straps [dict get $top straps]
if {[llength $tiles] == 0} {
  stop "the top's counts name no tile"
}

# A tile alone is fed where the top's M9 straps cross its M8 straps of the
# same rail. Every placement must see the same crossings in the tile's own
# coordinates, which mirroring in y keeps.
proc own_straps {block net_name layer_name} {
  set centers {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend centers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $centers
}

set feeds [dict create]
set crossings [dict create]
if {$mode eq "tile"} {
  set die [$block getDieArea]
  foreach net_name {VDD VSS} {
    set reference ""
    foreach entry $tiles {
      lassign $entry name orientation x_low y_low x_high y_high
      set xs {}
      foreach strap [dict get $straps $net_name] {
        lassign $strap strap_low strap_high
        if {$strap_high > $x_low && $strap_low < $x_high} {
          lappend xs [expr {($strap_low + $strap_high) / 2 - $x_low + [$die xMin]}]
        }
      }
      set xs [lsort -integer $xs]
      if {$reference eq ""} {
        set reference $xs
      } elseif {$xs ne $reference} {
        stop "tile $name sees other $net_name M9 crossings than the first tile"
      }
    }
    set points {}
    foreach strap [own_straps $block $net_name M8] {
      lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
      set y [expr {($strap_y_low + $strap_y_high) / 2}]
      foreach x $reference {
        if {$x >= $strap_x_low && $x <= $strap_x_high} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] == 0} {
      stop "no crossing of the top's $net_name M9 straps with the tile's M8 straps"
    }
    set path [file join [file dirname $::env(DROP_REPORT)] crossings_$net_name.vsrc]
    set file [open $path w]
    foreach point $points {
      lassign $point x y
      puts $file [format "%.3f, %.3f, %.3f, %.3f" [um $x] [um $y] 0.480 [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
    close $file
    dict set feeds $net_name [list $path [llength $points] "[llength $reference] M9 straps over [llength [own_straps $block $net_name M8]] M8 straps"]
    dict set crossings $net_name $points
  }

  # The same crossings as the sign-off command's feed points of the tile
  if {[info exists ::env(DROP_FEED_TOML)] && $::env(DROP_FEED_TOML) ne ""} {
    set file [open $::env(DROP_FEED_TOML) w]
    puts $file "# Generated by scripts/flat_drop.tcl (make check-flat-drop) from both final DEFs; do not edit."
    puts $file "# The tile is fed only where the top's M9 straps cross its M8 straps of the same rail."
    puts $file "\[power.sources\]"
    foreach net_name {VDD VSS} {
      puts $file "$net_name = \["
      foreach point [dict get $crossings $net_name] {
        lassign $point x y
        puts $file [format {  ["M8", %.3f, %.3f],} [um $x] [um $y]]
      }
      puts $file "\]"
    }
    close $file
  }
} else {
  foreach net_name {VDD VSS} {
    set path $::env(DROP_FEED)$net_name.vsrc
    set lines [lsearch -all -inline -not [split [string trim [read_data $path]] "\n"] ""]
    if {[llength $lines] == 0} {
      stop "no feed point in $path"
    }
    foreach line $lines {
      if {[llength [split $line ,]] != 4} {
        stop "unreadable feed line '$line' in $path"
      }
    }
    dict set feeds $net_name [list $path [llength $lines] "bumps of 16 um pads"]
  }
}

# ----------------------------------------------------------------------------
# Power of each level in the flat analysis
# ----------------------------------------------------------------------------

# Each cell's power as the timer gives it, each macro's as the specification
# gives it, by level: the top's own and each tile's, under the tile's own
# names
if {$mode eq "flat"} {
  set prefixes {}
  foreach entry $tiles {
    lappend prefixes "[string map {\\ ""} [lindex $entry 0]]/"
  }
  set cells  [dict create top {}]
  set totals [dict create top 0.0]
  foreach prefix $prefixes {
    dict set cells [string range $prefix 0 end-1] {}
    dict set totals [string range $prefix 0 end-1] 0.0
  }
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $macro_names $name]} {
      set power [dict get $macro_names $name]
    } else {
      set power [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]
    }
    set level top
    set own   $name
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set level [string range $prefix 0 end-1]
        set own   [string range $name [string length $prefix] end]
        break
      }
    }
    dict set cells $level $own $power
    dict set totals $level [expr {[dict get $totals $level] + $power}]
  }
  set worst_tile ""
  dict for {level total} $totals {
    if {$level ne "top" && ($worst_tile eq "" || $total > [dict get $totals $worst_tile])} {
      set worst_tile $level
    }
  }
  set file [open $::env(DROP_POWER) w]
  puts $file [list totals $totals worst_tile $worst_tile cells $cells]
  close $file
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Cells by place: the top's own, or the tile it stands in
proc region_of {x y} {
  global tiles mode
  if {$mode eq "tile"} {
    return tile
  }
  foreach entry $tiles {
    lassign $entry name orientation x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return [string map {\\ ""} $name]
    }
  }
  return top
}

set results [dict create]
foreach net_name {VDD VSS} {
  lassign [dict get $feeds $net_name] path points kind
  set voltages [file join [file dirname $::env(DROP_REPORT)] voltages_$net_name.csv]
  set errors   [file join [file dirname $::env(DROP_REPORT)] errors_$net_name.txt]
  file delete -force $voltages $errors
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}] -corner $corner
  if {[catch {analyze_power_grid -net $net_name -corner $corner -vsrc $path -voltage_file $voltages \
        -error_file $errors} message]} {
    set faults ""
    if {[file exists $errors] && [file size $errors] > 0} {
      set first ""
      set count 0
      set file [open $errors]
      while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
          incr count
        } elseif {$first eq "" && [string match "*bbox*" $line]} {
          set first [string trim $line]
        }
      }
      close $file
      set faults ", $count faults in [file tail $errors], the first at $first"
    }
    stop "analysis of $net_name ended with: $message$faults"
  }
  if {[file exists $errors] && [file size $errors] > 0} {
    set faults [llength [split [string trim [read_data $errors]] "\n"]]
    verdict drop.$mode.$net_name.connected 0 "$faults lines of connectivity faults in $errors"
  }

  # Worst drop by region from the voltage at every instance pin
  set worst [dict create]
  set count 0
  set file [open $voltages]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    set volts [string trim [lindex $fields end]]
    set x [string trim [lindex $fields end-2]]
    set y [string trim [lindex $fields end-1]]
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      close $file
      stop "unreadable line '$line' in $voltages"
    }
    incr count
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set region [region_of [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop [string trim [lindex $fields 0]] $x $y]
    }
  }
  close $file
  if {$count == 0} {
    stop "no instance pin in $voltages (header '$header')"
  }
  dict set results $net_name [list $worst $count $points $kind]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set limit [expr {$::env(DROP_LIMIT_PCT) / 100.0 * $nominal * 1000.0}]
proc millivolts {drop} {
  format "%.2f mV (%.3f%%)" [expr {$drop * 1000.0}] [expr {$drop / 0.70 * 100.0}]
}

say ""
set titles {
  flat "flat with every level"
  tile "one tile alone, fed at the crossings"
  top  "the top alone, tiles as macros"
}
say [format "Static drop of %s, %s, at the slow corner (%.2f V), against %.2f%% of %.2f V (%.2f mV)" \
  [$block getName] [dict get $titles $mode] $supply $::env(DROP_LIMIT_PCT) $nominal $limit]
say [format "  macros           %d at the specification's power, %.1f mW" \
  [tcl::mathop::+ 0 {*}[dict values $macro_count]] [expr {$macro_total * 1000.0}]]
if {$own_power} {
  say [format "  clock gates      %d taken as open" $gates]
  if {$toggle_limit > 0} {
    say [format "  activity         %d outputs bounded to %g transition a cycle of %.0f ps, the highest estimate %.1f" \
      [llength $bounded] $toggle_limit $fastest $highest]
  } else {
    say "  activity         the timer's estimate, unbounded"
  }
}
if {$mode eq "flat"} {
  dict for {level total} $totals {
    say [format "  power            %-24s %.1f mW, cells and macros" $level [expr {$total * 1000.0}]]
  }
} elseif {$own_power} {
  say "  power            the tile's own, every clock gate open"
} else {
  say [format "  power            %d instances at their flat power, %.1f mW%s" $taken [expr {$taken_power * 1000.0}] \
    [expr {$mode eq "tile" ? ", those of [dict get $flat_power worst_tile]" : ", tiles whole"}]]
}
foreach net_name {VDD VSS} {
  lassign [dict get $results $net_name] worst count points kind
  say [format "  %-3s feed         %d points (%s), %d instance pins" $net_name $points $kind $count]
  set overall 0.0
  set where ""
  foreach region [lsort [dict keys $worst]] {
    lassign [dict get $worst $region] drop pin x y
    say [format "  %-3s %-12s %s at %s (%.3f, %.3f)" $net_name $region [millivolts $drop] $pin $x $y]
    if {$drop > $overall} {
      set overall $drop
      set where $region
    }
  }
  if {$mode eq "flat"} {
    verdict drop.flat.$net_name [expr {$overall * 1000.0 <= $limit}] \
      "worst [millivolts $overall] in $where against [format %.2f $limit] mV"
  } else {
    say [format "  %-3s %-12s worst %s against the %s's share of %.2f mV: %s" $net_name $mode [millivolts $overall] \
      $mode $limit [expr {$overall * 1000.0 <= $limit ? "within" : "over"}]]
  }
}

say ""
if {$mode eq "flat"} {
  say "$passed passed, $failed failed"
} else {
  say "The $mode's figure is reported beside its share; the flat analysis judges the block."
}
close $report
exit [expr {$failed > 0}]
