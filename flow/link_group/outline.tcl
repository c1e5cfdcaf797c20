source $::env(FLOW_DIR)/util.tcl

set db [ord::get_db]
set srams [macros]
if {[llength $srams] == 0 || [llength $srams] % 2} {
  utl::error FLW 920 "expected SRAMs in pairs, found [llength $srams]"
}
set sram [[lindex $srams 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set cell_area [scan_cell_area]
set macro_area [expr {[llength $srams] * [master_area $sram]}]

set tap [$db findMaster $::env(TAP_CELL_NAME)]
set site [site]
set row_height [um [$site getHeight]]
set halo $::env(MACRO_ROWS_HALO_X)
set utilization [expr {$::env(CORE_UTIL_TARGET) / 100.0}]

# the SRAM row sets the least width
set pairs [expr {[llength $srams] / 2}]
set pair_width [expr {2 * $sram_width + $::env(SRAM_PAIR_CHANNEL)}]
set min_width [expr {$::env(SRAM_WEST_MARGIN) + $::env(SRAM_EAST_MARGIN)
                     + $pairs * $pair_width + ($pairs - 1) * 2 * $halo}]

# taps and endcaps grow with the outline, so size twice
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set width [expr {max($min_width, $core_area / $height)}]
  set height [expr {$core_area / $width}]
  set rows [expr {$height / $row_height}]
  set sram_rows [expr {($sram_height + $halo) / $row_height}]
  set taps [expr {$rows * ($width / (2.0 * $::env(TAP_DISTANCE)) + 2) + $sram_rows * [llength $srams] * 2}]
  set tap_area [expr {$taps * [master_area $tap]}]
}

# the core top lies on the M4 pitch, so the SRAMs stand flush with it
# with their pins on tracks; of the row counts that allow it, the nearest
# is taken and the width follows
set margin [dbu $::env(DIE_MARGIN)]
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
set row_count [expr {int(round($height / $row_height))}]
for {set step 0} {1} {incr step} {
  if {($margin + ($row_count + $step) * [$site getHeight]) % $m4_pitch == 0} {
    incr row_count $step
    break
  }
  if {$step > 0 && ($margin + ($row_count - $step) * [$site getHeight]) % $m4_pitch == 0} {
    incr row_count -$step
    break
  }
}
set height [expr {$row_count * $row_height}]
set width [expr {max($min_width, $core_area / $height)}]
set core_x2 [expr {$margin + [snap_up [dbu $width] [expr {2 * [$site getWidth]}]]}]
set core_y2 [expr {$margin + $row_count * [$site getHeight]}]

# the die lies on the track grid of the top, so every copy keeps its pins
# on the top's tracks
set quantum [track_quantum]
set die_x2 [snap_up [expr {$core_x2 + $margin}] $quantum]
set die_y2 [snap_up [expr {$core_y2 + $margin}] $quantum]

set ::env(DIE_AREA) [list 0 0 [um $die_x2] [um $die_y2]]
set ::env(CORE_AREA) [list [um $margin] [um $margin] [um $core_x2] [um $core_y2]]
set core_um2 [expr {[um [expr {$core_x2 - $margin}]] * [um [expr {$core_y2 - $margin}]]}]

puts [format "outline: cells %.1f um2 as scan registers, SRAMs %.1f um2, taps %.1f um2 (estimate)" \
  $cell_area $macro_area $tap_area]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%, die %.3f x %.3f um" \
  [um [expr {$core_x2 - $margin}]] [um [expr {$core_y2 - $margin}]] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_um2}] [um $die_x2] [um $die_y2]]
