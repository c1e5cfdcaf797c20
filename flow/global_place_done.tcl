source $::env(LEVEL_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
