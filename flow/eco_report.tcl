source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE).spef
}
set block [ord::get_db_block]

# endpoints after the touched nets, as the change listed them; every one
# must exist in the base too, since the change adds no cell or port
set listing $::env(REPORTS_DIR)/6_eco_endpoints.tsv
if {![file exists $listing]} {
  utl::error FLW 860 "no list of the change's endpoints $listing"
}
set stream [open $listing]
gets $stream
set endpoints {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] kind name pin
  set term NULL
  if {$kind eq "cell" && [$block findInst $name] ne "NULL"} {
    set term [[$block findInst $name] findITerm $pin]
  } elseif {$kind eq "port"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    utl::error FLW 862 "endpoint not found in $::env(STAGE): $line"
  }
  lappend endpoints [sta::db_to_sta_pin $term]
}
close $stream
if {![llength $endpoints]} {
  utl::error FLW 863 "the change lists no endpoint after its nets"
}

# outputs of the spares in use
set spare_outputs {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend spare_outputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
}

set summary [open $::env(REPORTS_DIR)/$::env(STAGE)_change_timing.txt w]
summary_put $summary changed_endpoints [llength $endpoints]
summary_put $summary spares_in_use [llength $spare_outputs]
foreach scene $::env(CORNERS) {
  summary_put $summary "setup_wns_ps $scene" [format %.1f [worst_slack -max -scene $scene]]
  summary_put $summary "hold_wns_ps $scene" [format %.1f [worst_slack -min -scene $scene]]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $endpoints -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      utl::error FLW 861 "no $check path to the changed endpoints at $scene"
    }
    set path [lindex $paths 0]
    summary_put $summary "changed_${check}_ps $scene" [format "%.1f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $spare_outputs]} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $spare_outputs -path_delay $delay -scene $scene \
        -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        utl::error FLW 861 "no $check path through the spares in use at $scene"
      }
      set path [lindex $paths 0]
      summary_put $summary "spares_${check}_ps $scene" [format "%.1f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -through $spare_outputs -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 \
      > $::env(REPORTS_DIR)/$::env(STAGE)_spares_setup_$scene.rpt
  }
  report_checks -to $endpoints -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/$::env(STAGE)_change_setup_$scene.rpt
  report_checks -to $endpoints -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/$::env(STAGE)_change_hold_$scene.rpt
}
close $summary
