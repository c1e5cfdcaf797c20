source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

set srams [lmap inst [macros] {$inst getName}]
set master [[$block findInst [lindex $srams 0]] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# four facing pairs along the north edge; the left one of each pair is
# mirrored, so both pin edges face the channel between them
set pairs [expr {[llength $srams] / 2}]
set channel $::env(SRAM_PAIR_CHANNEL)
set pair_width [expr {2 * $width + $channel}]
set span [expr {$core_x2 - $core_x1 - $::env(SRAM_WEST_MARGIN) - $::env(SRAM_EAST_MARGIN)}]
set gap [expr {($span - $pairs * $pair_width) / ($pairs - 1)}]
if {$gap < 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 940 "SRAM row does not fit: gap [format %.2f $gap] um"
}
set y [expr {$core_y2 - $height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$core_x1 + $::env(SRAM_WEST_MARGIN) + $pair * ($pair_width + $gap)}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box yMax] != [$core yMax]} {
    utl::error FLW 941 "$name is not flush with the core top"
  }
  puts [format "macro: %s %s at %.3f %.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
puts [format "macro: pair channel %.2f um, gap between pairs %.2f um" $channel $gap]
