# the timing-driven placer leaves long broadcast nets with chains of a
# dozen and more buffers (721 ps of buffers where 77 ps of wire would do at
# the top), so the buffers are taken out and rebuilt from the placement:
# slew and load first, then setup on placed wires; the scan enable tree
# is kept. Hold waits for the clock tree, since ideal clocks mislead it.
# the detailed placement step sets no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
remove_buffers
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100 {*}[env_var_or_empty PLACE_REPAIR_ARGS]
repair_design
detailed_placement
estimate_parasitics -placement
