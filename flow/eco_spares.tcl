source $::env(FLOW_DIR)/util.tcl

# cells and nets
proc eco_sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc eco_kind {inst} {
  set kind ""
  regexp {^([A-Z]+[0-9]*?)x[0-9p]} [[$inst getMaster] getName] -> kind
  return $kind
}

proc eco_drive {iterm} {
  return [drive [[[$iterm getInst] getMaster] getName]]
}

proc eco_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc eco_distance {inst point} {
  lassign [eco_centre [list $inst]] x y
  lassign $point px py
  return [expr {hypot($x - $px, $y - $py)}]
}

proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# free spares
# a spare is free while every input sits on a tie net and its output
# drives nothing. New wires are held to 55 ps, 5 ps inside the design's
# transition limit, because the slew model is an estimate. The incremental
# global route starts here, before the first edit, so that it follows
# every connection the change makes.
proc eco_start {{slew_limit 55.0}} {
  set ::eco_slew_limit $slew_limit
  set ::eco_free {}
  set ::eco_used {}
  set ::eco_touched [dict create]
  set ::eco_spares_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![eco_tie_net [$iterm getNet]]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set free 0
      }
    }
    if {$free} {
      lappend ::eco_free $inst
      dict incr ::eco_spares_before [[$inst getMaster] getName]
    }
  }
  if {![llength $::eco_free]} {
    utl::error FLW 864 "no free spare cell"
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
}

# slew model
# the slew at the end of a new wire from an output to a point, by the
# slew model from the slew that the output has now, against the limit;
# each further pin on the wire adds as much as the first
proc eco_stretch {iterm point {pins 1}} {
  set drive [eco_drive $iterm]
  set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
  set slew [expr {$slew + ($pins - 1) * [wire_slew 0.0 $drive 0.0]}]
  set length [um [eco_distance [$iterm getInst] $point]]
  return [expr {[wire_slew $slew $drive $length] / $::eco_slew_limit}]
}

# a signal may be read from its own net or from any net that buffers copy
# it to; the copy whose driver the new wire stretches least is taken
proc eco_tap {net point} {
  set best $net
  set best_stretch [eco_stretch [driver $net] $point]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach copy $front {
      foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [eco_kind $inst] ne "BUF" || [[$inst getFirstOutput] getNet] eq "NULL"} {
          continue
        }
        set out [[$inst getFirstOutput] getNet]
        lappend next $out
        set stretch [eco_stretch [$inst getFirstOutput] $point]
        if {$stretch < $best_stretch} {
          set best $out
          set best_stretch $stretch
        }
      }
    }
    set front $next
  }
  return $best
}

# spare search
# the free spare of one of some kinds nearest a point
proc eco_take {kinds role point} {
  set best ""
  foreach inst $::eco_free {
    if {[eco_kind $inst] in $kinds && ($best eq "" || [eco_distance $inst $point] < [eco_distance $best $point])} {
      set best $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 856 "no free [join $kinds " or "] spare left for $role"
  }
  set ::eco_free [lsearch -all -inline -not -exact $::eco_free $best]
  lassign $point x y
  lappend ::eco_used [list $role [$best getName] [[$best getMaster] getName] [format %.2f [um $x]] \
    [format %.2f [um $y]] [format %.2f [um [eco_distance $best $point]]]]
  return $best
}

# the free spare of a kind that leaves the least stretch, each new wire
# against the limit, of the nets that it reads and of the wire that it
# drives to a sink
proc eco_nearest {kind nets sink} {
  set best ""
  foreach inst $::eco_free {
    if {[eco_kind $inst] ne $kind} {
      continue
    }
    set point [eco_centre [list $inst]]
    set cost [eco_stretch [$inst getFirstOutput] $sink]
    foreach net $nets {
      set cost [expr {max($cost, [eco_stretch [driver [eco_tap $net $point]] $point])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 856 "no free $kind spare left"
  }
  return $best
}

# wiring
# spares and their tie nets are dont_touch, so the flag is lifted for the
# edit and put back after it. A spare input moved off its tie leaves the
# tie cell in place on a net of its own, so that no cell is removed.
proc eco_wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] $old
    set keep_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep_net
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set ::eco_touched [$net getName] $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 857 "net $name exists already"
  }
  return $net
}

# a net that the change made and then left without pins
proc eco_drop_net {net} {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error FLW 865 "net [eco_plain [$net getName]] still has pins"
  }
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
}

