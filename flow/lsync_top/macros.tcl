source $::env(FLOW_DIR)/util.tcl

# the partitions stand north to south in name order, the first at the
# north edge, all on the top's track grid
set block [ord::get_db_block]
set quantum [track_quantum]
set west [snap_up [dbu $::env(PARTITION_WEST)] $quantum]
set edge [snap_up [dbu $::env(PARTITION_EDGE)] $quantum]
set channel [snap_up [dbu $::env(PARTITION_CHANNEL)] $quantum]
set die_y2 [[$block getDieArea] yMax]

set y $die_y2
foreach partition [macros] {
  set height [[$partition getMaster] getHeight]
  if {$y == $die_y2} {
    set y [expr {$y - $edge - $height}]
  } else {
    set y [expr {$y - $channel - $height}]
  }
  place_macro -macro_name [$partition getName] -location [list [um $west] [um $y]] -orientation R0
  set box [$partition getBBox]
  if {[$box xMin] != $west || [$box yMin] != $y} {
    utl::error FLW 971 "[$partition getName] moved off its place"
  }
  puts [format "macro: %s at %.3f %.3f" [$partition getName] [um [$box xMin]] [um [$box yMin]]]
}
