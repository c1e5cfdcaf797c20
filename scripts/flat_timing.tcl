# one corner and one mode of the whole hierarchy: every level's netlist and
# parasitics, the block's read once for each of its instances
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics, with the one-pin nets that no SPEF holds from a file of their own
read_spef $::env(FLAT_TOP_SPEF)
if {$::env(FLAT_TOP_ONE_PIN_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_ONE_PIN_SPEF)
}
set copies 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK)} {
    read_spef -path [get_full_name $cell] $::env(FLAT_BLOCK_SPEF)
    if {$::env(FLAT_BLOCK_ONE_PIN_SPEF) ne ""} {
      read_spef -path [get_full_name $cell] $::env(FLAT_BLOCK_ONE_PIN_SPEF)
    }
    incr copies
  }
}
puts "flat: block_copies $copies"
report_parasitic_annotation

# drivers without parasitics, each with its net or - for a pin on no net
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listing 0
foreach line [split $annotation "\n"] {
  if {[string match "Found *" $line]} {
    set listing [regexp {^Found \d+ unannotated drivers} $line]
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "flat: unannotated $name ?"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  puts "flat: unannotated $name [expr {$net eq "" ? "-" : [get_full_name $net]}]"
}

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

  # sinks of the tree: the flip-flops of every level, and apart from them the
  # clock pins of the macros (the SRAMs), but no clock gate
  foreach kind {sink macro} {
    set count($kind) 0
    set early($kind) ""
    set late($kind) ""
  }
  foreach pin [all_registers -clock $::env(FLAT_CLOCK) -edge_triggered -clock_pins] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $master is_memory] || [get_property $master is_macro]} {
      set kind macro
    } elseif {[get_property $master is_sequential] && ![get_property $master is_clock_gate]} {
      set kind sink
    } else {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$early($kind) eq "" || $min < [lindex $early($kind) 0]} {
      set early($kind) [list $min [get_full_name $pin]]
    }
    if {$late($kind) eq "" || $max > [lindex $late($kind) 0]} {
      set late($kind) [list $max [get_full_name $pin]]
    }
    incr count($kind)
  }
  foreach kind {sink macro} {
    puts "flat: ${kind}s $count($kind)"
    if {$count($kind)} {
      puts "flat: ${kind}_early [lindex $early($kind) 0] [lindex $early($kind) 1]"
      puts "flat: ${kind}_late [lindex $late($kind) 0] [lindex $late($kind) 1]"
    }
  }
}
report_checks -path_delay max -group_path_count 5 -format end -digits 2
report_checks -path_delay min -group_path_count 5 -format end -digits 2

# paths from the partitions into the top
set block_outputs {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK)} {
    lappend block_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set top_endpoints [all_outputs]
foreach cell [all_registers -cells] {
  if {[string first / [get_full_name $cell]] < 0} {
    lappend top_endpoints $cell
  }
}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through $block_outputs -to $top_endpoints -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts "flat: block_to_top $delay [get_property $path slack] [get_full_name [get_property $path startpoint]]\
      [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $delay -through $block_outputs -to $top_endpoints -group_path_count 1 \
      -sort_by_slack -digits 2
  }
}
