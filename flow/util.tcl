proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
}

# the least distance on the track grids of M4 to M7 together, so that a
# block placed on it keeps its pins on the tracks of the level above
proc track_quantum {} {
  set tech [[ord::get_db] getTech]
  set quantum 1
  foreach layer {M4 M5 M6 M7} {
    set pitch [[$tech findLayer $layer] getPitch]
    set a $quantum
    set b $pitch
    while {$b} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set quantum [expr {$quantum * $pitch / $a}]
  }
  return $quantum
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}

proc site {} {
  set rows [[ord::get_db_block] getRows]
  if {[llength $rows]} {
    return [[lindex $rows 0] getSite]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 900 "no site $::env(PLACE_SITE)"
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# standard-cell area of the design, each register counted as the scan
# twin it becomes
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return ""
  }
  return "SDF${edge}x${drive}${suffix}"
}

proc macros {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  set block [ord::get_db_block]
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the drive of a cell, from the x in its name (xp33 counts as a third)
proc drive {master_name} {
  if {![regexp {x([0-9]*)(p([0-9]+))?[a-z]*_} $master_name -> whole - part]} {
    return 1.0
  }
  return [expr {($whole eq "" ? 0.0 : double($whole)) + ($part eq "" ? 0.0 : double("0.$part"))}]
}

# slew model of a metal-only change: a new wire from an output adds about
# 2.3 ps a um and 7 ps for its pin for an x1 driver, less for a stronger
# one, to the slew that the output has now
proc wire_slew {slew drive length} {
  return [expr {$slew + (2.3 * $length + 7.0) / $drive}]
}

# the longest such wire that keeps the slew within limit, in um
proc wire_reach {slew drive limit} {
  return [expr {max(0.0, (($limit - $slew) * $drive - 7.0) / 2.3)}]
}
