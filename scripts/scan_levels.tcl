# ----------------------------------------------------------------------------
# scan_levels.tcl  Scan chains traced through every level
# ----------------------------------------------------------------------------

# A chain may pass through the chains of a hardened block placed in the
# level. Those chains are traced in the block's own database first, whose
# lengths (SCAN_LEVEL_LENGTHS) the run on the level reads as SCAN_BLOCK_CHAINS.
# Sourced without SCAN_LEVEL_DB, the script only defines its procedures.

# scan_chains.tcl writes a report of its own when SCAN_CHAIN_REPORT is set
unset -nocomplain ::env(SCAN_CHAIN_REPORT)
source [file join $::env(DESIGN_ROOT) scripts scan_chains.tcl]

proc plain {name} {
  string map {\\ ""} $name
}

# Lengths of the block's chains, one line "MASTER INDEX LENGTH" each, into
# the dict block_chains
set block_chains [dict create]
proc read_block_chains {path} {
  global block_chains
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^(\w+)\s+(\d+)\s+(\d+)$} $line -> master index length]} {
      error "unread line in $path: $line"
    }
    dict set block_chains $master $index $length
  }
  close $file
}

# One chain from its scan output back to a scan input port: scan flops, and
# block chains entered at the block's scan output and left at its scan input
# of the same index. Returns {start flops blocks block_flops clocks}.
proc trace_chain {index} {
  global block block_chains
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$out_term eq "NULL"} {
    return [list "no port" 0 {} 0 {}]
  }
  set flops       0
  set blocks      {}
  set block_flops 0
  set clocks      [dict create]
  set seen        [dict create]
  lassign [scan_source [$out_term getNet]] kind object
  while {$kind eq "pin"} {
    set inst   [$object getInst]
    set master [$inst getMaster]
    set pin    [[$object getMTerm] getName]
    if {[dict exists $seen $inst]} {
      return [list "loop at [plain [$inst getName]]" $flops $blocks $block_flops $clocks]
    }
    dict set seen $inst 1
    if {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      incr flops
      dict incr clocks [scan_clock_of $inst]
      lassign [scan_source [[$inst findITerm SI] getNet]] kind object
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      if {![dict exists $block_chains [$master getName] $bit]} {
        return [list "[plain [$inst getName]]/$pin, no length for that block chain" $flops $blocks $block_flops $clocks]
      }
      lappend blocks "[plain [$inst getName]]/$bit"
      incr block_flops [dict get $block_chains [$master getName] $bit]
      set input [$inst findITerm "scan_in\[$bit\]"]
      if {$input eq "NULL"} {
        return [list "[plain [$inst getName]] without scan_in\[$bit\]" $flops $blocks $block_flops $clocks]
      }
      lassign [scan_source [$input getNet]] kind object
    } else {
      return [list "[plain [$inst getName]]/$pin" $flops $blocks $block_flops $clocks]
    }
  }
  if {$kind eq "port"} {
    return [list [$object getName] $flops $blocks $block_flops $clocks]
  }
  return [list "an undriven net" $flops $blocks $block_flops $clocks]
}

if {![info exists ::env(SCAN_LEVEL_DB)] || $::env(SCAN_LEVEL_DB) eq ""} {
  return
}

set database $::env(SCAN_LEVEL_DB)
set report   $::env(SCAN_LEVEL_REPORT)
if {![file readable $database]} {
  puts "Error: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  if {[catch {read_block_chains $::env(SCAN_BLOCK_CHAINS)} message]} {
    puts "Error: $message"
    exit 1
  }
}

# Every scan output of the level
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
if {[llength $indices] == 0} {
  puts "Error: no scan_out port in [$block getName]"
  exit 1
}

set file    [open $report.part w]
set lengths ""
if {[info exists ::env(SCAN_LEVEL_LENGTHS)] && $::env(SCAN_LEVEL_LENGTHS) ne ""} {
  set lengths [open $::env(SCAN_LEVEL_LENGTHS) w]
}
set broken 0
set total  0
foreach index [lsort -integer $indices] {
  lassign [trace_chain $index] start flops blocks block_flops clocks
  set length [expr {$flops + $block_flops}]
  incr total $length
  if {$start ne "scan_in\[$index\]"} {
    incr broken
  }
  set through [expr {[llength $blocks] > 0 ? "through [join $blocks {, }] ($block_flops flops)" : "no block"}]
  set line [format "Chain %2d  %5d flops  %5d own  %-48s from %-14s clocks %s" $index $length $flops $through \
    $start [expr {[dict size $clocks] > 0 ? $clocks : "none"}]]
  puts $line
  puts $file $line
  if {$lengths ne ""} {
    puts $lengths "[$block getName] $index $length"
  }
}
if {$lengths ne ""} {
  close $lengths
}

# Scan flops of this level, each of which must be on some chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set block_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [dict exists $block_chains [$master getName]]} {
    incr block_total [tcl::mathop::+ 0 {*}[dict values [dict get $block_chains [$master getName]]]]
  }
}
close $file
file rename -force $report.part $report

puts [format "Chains %d, %d flops on them; the level has %d scan flops and its blocks' chains %d" \
  [llength $indices] $total $scan_flops $block_total]
if {$broken > 0} {
  puts "$broken chains not whole from the scan input of their index"
  exit 1
}
if {$total != $scan_flops + $block_total} {
  puts "Chain lengths add up to $total, not to the [expr {$scan_flops + $block_total}] scan flops of the level and its blocks"
  exit 1
}
