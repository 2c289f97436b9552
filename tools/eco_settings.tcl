# ----------------------------------------------------------------------------
# eco_settings.tcl : router settings of the repair on extracted routes
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl before its repair. The repair's own price of area against period would leave
# the last picoseconds of a routed block open; this stage spends area on them.
set_opt_config -area_per_period 25
