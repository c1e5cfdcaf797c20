# a last repair on the routed design: the place-and-route tool extracts the
# wires, mends setup, hold and the slew and load limits, routes what it
# changed and extracts again, and keeps a round only if it gains
# the detailed route step sets no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -recover -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)]

# leakage recovery and the reach of the spares, on this stage's own wires
extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES) -for_timing
source $::env(FLOW_DIR)/leakage_recovery.tcl
source $::env(FLOW_DIR)/spare_reach_finish.tcl
