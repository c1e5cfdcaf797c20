# the east strip beside each partition, and the channels, which must stay
# empty
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set partitions [macros]
set strip_x1 [lindex [box_um [[lindex $partitions 0] getBBox]] 2]
set index 0
foreach partition $partitions {
  lassign [box_um [$partition getBBox]] x1 y1 x2 y2
  set density [region_density $strip_x1 $y1 $core_x2 $y2]
  summary_put $summary "strip $index density_pct" [format "%.1f (%.1f of %.1f um2)" \
    [dict get $density density] [dict get $density cells] [dict get $density rows]]
  if {$index > 0} {
    set channel [region_density $core_x1 $y2 $strip_x1 $previous_y1]
    summary_put $summary "channel $index cell_um2" [format %.1f [dict get $channel cells]]
  }
  set previous_y1 $y1
  incr index
}
set strip [region_density $strip_x1 $core_y1 $core_x2 $core_y2]
summary_put $summary "strip density_pct" [format "%.1f (%.1f of %.1f um2)" \
  [dict get $strip density] [dict get $strip cells] [dict get $strip rows]]
