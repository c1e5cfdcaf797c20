proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 930 "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc die_box {} {
  return [box_um [[ord::get_db_block] getDieArea]]
}

# spread pins evenly along an edge from one coordinate to another,
# taking the layers in turn; an empty name leaves its slot free
proc place_edge {names side layers from to} {
  lassign [die_box] x1 y1 x2 y2
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$name eq ""} {
      continue
    }
    switch $side {
      west  {set location [list $x1 $position]}
      east  {set location [list $x2 $position]}
      south {set location [list $position $y1]}
      north {set location [list $position $y2]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc pins_unplaced {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      puts "pins: [$bterm getName] is not placed"
      incr count
    }
  }
  return $count
}
