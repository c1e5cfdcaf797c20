source $::env(FLOW_DIR)/util.tcl

# the outline is fixed at its RTL freeze value; the plan derives it from
# the partitions' stack and the strip's cells at 50% utilization
set partitions [macros]
if {[llength $partitions] == 0} {
  utl::error FLW 970 "no partitions"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [$master getWidth]
set partition_height [$master getHeight]
set cell_area [scan_cell_area]
set site [site]
lassign $::env(OUTLINE) die_width die_height
set die_x2 [dbu $die_width]
set die_y2 [dbu $die_height]
set quantum [track_quantum]
if {$die_x2 % $quantum || $die_y2 % $quantum} {
  utl::error FLW 972 "outline $die_width x $die_height um is off the track grid"
}

# the partitions and channels must fill the height exactly
set edge [snap_up [dbu $::env(PARTITION_EDGE)] $quantum]
set channel [snap_up [dbu $::env(PARTITION_CHANNEL)] $quantum]
set count [llength $partitions]
set stack [expr {2 * $edge + $count * $partition_height + ($count - 1) * $channel}]
if {$stack != $die_y2} {
  utl::error FLW 973 "the partitions' stack is [um $stack] um tall, the outline $die_height um"
}

set margin [dbu $::env(DIE_MARGIN)]
set west [snap_up [dbu $::env(PARTITION_WEST)] $quantum]
set strip_x1 [expr {$west + $partition_width + [dbu $::env(MACRO_ROWS_HALO_X)]}]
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
