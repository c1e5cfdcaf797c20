source $::env(FLOW_DIR)/util.tcl

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc inst_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {[string match *SPACER* $type] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    return fill
  }
  return cell
}

# cells, taps and macros over the core, as the sign-off counts it
proc utilization {} {
  set block [ord::get_db_block]
  set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
  set count [dict create cell 0 tap 0 macro 0 fill 0]
  foreach inst [$block getInsts] {
    set kind [inst_kind $inst]
    dict set area $kind [expr {[dict get $area $kind] + [inst_area $inst]}]
    dict incr count $kind
  }
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  set core [expr {($x2 - $x1) * ($y2 - $y1)}]
  set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
  return [dict create core $core cells [dict get $area cell] taps [dict get $area tap] \
    macros [dict get $area macro] cell_count [dict get $count cell] \
    utilization [expr {100.0 * $used / $core}]]
}

# standard-cell area with its centre in a box, and the row area in it
proc region_density {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[inst_kind $inst] ne "cell" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cells [expr {$cells + [inst_area $inst]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    set width [expr {min($rx2, $x2) - max($rx1, $x1)}]
    set height [expr {min($ry2, $y2) - max($ry1, $y1)}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + $width * $height}]
    }
  }
  set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  return [dict create cells $cells rows $rows density $density]
}

# channels between the pin edges of facing SRAMs
proc sram_channels {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set channels {}
  set macros [lsort -real -index 0 $macros]
  foreach left $macros right [lrange $macros 1 end] {
    if {$right eq ""} {
      break
    }
    set a [lindex $left 1]
    set b [lindex $right 1]
    if {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"} {
      lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
      lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
      lappend channels [list $ax2 [expr {min($ay1, $by1)}] $bx1 [expr {max($ay2, $by2)}]]
    }
  }
  return $channels
}

proc pin_sides {} {
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] x1 y1 x2 y2
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] bx1 by1 bx2 by2
        set layer [[$box getTechLayer] getName]
        if {$bx1 <= $x1} {
          set side west
        } elseif {$bx2 >= $x2} {
          set side east
        } elseif {$by1 <= $y1} {
          set side south
        } elseif {$by2 >= $y2} {
          set side north
        } else {
          set side inside
        }
        dict incr sides "$side $layer"
      }
    }
  }
  return $sides
}

proc summary_open {} {
  set path $::env(RESULTS_DIR)/$::env(STAGE).summary
  return [open $path w]
}

proc summary_put {channel key value} {
  puts $channel "$key = $value"
  puts "report: $key = $value"
}
