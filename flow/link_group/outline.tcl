source $::env(FLOW_DIR)/util.tcl

# the outline is fixed at its RTL freeze value; the plan derives it from
# the cell area at 62% utilization
set db [ord::get_db]
set srams [macros]
if {[llength $srams] == 0 || [llength $srams] % 2} {
  utl::error FLW 920 "expected SRAMs in pairs, found [llength $srams]"
}
set sram [[lindex $srams 0] getMaster]
set cell_area [scan_cell_area]
set macro_area [expr {[llength $srams] * [master_area $sram]}]
set site [site]
lassign $::env(OUTLINE) die_width die_height
set die_x2 [dbu $die_width]
set die_y2 [dbu $die_height]
set margin [dbu $::env(DIE_MARGIN)]

# the core holds whole pairs of sites and whole rows
set site_pair [expr {2 * [$site getWidth]}]
set core_x2 [expr {$margin + (($die_x2 - 2 * $margin) / $site_pair) * $site_pair}]
set core_y2 [expr {$margin + (($die_y2 - 2 * $margin) / [$site getHeight]) * [$site getHeight]}]

# the SRAMs stand flush with the core top, so it must lie on the M4 pitch
# for their pins to meet the tracks
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
if {$core_y2 % $m4_pitch} {
  utl::error FLW 921 "core top [um $core_y2] um is off the M4 pitch"
}
if {$die_x2 % [track_quantum] || $die_y2 % [track_quantum]} {
  utl::error FLW 922 "outline $die_width x $die_height um is off the top's track grid"
}

set ::env(DIE_AREA) [list 0 0 [um $die_x2] [um $die_y2]]
set ::env(CORE_AREA) [list [um $margin] [um $margin] [um $core_x2] [um $core_y2]]
set core_um2 [expr {[um [expr {$core_x2 - $margin}]] * [um [expr {$core_y2 - $margin}]]}]
puts [format "outline: cells %.1f um2 as scan registers, SRAMs %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%% before taps, die %.3f x %.3f um" \
  [um [expr {$core_x2 - $margin}]] [um [expr {$core_y2 - $margin}]] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}] [um $die_x2] [um $die_y2]]
