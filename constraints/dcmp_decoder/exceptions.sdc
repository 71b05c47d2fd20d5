# ----------------------------------------------------------------------------
# exceptions.sdc  Reset pin of the tile's scan bypass
# ----------------------------------------------------------------------------

# core_rst_n reaches the logic only through the reset stages' bypass, which
# scan mode selects, so the tester drives every reset of the tile from the
# pin. In functional mode the bypass is off and the pin reaches no register
# (func.sdc keeps it within one core period there). In shift mode its paths
# take the tile's half of the 900 ps (shift.sdc). The pin has no hold relation
# to the clock.
set reset_pin [get_ports core_rst_n]
set_false_path -hold -from $reset_pin
