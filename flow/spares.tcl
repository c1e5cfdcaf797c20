source $::env(FLOW_DIR)/util.tcl

# spare groups for metal-only changes: a grid over the core, points that
# fall on a block or macro dropped, then a group added beside each register
# still out of reach
set block [ord::get_db_block]
set db [ord::get_db]
set pitch [dbu $::env(SPARE_PITCH)]
set reach [dbu $::env(SPARE_REACH)]

proc spare_blocked {x y blockages} {
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc spare_near {x y points reach} {
  foreach point $points {
    lassign $point px py
    if {hypot($x - $px, $y - $py) <= $reach} {
      return 1
    }
  }
  return 0
}

# rows and blockages
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    lappend registers [list [$box xCenter] [$box yCenter]]
  }
}

# grid points on rows
set core [$block getCoreArea]
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {[spare_blocked $x $y $row_boxes] && ![spare_blocked $x $y $blockages]} {
      lappend points [list $x $y]
    }
  }
}
set grid_points [llength $points]

# registers out of reach, in order of position
foreach register [lsort -index 1 -integer [lsort -index 0 -integer $registers]] {
  lassign $register x y
  if {![spare_near $x $y $points $reach]} {
    lappend points [list $x $y]
  }
}

# one group a point, its inputs on a tie cell of its own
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
set step [[site] getWidth]
set kept {}
set group 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set net [odb::dbNet_create $block spare_${group}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend kept $tie
  set offset $step
  set index 0
  foreach master $group_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend kept $inst
    }
    set offset [expr {$offset + [$master getWidth]}]
    incr index
  }
  incr group
}
global_connect

# gates and ties kept from repair; a kept flip-flop would stop the clock
# tree builder, and nothing reaches its pins anyway
set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
set_dont_touch [get_nets spare_*_low]

puts "spares: $group groups ($grid_points on the grid), [expr {$group * ([llength $group_masters] + 1)}] cells"
