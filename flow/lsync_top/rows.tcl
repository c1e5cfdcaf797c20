source $::env(FLOW_DIR)/util.tcl

# rows only in the east strip: the channels and the west margin hold no cells
set block [ord::get_db_block]
set strip_x1 0
foreach partition [macros] {
  set strip_x1 [expr {max($strip_x1, [[$partition getBBox] xMax])}]
}
set site [site]
set core_x1 [[$block getCoreArea] xMin]
set strip_x1 [expr {$core_x1 + [snap_up [expr {$strip_x1 + [dbu $::env(MACRO_ROWS_HALO_X)] - $core_x1}] [$site getWidth]]}]
set core_x2 [[$block getCoreArea] xMax]
set sites [expr {($core_x2 - $strip_x1) / [$site getWidth]}]

foreach row [$block getRows] {
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $strip_x1 $y $orient HORIZONTAL $sites [$site getWidth]
}
puts [format "rows: %d rows of %.3f um from x %.3f" [llength [$block getRows]] \
  [um [expr {$sites * [$site getWidth]}]] [um $strip_x1]]
