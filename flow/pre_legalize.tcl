# ----------------------------------------------------------------------------
# pre_legalize.tcl  One site of padding beside wide-pin cells
# ----------------------------------------------------------------------------

# Padding lives in the placer's session only, so every stage that legalizes
# sets it again. It is per master and wins over the flow's global padding.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Placement padding: [llength $padded_masters] masters with five or more signal pins"
