source $::env(FLOW_DIR)/report.tcl

proc scan_name {object} {
  return [regexp {(^|/)scan_(en|in|out)(\[|$)} [get_full_name $object]]
}

proc report_cells {summary} {
  set figures [utilization]
  summary_put $summary cells [dict get $figures cell_count]
  summary_put $summary cell_um2 [format %.1f [dict get $figures cells]]
  summary_put $summary utilization_pct [format %.2f [dict get $figures utilization]]

  # threshold voltage mix of the standard cells, taps left out
  set flavours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[inst_kind $inst] eq "cell" && [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  dict for {flavour count} $flavours {
    summary_put $summary "cells $flavour pct" [format %.1f [expr {100.0 * $count / $total}]]
  }
}

proc report_slack {summary} {
  # timing: setup at the slow corner, hold at both
  summary_put $summary setup_wns_ps [format %.1f [worst_slack -max -scene slow]]
  summary_put $summary setup_tns_ps [format %.1f [total_negative_slack -max -scene slow]]
  summary_put $summary hold_wns_slow_ps [format %.1f [worst_slack -min -scene slow]]
  summary_put $summary hold_wns_fast_ps [format %.1f [worst_slack -min -scene fast]]

  # worst paths by class. The scan ports are timed at the core period in
  # the layout SDC, though no mode needs it, so they form classes of their
  # own and stay out of the functional worst slack.
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
  set macro_masters [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
  set macros {}
  foreach name $macro_masters {
    lappend macros {*}[get_cells -hierarchical -filter "ref_name == $name"]
  }
  set classes [dict create \
    input_to_register [list -from [get_ports $inputs] -to [all_registers -data_pins]] \
    register_to_output [list -from [all_registers -clock_pins] -to [get_ports $outputs]] \
    register_to_register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  if {[llength $macros]} {
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    set macro_inputs [lmap pin $macro_inputs {expr {[scan_name $pin] ? [continue] : $pin}}]
    set macro_outputs [lmap pin $macro_outputs {expr {[scan_name $pin] ? [continue] : $pin}}]
    dict set classes into_macro [list -to $macro_inputs]
    dict set classes out_of_macro [list -from $macro_outputs]
  }
  set functional 1e9
  dict for {class selection} $classes {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set functional [expr {min($functional, $slack)}]
      summary_put $summary "worst $class" [format "%.1f ps %s -> %s" $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      summary_put $summary "worst $class" "none"
    }
  }
  summary_put $summary functional_wns_ps [format %.1f $functional]
  set scan_selections [dict create \
    scan_enable [list -from [get_ports $::env(SCAN_EN_PORT)]] \
    scan_input [list -from [get_ports scan_in*]] \
    scan_output [list -to [get_ports scan_out*]]]
  dict for {class selection} $scan_selections {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      summary_put $summary "worst $class" [format "%.1f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -path_delay max -group_path_count 10 -format end -scenes slow \
    > $::env(REPORTS_DIR)/$::env(STAGE)_worst_ends.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -scenes slow \
    > $::env(REPORTS_DIR)/$::env(STAGE)_worst_paths.rpt
  if {[info exists ::env(EXTRA_REPORT_TCL)]} {
    source $::env(EXTRA_REPORT_TCL)
  }

  # design rules
  summary_put $summary slew_violations [sta::max_slew_violation_count]
  summary_put $summary cap_violations [sta::max_capacitance_violation_count]
}
