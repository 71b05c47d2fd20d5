# ----------------------------------------------------------------------------
# pre_final_report.tcl  Sheet resistance of the supply-only layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report then stops. They carry only the supply mesh, so they take the
# sheet values of the sign-off extraction in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
