source $::env(FLOW_DIR)/util.tcl

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# every row piece must hold a tap, short ones beside the macros too
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set reach [expr {round($::env(TAP_REACH) * [$block getDbUnitsPerMicron])}]
set bare 0
set worst 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  if {[llength $xs] == 0} {
    puts "tap: row [$row getName] has no tap"
    incr bare
    continue
  }
  set xs [lsort -integer $xs]
  set far [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set far [expr {max($far, ($b - $a) / 2)}]
  }
  set worst [expr {max($worst, $far)}]
  if {$far > $reach} {
    puts "tap: row [$row getName] reaches [um $far] um from a tap"
    incr bare
  }
}
if {$bare} {
  utl::error FLW 950 "$bare rows have cells out of tap reach"
}
puts [format "tap: %d rows, farthest site %.2f um from a tap" [llength [$block getRows]] [um $worst]]
