# ----------------------------------------------------------------------------
# exceptions.sdc  Reset pin of the tile's scan bypass
# ----------------------------------------------------------------------------

# core_rst_n reaches the logic only through the reset stages' bypass, which
# scan mode selects, so the tester drives every reset of the tile from the
# pin. In functional mode the bypass is off and the pin reaches no register.
# In shift mode the tester changes the pin in its own 100 MHz cycle, so
# shift.sdc times it as a port of that cycle and not against the core
# period. The pin has no hold relation to the clock.
set reset_pin [get_ports core_rst_n]
set_false_path -hold -from $reset_pin
