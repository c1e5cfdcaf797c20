source $::env(FLOW_DIR)/util.tcl

# rows in the east strip for the top's logic, and a column in the west
# margin for the buffers of the link inputs; the channels hold no cells
set block [ord::get_db_block]
set strip_x1 0
set west_x1 ""
foreach partition [macros] {
  set box [$partition getBBox]
  set strip_x1 [expr {max($strip_x1, [$box xMax])}]
  set west_x1 [expr {$west_x1 eq "" ? [$box xMin] : min($west_x1, [$box xMin])}]
}
set site [site]
set site_width [$site getWidth]
set halo [dbu $::env(MACRO_ROWS_HALO_X)]
set core_x1 [[$block getCoreArea] xMin]
set strip_x1 [expr {$core_x1 + [snap_up [expr {$strip_x1 + $halo - $core_x1}] $site_width]}]
set core_x2 [[$block getCoreArea] xMax]
set sites [expr {($core_x2 - $strip_x1) / $site_width}]
set west_sites [expr {($west_x1 - $halo - $core_x1) / $site_width}]

foreach row [$block getRows] {
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $strip_x1 $y $orient HORIZONTAL $sites $site_width
  odb::dbRow_create $block ${name}_west $site $core_x1 $y $orient HORIZONTAL $west_sites $site_width
}

# placement keeps out of the west column until the port buffers are put
# there after the clock tree; the end caps at the row ends stay outside
set end_cap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set west_x2 [expr {$core_x1 + $west_sites * $site_width}]
set core_box [$block getCoreArea]
odb::dbBlockage_create $block [expr {$core_x1 + $end_cap}] [$core_box yMin] [expr {$west_x2 - $end_cap}] [$core_box yMax]
puts [format "rows: %d rows of %.3f um from x %.3f, and of %.3f um in the west margin" \
  [expr {[llength [$block getRows]] / 2}] [um [expr {$sites * $site_width}]] [um $strip_x1] \
  [um [expr {$west_sites * $site_width}]]]
