# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced from each output port
# ----------------------------------------------------------------------------

# Cell that drives a net, through buffers and inverters, as {kind object}:
# {pin ITERM}, {port BTERM} or {none {}}
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# Clock port behind a clock pin, through the tree and clock gates
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$driver findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return none
}

# Each chain from scan_out[index] back to its scan input, as a dict of
# index -> {flops start end clocks}. flops run from the scan input to the
# output, start is the port that feeds the first SI or the pin where the
# trace stopped, end is the cell that drives the output port, and clocks
# counts the flops by clock port.
proc scan_trace {block ports} {
  set chains [dict create]
  foreach index $ports {
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set flops  {}
    set seen   [dict create]
    set clocks [dict create]
    set end    none
    set start  none
    if {$out_term ne "NULL"} {
      lassign [scan_source [$out_term getNet]] kind object
      if {$kind eq "pin"} {
        set end [[$object getInst] getName]
      }
      while {$kind eq "pin"} {
        set inst [$object getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$object getMTerm] getName] ne "QN"
            || [dict exists $seen $inst]} {
          set start "[$inst getName]/[[$object getMTerm] getName]"
          break
        }
        dict set seen $inst 1
        set flops [linsert $flops 0 [$inst getName]]
        dict incr clocks [scan_clock_of $inst]
        lassign [scan_source [[$inst findITerm SI] getNet]] kind object
      }
      if {$kind eq "port"} {
        set start [$object getName]
      }
    }
    dict set chains $index [list $flops $start $end $clocks]
  }
  return $chains
}

# Chain order file for the shift simulation, one line a flop
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  read_db $::env(SCAN_CHAIN_DB)
  set block  [ord::get_db_block]
  set chains [scan_trace $block [lsort -integer [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { continue }
    set index
  }]]]
  set file   [open $::env(SCAN_CHAIN_REPORT) w]
  set broken 0
  dict for {index chain} $chains {
    lassign $chain flops start end clocks
    if {$start ne "scan_in\[$index\]"} {
      incr broken
    }
    puts [format "Chain %2d  %5d flops  %-14s -> scan_out\[%d\]  clocks %s" $index [llength $flops] $start $index $clocks]
    foreach flop $flops {
      puts $file "$index $flop"
    }
  }
  close $file
  if {$broken > 0} {
    puts "$broken chains not whole from their scan input"
    exit 1
  }
}
