source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_clock.tcl
source $::env(FLOW_DIR)/report_spares.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]

# parasitics as the stage knows them: placed wires before routing, the
# global routes, and the extraction of the routed layout, read for each
# corner
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    if {![file exists $::env(RESULTS_DIR)/$::env(STAGE).spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE).spef
    }
  }
}

set summary [summary_open]
summary_put $summary parasitics $::env(PARASITICS)
report_cells $summary
report_slack $summary
report_clocks $summary $::env(CORNERS)
report_spare_reach $summary

# congestion left by the global route, as markers of its last report; the
# router writes that report only where overflow remains, and the stage
# fails where routing fails, so no report is no overflow
if {[info exists ::env(CONGESTION_REPORT)]} {
  set markers 0
  if {[file exists $::env(CONGESTION_REPORT)]} {
    set stream [open $::env(CONGESTION_REPORT)]
    while {[gets $stream line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $stream
  }
  summary_put $summary overflow_edges $markers
}

# markers the router left, and the wire on each layer
if {[info exists ::env(DRC_REPORT)]} {
  if {![file exists $::env(DRC_REPORT)]} {
    utl::error FLW 996 "no router report $::env(DRC_REPORT)"
  }
  set markers 0
  set stream [open $::env(DRC_REPORT)]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
  summary_put $summary router_violations $markers
  summary_put $summary antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/$::env(STAGE)_antennas.rpt]
}
close $summary
