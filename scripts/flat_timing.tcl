# one corner and one mode of the whole hierarchy: every level's netlist and
# parasitics, the block's read once for each of its instances
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
set copies 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK)} {
    read_spef -path [get_full_name $cell] $::env(FLAT_BLOCK_SPEF)
    incr copies
  }
}
puts "flat: block_copies $copies"
report_parasitic_annotation

# the port budgets count from the mean clock arrival once a tree is built,
# so the constraints are read after the parasitics
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# figures
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
if {$propagated} {
  report_clock_skew -setup -clock $::env(FLAT_CLOCK) -digits 2
  report_clock_skew -hold -clock $::env(FLAT_CLOCK) -digits 2
  report_clock_latency -clock $::env(FLAT_CLOCK) -digits 2

  # sinks of the tree: the flip-flops of every level, without macros and clock gates
  set sinks 0
  set early ""
  set late ""
  foreach pin [all_registers -clock $::env(FLAT_CLOCK) -edge_triggered -clock_pins] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $master is_sequential] || [get_property $master is_clock_gate]
        || [get_property $master is_memory] || [get_property $master is_macro]} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$early eq "" || $min < [lindex $early 0]} {
      set early [list $min [get_full_name $pin]]
    }
    if {$late eq "" || $max > [lindex $late 0]} {
      set late [list $max [get_full_name $pin]]
    }
    incr sinks
  }
  puts "flat: sinks $sinks"
  if {$sinks} {
    puts "flat: sink_early [lindex $early 0] [lindex $early 1]"
    puts "flat: sink_late [lindex $late 0] [lindex $late 1]"
  }
}
report_checks -path_delay max -group_path_count 5 -format end -digits 2
report_checks -path_delay min -group_path_count 5 -format end -digits 2
