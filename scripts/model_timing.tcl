# one corner and one mode of the top: with the partition's timing models
# (macro), flat with every level's netlist and parasitics (flat), or as the
# top's own model in a wrapper (wrapper)
proc slack_text {value} {
  if {$value eq "" || abs($value) >= 1e29} {
    return none
  }
  return [format %.3f $value]
}

proc worst {pins property} {
  set found ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e29 && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc block_cells {} {
  set cells {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(MODEL_BLOCK)} {
      lappend cells $cell
    }
  }
  return $cells
}

# leaf loads of a net, and of the nets below the instance pins it reaches
proc leaf_loads {net skip} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {$name eq $skip || [get_property $pin direction] ni {input inout}} {
      continue
    }
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    } elseif {[set inner [get_nets -quiet $name]] ne ""} {
      lappend loads {*}[leaf_loads $inner ""]
    }
  }
  return $loads
}

proc report_ports {} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts "model: clock [get_name $clock] [get_full_name $source]"
    }
  }
  foreach port [get_ports *] {
    puts "model: port [get_full_name $port] [get_property $port direction]\
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
  }
}

set session $::env(MODEL_SESSION)
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(MODEL_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MODEL_TOP)

# parasitics: the top's own, and in flat timing the partition's for each instance
if {$session ne "wrapper"} {
  read_spef $::env(MODEL_TOP_SPEF)
  if {$::env(MODEL_TOP_ONE_PIN_SPEF) ne ""} {
    read_spef $::env(MODEL_TOP_ONE_PIN_SPEF)
  }
}
if {$session eq "flat"} {
  foreach cell [block_cells] {
    read_spef -path [get_full_name $cell] $::env(MODEL_BLOCK_SPEF)
    if {$::env(MODEL_BLOCK_ONE_PIN_SPEF) ne ""} {
      read_spef -path [get_full_name $cell] $::env(MODEL_BLOCK_ONE_PIN_SPEF)
    }
  }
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
      puts "model: unannotated $name ?"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    puts "model: unannotated $name [expr {$net eq "" ? "-" : [get_full_name $net]}]"
  }
}

# the port budgets count from the mean clock arrival once the tree is
# built, so the constraints are read after the parasitics
if {$session ne "wrapper"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# reference pins of the port budgets
if {$session ne "wrapper"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[llength $reference] != 4} {
      puts "model: reference $name none"
      continue
    }
    set pin [lindex $reference 3]
    puts "model: reference $name [get_full_name $pin] [slack_text [get_property $pin arrival_min_rise]]\
      [slack_text [get_property $pin arrival_max_rise]]"
  }
}

# flat timing can take the budgets from the registers that the top picks
# with the partition models, so that the two differ only in the partition
if {$session eq "flat" && $::env(MODEL_REFERENCES) ne ""} {
  set written $::env(MODEL_BUDGETS)
  write_sdc -no_timestamp $written
  set stream [open $written]
  set text [string map [list "\\\n" ""] [read $stream]]
  close $stream
  set budgets {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{?([^\}\] ]+)\}?\]} $line -> clock]} {
      error "no clock in '$line'"
    }
    set pin [dict get $::env(MODEL_REFERENCES) $clock]
    if {![regsub {\-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} $line "-reference_pin \[get_pins \{$pin\}\]" line]} {
      error "no reference pin in '$line'"
    }
    lappend budgets $line
  }
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  foreach line $budgets {
    eval $line
  }
  puts "model: budgets [llength $budgets]"
  foreach clock [all_clocks] {
    set pin [get_pins [dict get $::env(MODEL_REFERENCES) [get_name $clock]]]
    puts "model: referred [get_name $clock] [get_full_name $pin] [slack_text [get_property $pin arrival_min_rise]]\
      [slack_text [get_property $pin arrival_max_rise]]"
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# every pin of the partition instances; in flat timing a pin is
# hierarchical and takes the worst slack of the loads that it leads to
if {$session eq "macro"} {
  foreach cell [block_cells] {
    puts "model: instance [get_full_name $cell]"
    foreach pin [get_pins -of_objects $cell] {
      set clock [sta::is_clock $pin]
      puts "model: pin [get_full_name $pin] [get_property $pin direction] $clock\
        [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]"
    }
  }
  report_ports
}
if {$session eq "flat"} {
  foreach cell [block_cells] {
    puts "model: instance [get_full_name $cell]"
    foreach pin [get_pins -of_objects $cell] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      set loads {}
      if {$direction eq "input"} {
        set net [get_nets -quiet $name]
        if {$net ne ""} {
          set loads [leaf_loads $net ""]
        }
      } else {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set loads [leaf_loads $net $name]
          lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
      }
      puts "model: pin $name $direction [llength $loads]\
        [slack_text [worst $loads slack_max]] [slack_text [worst $loads slack_min]]"
    }
  }
}
if {$session eq "wrapper"} {
  report_ports
}
puts "model: end"
