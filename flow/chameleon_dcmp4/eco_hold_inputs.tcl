# ----------------------------------------------------------------------------
# eco_hold_inputs.tcl  More hold margin at the top's data inputs, for the
#                      hold round of its repair (flow/eco_hold.tcl)
# ----------------------------------------------------------------------------

# The top's input delays refer to the register whose clock arrives nearest
# the mean of its clock's tree (at_mean_arrival). The layout constraints
# keep the register that was picked on the clock tree stage's tree with both
# corners loaded (u_fabric_pipe.stage1_data_q[414] for the fabric inputs);
# the sign-off command picks one on the final layout at each corner alone.
# On the routed top the fabric inputs read 3.6 ps under zero by sign-off,
# where the flow's functional report read +2.7 ps and the repair's own
# session +7.3 ps. In this round alone every data input's minimum input
# delay is therefore set 8 ps earlier against the same register, which with
# the round's 10 ps margin covers those 10.9 ps and leaves about 7 ps.
# Maximum delays, and the test inputs that the tester holds for many cycles,
# stay as they are.
set eco_input_hold_extra 8
set test_inputs {scan_en scan_mode}

# The minimum input delays as the layout constraints wrote them, each with
# its clock and reference register, set again 8 ps earlier
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
set changed 0
foreach line [split [read $sdc_file] "\n"] {
  if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
          $line -> delay clock reference port]} {
    continue
  }
  if {$port in $test_inputs} {
    continue
  }
  set_input_delay [expr {$delay - $eco_input_hold_extra}] -clock [get_clocks $clock] -min -add_delay \
    -reference_pin [get_pins $reference] [get_ports $port]
  incr changed
}
close $sdc_file
if {$changed == 0} {
  error "ECO hold: no minimum input delay with a reference register in 5_route.sdc"
}
puts "ECO hold: minimum input delays of $changed inputs set $eco_input_hold_extra ps early"
