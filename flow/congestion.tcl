source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# a trial global route of the placed design, not kept
source $::env(FASTROUTE_TCL)
set guides $::env(OBJECTS_DIR)/$::env(STAGE)_trial.guide
global_route -allow_congestion -guide_file $guides \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt

# M6 wires that cross the SRAM row, counted on a cut through the middle of
# the easternmost SRAM, which every read wire going east passes
set summary [open $::env(RESULTS_DIR)/$::env(STAGE).congestion w]
set srams [lsort -real -index 0 [lmap inst [macros] {list [um [[$inst getBBox] xMin]] $inst}]]
if {[info exists ::env(SRAM_PAIR_CHANNEL)]} {
  lassign [box_um [[lindex $srams end 1] getBBox]] x1 y1 x2 y2
  set cut [expr {($x1 + $x2) / 2}]
  set crossing [dict create]
  set stream [open $guides]
  set net ""
  while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $words] == 5 && [lindex $words 4] in {M4 M5 M6}} {
      lassign [lmap value [lrange $words 0 3] {um $value}] gx1 gy1 gx2 gy2
      set layer [lindex $words 4]
      if {$gx1 <= $cut && $gx2 >= $cut} {
        set band [expr {$gy1 >= $y1 && $gy2 <= $y2 ? "row" : ($gy2 <= $y1 ? "band" : "")}]
        if {$band ne ""} {
          dict set crossing "$band $layer" $net 1
        }
      }
    }
  }
  close $stream
  set tracks [expr {int(($y2 - $y1) / [um [[[[ord::get_db] getTech] findLayer M6] getPitch]])}]
  puts $summary "sram_row_m6_tracks = $tracks"
  foreach key [lsort [dict keys $crossing]] {
    puts $summary "nets crossing [join $key { }] = [dict size [dict get $crossing $key]]"
  }
}
close $summary
puts [exec cat $::env(RESULTS_DIR)/$::env(STAGE).congestion]
