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
# otherwise count into every arc; the derates are this corner's
set ::env(TIMING_VIEW) 1
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
set_propagated_clock [all_clocks]

# the checks at the inputs keep the partition's derates, since a check
# joins its late data path and early clock path into one value that the
# top cannot derate; the delay arcs go without, because the top derates them
set model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$tag
write_timing_model -library_name $::env(DESIGN_NAME)_$tag ${model}_checks.lib
unset_timing_derate
write_timing_model -library_name $::env(DESIGN_NAME)_$tag ${model}_delays.lib
exec python3 $::env(PROJECT_DIR)/scripts/merge_timing_model.py --delays ${model}_delays.lib \
  --checks ${model}_checks.lib --output $model.lib
file delete ${model}_checks.lib ${model}_delays.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
