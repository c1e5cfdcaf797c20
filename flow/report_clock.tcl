# clock arrival at a pin in one scene, midway between early and late, as
# the port budgets count it
proc clock_arrival {clock pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock pins of the flip-flops that a port path starts or ends at
proc port_register_pins {clock flops} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
  set cells {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[llength [get_cells -quiet -of_objects $pin]]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set wanted [dict create]
  foreach cell [lsort -unique $cells] {
    dict set wanted $cell 1
  }
  set pins {}
  foreach pin $flops {
    if {[dict exists $wanted [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# latency, spread and slew of each clock's sinks at each scene; macros
# (SRAMs, partitions) are given apart from the flip-flops
proc report_clocks {summary scenes} {
  set macro_masters [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        lappend macros $pin
      } else {
        lappend flops $pin
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    set ports [port_register_pins $clock $flops]
    foreach scene $scenes {
      set times {}
      foreach pin $flops {
        set time [clock_arrival $name $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set times [lsort -real $times]
      set average [mean $times]
      summary_put $summary "clock $name $scene latency_ps" [format "%.1f min, %.1f mean, %.1f max over %d flip-flops" \
        [lindex $times 0] $average [lindex $times end] [llength $times]]
      summary_put $summary "clock $name $scene skew_ps" [format %.1f [expr {[lindex $times end] - [lindex $times 0]}]]
      set macro_times {}
      foreach pin $macros {
        set time [clock_arrival $name $pin $scene]
        if {$time ne ""} {
          lappend macro_times $time
        }
      }
      if {[llength $macro_times]} {
        set macro_times [lsort -real $macro_times]
        summary_put $summary "clock $name $scene macro_latency_ps" [format "%.1f to %.1f over %d macros" \
          [lindex $macro_times 0] [lindex $macro_times end] [llength $macro_times]]
      }
      if {[llength $ports]} {
        set port_times [lmap pin $ports {clock_arrival $name $pin $scene}]
        set port_mean [mean $port_times]
        set farthest 0.0
        foreach time $port_times {
          set farthest [expr {max($farthest, abs($time - $average))}]
        }
        set port_times [lsort -real $port_times]
        summary_put $summary "clock $name $scene port_registers_ps" [format \
          "%.1f min, %.1f mean, %.1f max over %d, farthest %.1f from the clock's mean" \
          [lindex $port_times 0] $port_mean [lindex $port_times end] [llength $port_times] $farthest]
      }
    }
    set slews [lmap pin $flops {get_property $pin slew_max}]
    summary_put $summary "clock $name sink_slew_max_ps" [format %.1f [tcl::mathfunc::max {*}$slews]]
  }

  # clock gates and the one buffer that each drives
  set gate_slews {}
  set buffer_slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend gate_slews [get_property [get_pins [$inst getName]/GCLK] slew_max]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm isInputSignal] && $output ne "NULL"} {
        lappend buffer_slews [get_property [get_pins [[$iterm getInst] getName]/Y] slew_max]
      }
    }
  }
  if {[llength $gate_slews]} {
    summary_put $summary clock_gates [format "%d, output slew %.1f ps at most, their buffers' %.1f ps at most" \
      [llength $gate_slews] [tcl::mathfunc::max {*}$gate_slews] [tcl::mathfunc::max {*}$buffer_slews]]
  }

  # cells of the trees and of hold repair
  set counts [dict create clock 0 hold 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match sram_clock* $name] || [string match *_root* $name]} {
      dict incr counts clock
    } elseif {[string match hold* $name]} {
      dict incr counts hold
    }
  }
  summary_put $summary clock_buffers [dict get $counts clock]
  summary_put $summary hold_buffers [dict get $counts hold]
}
