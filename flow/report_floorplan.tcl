source $::env(FLOW_DIR)/report.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# the settings the flow ran with, for the floorplan check
set settings [open $::env(RESULTS_DIR)/settings.txt w]
foreach name {DESIGN_NAME OUTLINE CORE_UTIL_TARGET DIE_MARGIN SRAM_PAIR_CHANNEL
              SRAM_WEST_MARGIN SRAM_EAST_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS SCAN_CHAINS
              PARTITION_WEST PARTITION_CHANNEL PARTITION_EDGE STRIP_UTIL_TARGET
              TAP_REACH GPL_TIMING_DRIVEN CORNERS SCAN_EN_PORT SCAN_PARTITION_CHAINS
              SCAN_ASYNC_PORTS SPARE_GROUP SPARE_TIE SPARE_REACH
              SPARE_SLEW_LIMIT SPARE_SLEW_MARGIN SPARE_REACH_MIN SPARE_TIES} {
  if {[info exists ::env($name)]} {
    puts $settings "$name = $::env($name)"
  }
}
close $settings

set summary [summary_open]
set figures [utilization]
summary_put $summary core_um2 [format %.1f [dict get $figures core]]
summary_put $summary cell_um2 [format %.1f [dict get $figures cells]]
summary_put $summary tap_um2 [format %.1f [dict get $figures taps]]
summary_put $summary macro_um2 [format %.1f [dict get $figures macros]]
summary_put $summary cells [dict get $figures cell_count]
summary_put $summary utilization_pct [format %.2f [dict get $figures utilization]]
lassign [box_um [[ord::get_db_block] getDieArea]] x1 y1 x2 y2
summary_put $summary die_um [format "%.3f x %.3f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
lassign [box_um [[ord::get_db_block] getCoreArea]] x1 y1 x2 y2
summary_put $summary core_um [format "%.3f x %.3f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
dict for {side count} [pin_sides] {
  summary_put $summary "pins [join $side { }]" $count
}
close $summary
