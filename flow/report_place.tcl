source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

set summary [summary_open]
report_cells $summary
report_slack $summary

# regions: the SRAM pair channels, and the strip and channels of the top
set index 0
foreach channel [sram_channels] {
  set density [region_density {*}$channel]
  summary_put $summary "channel $index density_pct" [format "%.1f (%.1f of %.1f um2)" \
    [dict get $density density] [dict get $density cells] [dict get $density rows]]
  incr index
}
if {[info exists ::env(PARTITION_EDGE)]} {
  source $::env(LEVEL_DIR)/regions.tcl
}
close $summary
