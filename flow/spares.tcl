source $::env(FLOW_DIR)/util.tcl

# spare groups for metal-only changes, at points chosen on the rows so that
# every register of the level lies within reach of a group
set block [ord::get_db_block]
set db [ord::get_db]
set step [dbu $::env(SPARE_STEP)]
set reach [dbu $::env(SPARE_REACH)]

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# rows, blocks and registers
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
set registers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    lappend registers [list [$box xCenter] [$box yCenter]]
  }
}

# candidate points on a fine grid of the rows, and the registers counted in
# bins of the same grid
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set candidates {}
for {set x [expr {$x0 + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {$y0 + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {[spare_inside $x $y $row_boxes] && ![spare_inside $x $y $blockages]} {
      lappend candidates [list $x $y]
    }
  }
}
set bins [dict create]
foreach register $registers {
  lassign $register x y
  dict incr bins [list [expr {($x - $x0) / $step}] [expr {($y - $y0) / $step}]]
}

# greedy cover: a bin counts as reached when its far corner is, with room
# for the group to move in legalization
set drift [dbu $::env(SPARE_DRIFT)]
set margin [expr {0.71 * $step + $drift}]
set points {}
while {[dict size $bins]} {
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set count 0
    dict for {bin number} $bins {
      lassign $bin bx by
      set dx [expr {$x0 + ($bx + 0.5) * $step - $cx}]
      set dy [expr {$y0 + ($by + 0.5) * $step - $cy}]
      if {hypot($dx, $dy) + $margin <= $reach} {
        incr count $number
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    break
  }
  lappend points $best
  lassign $best cx cy
  dict for {bin number} $bins {
    lassign $bin bx by
    set dx [expr {$x0 + ($bx + 0.5) * $step - $cx}]
    set dy [expr {$y0 + ($by + 0.5) * $step - $cy}]
    if {hypot($dx, $dy) + $margin <= $reach} {
      dict unset bins $bin
    }
  }
}
set cover_points [llength $points]

# any register still out of reach gets a group of its own
foreach register $registers {
  lassign $register x y
  set near 0
  foreach point $points {
    lassign $point px py
    if {hypot($x - $px, $y - $py) + $drift <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend points [list $x $y]
  }
}

# one group a point, each input on a tie cell of its own, since a tie
# that holds several pins counts against the repair's limits
set group_masters {}
foreach {name count} $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no spare cell $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_masters $master
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set kept {}
set cells 0
set group 0
foreach point $points {
  lassign $point x y
  set offset [expr {-[dbu $::env(SPARE_GROUP_HALF_WIDTH)]}]
  set index 0
  foreach master $group_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend kept $inst
    }
    incr cells
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name spare_${group}_${index}_[[$iterm getMTerm] getName]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set net [odb::dbNet_create $block ${name}_low]
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          $tie_iterm connect $net
        }
      }
      $iterm connect $net
      $tie setLocation [expr {$x + $offset}] $y
      $tie setPlacementStatus PLACED
      set offset [expr {$offset + [$tie_master getWidth]}]
      lappend kept $tie
      incr cells
    }
    incr index
  }
  incr group
}
global_connect

# gates and ties kept from repair; a kept flip-flop would stop the clock
# tree builder, and nothing reaches its pins anyway
set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
set_dont_touch [get_nets spare_*_low]

puts "spares: $group groups ($cover_points from the cover), $cells cells"
