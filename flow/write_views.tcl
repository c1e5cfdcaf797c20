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
# otherwise count into every arc, and the corner derates, which the top
# applies to the partition's arcs itself
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$tag $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