# a spare of one of some kinds, with its inputs in pin order as its kind
# gives them, driving a new net named after the role
proc eco_gate {choices role point} {
  set cell [eco_take [dict keys $choices] $role $point]
  set inputs [dict get $choices [eco_kind $cell]]
  set pins [lsort [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
  foreach pin $pins input $inputs {
    eco_wire $cell $pin $input
  }
  set net [eco_new_net $role]
  eco_wire $cell [[[$cell getFirstOutput] getMTerm] getName] $net
  return $net
}

# an inverter may also be a NAND2 or NOR2 with both inputs on its signal
proc eco_inverter {x role point} {
  return [eco_gate [dict create INV [list $x] NAND2 [list $x $x] NOR2 [list $x $x]] $role $point]
}

# repeaters
# a wire that the slew model would take over the limit is cut by the
# free BUF that leaves the lesser stretch of the two wires, where that
# gains and the detour stays under 10 um, and so on from the buffer
proc eco_carry {net point role {pins 1}} {
  set source [driver $net]
  if {$source eq ""} {
    return $net
  }
  set best ""
  set best_stretch [eco_stretch $source $point $pins]
  if {$best_stretch <= 1} {
    return $net
  }
  set direct [eco_distance [$source getInst] $point]
  foreach inst $::eco_free {
    set at [eco_centre [list $inst]]
    if {[eco_kind $inst] ne "BUF" || [eco_distance [$source getInst] $at] + [eco_distance $inst $point] >= $direct + [dbu 10]} {
      continue
    }
    set cost [expr {max([eco_stretch $source $at], [eco_stretch [$inst getFirstOutput] $point $pins])}]
    if {$cost < $best_stretch} {
      set best $inst
      set best_stretch $cost
    }
  }
  if {$best eq ""} {
    return $net
  }
  set copy [eco_gate [dict create BUF [list $net]] "${role}_[llength $::eco_used]" [eco_centre [list $best]]]
  return [eco_carry $copy $point $role $pins]
}

# a signal at a point, from its best copy, carried there
proc eco_read_at {net point role} {
  return [eco_carry [eco_tap $net $point] $point $role]
}

# rerouting
# the touched nets lose their wires and are routed anew, within their
# guides where the global router keeps them
proc eco_reroute {} {
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 858 "the change left unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt
}

# reports
# the pins where timing ends that a net reaches through gates: data pins
# of registers and macros, and output ports
proc eco_fan_out {net} {
  set ends {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      if {[dict exists $seen [$item getName]]} {
        continue
      }
      dict set seen [$item getName] 1
      foreach bterm [$item getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          lappend ends [list port [$bterm getName] -]
        }
      }
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        if {[eco_sequential $inst]} {
          lappend ends [list cell [$inst getName] [[$iterm getMTerm] getName]]
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return $ends
}

proc eco_write_table {file header rows} {
  set stream [open $::env(REPORTS_DIR)/$file w]
  puts $stream [join $header \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

# spares taken, nets routed anew, spares left of each cell, and the
# endpoints that eco_report.tcl times before and after the change
proc eco_write_reports {} {
  eco_write_table 6_eco_spares.tsv {role spare cell near_x_um near_y_um distance_um} $::eco_used

  set stream [open $::env(REPORTS_DIR)/6_eco_nets.txt w]
  foreach name [lsort -dictionary [dict keys $::eco_touched]] {
    puts $stream [eco_plain $name]
  }
  close $stream

  set left [dict create]
  foreach inst $::eco_free {
    dict incr left [[$inst getMaster] getName]
  }
  set rows {}
  dict for {master count} $::eco_spares_before {
    set remaining [expr {[dict exists $left $master] ? [dict get $left $master] : 0}]
    lappend rows [list $master $count [expr {$count - $remaining}] $remaining]
  }
  eco_write_table 6_eco_spare_count.tsv {cell before used left} $rows

  # tie nets lead only to spares, and constants are not timed
  set ends {}
  dict for {name net} $::eco_touched {
    if {![eco_tie_net $net]} {
      lappend ends {*}[eco_fan_out $net]
    }
  }
  set ends [lsort -unique $ends]
  eco_write_table 6_eco_endpoints.tsv {kind name pin} $ends

  puts "eco: [llength $::eco_used] spares used, [dict size $::eco_touched] nets routed anew, [llength $ends] endpoints after them"
}
