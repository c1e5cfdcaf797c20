source $::env(FLOW_DIR)/util.tcl

set partitions [macros]
if {[llength $partitions] == 0} {
  utl::error FLW 970 "no partitions"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [$master getWidth]
set partition_height [$master getHeight]
set cell_area [scan_cell_area]
set site [site]

# partitions and channels on the top's track grid
set quantum [track_quantum]
set west [snap_up [dbu $::env(PARTITION_WEST)] $quantum]
set edge [snap_up [dbu $::env(PARTITION_EDGE)] $quantum]
set channel [snap_up [dbu $::env(PARTITION_CHANNEL)] $quantum]
set count [llength $partitions]
set die_y2 [expr {2 * $edge + $count * $partition_height + ($count - 1) * $channel}]

# the east strip holds every cell of the top, at its own utilization
set margin [dbu $::env(DIE_MARGIN)]
set core_height [expr {[um $die_y2] - 2 * [um $margin]}]
set strip_x1 [expr {$west + $partition_width + [dbu $::env(MACRO_ROWS_HALO_X)]}]
set strip_width [expr {$cell_area / ($::env(STRIP_UTIL_TARGET) / 100.0) / $core_height}]
set die_x2 [snap_up [expr {$strip_x1 + [dbu $strip_width] + $margin}] $quantum]

set row_count [expr {($die_y2 - 2 * $margin) / [$site getHeight]}]
set core_x2 [expr {$die_x2 - $margin}]
set core_y2 [expr {$margin + $row_count * [$site getHeight]}]
set ::env(DIE_AREA) [list 0 0 [um $die_x2] [um $die_y2]]
set ::env(CORE_AREA) [list [um $margin] [um $margin] [um $core_x2] [um $core_y2]]

puts [format "outline: %d partitions of %.3f x %.3f um, cells %.1f um2 as scan registers" \
  $count [um $partition_width] [um $partition_height] $cell_area]
puts [format "outline: die %.3f x %.3f um, strip %.3f um wide, utilization %.1f%% of the strip" \
  [um $die_x2] [um $die_y2] [um [expr {$core_x2 - $strip_x1}]] \
  [expr {100.0 * $cell_area / ([um [expr {$core_x2 - $strip_x1}]] * [um [expr {$core_y2 - $margin}]])}]]
