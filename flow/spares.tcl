source $::env(FLOW_DIR)/util.tcl

# spare groups for metal-only changes, at points chosen on the rows so that
# a new wire from every register's output to its group keeps the slew limit
set block [ord::get_db_block]
set db [ord::get_db]
set step [dbu $::env(SPARE_STEP)]
set reach_cap [dbu $::env(SPARE_REACH)]
set slew_limit $::env(SPARE_SLEW_LIMIT)
set slew_margin $::env(SPARE_SLEW_MARGIN)

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# the nearest point of the rows to (x, y): global placement may leave a
# register over a fixed block, and detailed placement then moves it to the
# nearest free row, so the cover takes it there
proc spare_row_point {x y boxes} {
  set best ""
  set best_distance 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_listed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the spare masters keep to the flow's cell list like every other step
foreach name [concat [dict keys $::env(SPARE_GROUP)] $::env(SPARE_TIE)] {
  if {[spare_listed $name]} {
    utl::error FLW 971 "spare cell $name is on the dont-use list"
  }
}

# rows and blocks
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# reach of each register: the longest new wire from its output that keeps
# the slew limit by the change's slew model, from the output slew on the
# placed wires, less a margin for the repairs still to come. A register
# whose own load leaves it less than SPARE_REACH_MIN is covered at that
# distance, since a group beside every weak register would take more
# than the spares' share of the cells; the final report names them.
set reach_floor [dbu $::env(SPARE_REACH_MIN)]
estimate_parasitics -placement
set registers {}
set floored 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  set master [[$inst getMaster] getName]
  set reach [dbu [wire_reach $slew [drive $master] [expr {$slew_limit - $slew_margin}]]]
  if {$reach < $reach_floor} {
    incr floored
  }
  set reach [expr {max(min($reach, $reach_cap), $reach_floor)}]
  set box [$inst getBBox]
  lappend registers [list [$box xCenter] [$box yCenter] $reach]
}
puts [format "spares: %d registers, %d of them covered at the least reach of %.1f um" \
  [llength $registers] $floored [um $reach_floor]]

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
  lassign $register x y reach
  set bin [list [expr {($x - $x0) / $step}] [expr {($y - $y0) / $step}]]
  if {![dict exists $bins $bin] || $reach < [dict get $bins $bin]} {
    dict set bins $bin $reach
  }
}

# greedy cover: a bin counts as reached when its far corner is, with room
# for the group to move in legalization. Each candidate's reachable bins
# are listed once, and the point that reaches most bins still open is taken.
set drift [dbu $::env(SPARE_DRIFT)]
set margin [expr {0.71 * $step + $drift}]
set reached [dict create]
foreach candidate $candidates {
  lassign $candidate cx cy
  set near {}
  dict for {bin reach} $bins {
    lassign $bin bx by
    set dx [expr {$x0 + ($bx + 0.5) * $step - $cx}]
    set dy [expr {$y0 + ($by + 0.5) * $step - $cy}]
    if {hypot($dx, $dy) + $margin <= $reach} {
      lappend near $bin
    }
  }
  if {[llength $near]} {
    dict set reached $candidate $near
  }
}
set open $bins
set points {}
while {[dict size $open]} {
  set best ""
  set best_count 0
  dict for {candidate near} $reached {
    set count 0
    foreach bin $near {
      if {[dict exists $open $bin]} {
        incr count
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
  foreach bin [dict get $reached $best] {
    dict unset open $bin
  }
}

# a point that the greedy cover took early can have every bin reached by
# points taken after it, and such a point is dropped
set cover_count [dict create]
foreach point $points {
  foreach bin [dict get $reached $point] {
    dict incr cover_count $bin
  }
}
set kept_points {}
foreach point [lreverse $points] {
  set needed 0
  foreach bin [dict get $reached $point] {
    if {[dict get $cover_count $bin] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept_points $point
  } else {
    foreach bin [dict get $reached $point] {
      dict incr cover_count $bin -1
    }
  }
}
set dropped_points [expr {[llength $points] - [llength $kept_points]}]
set points [lreverse $kept_points]
set cover_points [llength $points]

# any register still out of reach gets a group of its own. A register
# that global placement left over a block is judged at the nearest point of
# the rows, where detailed placement moves it: in R146 one such register,
# over lane 1's SRAM, took a 63rd group although its legal place lay
# within reach of the cover's, and put the spares at 2.02% of the cells
set off_rows 0
foreach register $registers {
  lassign $register x y reach
  if {![spare_inside $x $y $row_boxes]} {
    lassign [spare_row_point $x $y $row_boxes] x y
    incr off_rows
  }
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

# one group a point. SPARE_TIES = input gives each input a tie cell of its
# own, group one tie for all the group's inputs, kept from repair.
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

proc spare_tie {block tie_master name x y} {
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  foreach tie_iterm [$tie getITerms] {
    if {[$tie_iterm isOutputSignal]} {
      $tie_iterm connect $net
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return [list $tie $net]
}

set kept {}
set cells 0
set group 0
foreach point $points {
  lassign $point x y
  set offset [expr {-[dbu $::env(SPARE_GROUP_HALF_WIDTH)]}]
  if {$::env(SPARE_TIES) eq "group"} {
    lassign [spare_tie $block $tie_master spare_${group} [expr {$x + $offset}] $y] tie group_net
    set offset [expr {$offset + [$tie_master getWidth]}]
    lappend kept $tie
    incr cells
  }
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
      if {$::env(SPARE_TIES) eq "group"} {
        $iterm connect $group_net
        continue
      }
      set name spare_${group}_${index}_[[$iterm getMTerm] getName]
      lassign [spare_tie $block $tie_master $name [expr {$x + $offset}] $y] tie net
      $iterm connect $net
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

puts "spares: $group groups ($cover_points from the cover, $dropped_points dropped as covered by later points), $cells cells; $off_rows registers off the rows judged at the nearest row"
