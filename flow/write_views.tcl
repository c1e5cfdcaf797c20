source $::env(FLOW_DIR)/util.tcl

# one corner a session: with several loaded, every view would take the
# slow corner's clock-to-output
set corner $::env(CORNERS)
set tag [dict get {slow ss typical tt fast ff} $corner]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# the view SDC leaves out the port drivers, which the model would
# otherwise count into every arc; the derates are those of the corner
set ::env(TIMING_VIEW) 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$tag $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
