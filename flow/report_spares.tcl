source $::env(FLOW_DIR)/util.tcl

# centres of the spare groups in um, and the registers that a metal-only
# change may read from
proc spare_centres {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend sums $group [list [$box xCenter] [$box yCenter]]
    }
  }
  set centres {}
  dict for {group points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points {
      lassign $point px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    lappend centres [list $group [um [expr {$x / [llength $points]}]] [um [expr {$y / [llength $points]}]]]
  }
  return $centres
}

# a clock gate is no such register: its output is a clock, and a reach
# buffer there adds a stage below the balanced tree (R75: 13 gates and
# 2,964 registers up to 40 ps late)
proc spare_registers {} {
  set registers {}
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm CLK] eq "NULL" || [$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $gates $name]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      dict set gates $name [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
    }
    if {![dict get $gates $name]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc output_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $slew
}

# the nearest group and its distance, the output's slew, and the model's
# slew of a new wire from the output to the group
proc spare_reach_of {inst centres} {
  set box [$inst getBBox]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  set nearest ""
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $group $distance]
    }
  }
  lassign $nearest group distance
  set slew [output_slew $inst]
  return [list $group $distance $slew [wire_slew $slew [drive [[$inst getMaster] getName]] $distance]]
}

# reach of the spares on the stage's own parasitics, one row a register
proc report_spare_reach {summary} {
  set centres [spare_centres]
  if {![llength $centres]} {
    summary_put $summary spare_reach "no spare groups"
    return
  }
  set registers [spare_registers]
  set stream [open $::env(REPORTS_DIR)/$::env(STAGE)_spare_reach.tsv w]
  puts $stream "register\tmaster\tdrive\tslew_ps\tgroup\tdistance_um\tmodel_slew_ps"
  set worst {-1 "" "" 0 0}
  foreach inst $registers {
    set master [[$inst getMaster] getName]
    lassign [spare_reach_of $inst $centres] group distance slew model
    puts $stream [format "%s\t%s\t%g\t%.1f\t%s\t%.2f\t%.1f" [$inst getName] $master [drive $master] $slew $group $distance $model]
    if {$model > [lindex $worst 0]} {
      set worst [list $model [$inst getName] $master $distance $group]
    }
  }
  close $stream
  lassign $worst model name master distance group
  summary_put $summary spare_reach [format "%d registers, worst %.1f ps at %s (%s) %.2f um from group %s" \
    [llength $registers] $model $name $master $distance $group]
}
