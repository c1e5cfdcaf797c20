source $::env(FLOW_DIR)/scan.tcl

# clock nets up from a register
proc clock_nets {inst} {
  set nets {}
  set iterm [$inst findITerm CLK]
  while {[llength $nets] < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $nets
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [um $x] [um $y]]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc path_length {from units to} {
  set length 0.0
  set position $from
  foreach unit $units {
    set length [expr {$length + [distance $position $unit]}]
    set position $unit
  }
  return [expr {$length + [distance $position $to]}]
}

# serpentine through one leaf, turned so that it starts near where the
# chain comes from and ends near where it goes next
proc leaf_order {units from to} {
  set best ""
  foreach direction {south north} {
    set forward [scan_serpentine $units $direction]
    foreach order [list $forward [lreverse $forward]] {
      set length [path_length $from $order $to]
      if {$best eq "" || $length < $best} {
        set best $length
        set result $order
      }
    }
  }
  return $result
}

# open path from one point to another through the centres of a node's
# branches: nearest first, then segments reversed while that shortens it
proc visit_order {items from to} {
  set path {}
  set position $from
  set left $items
  while {[llength $left]} {
    set best ""
    set index 0
    foreach item $left {
      set length [distance $position [lrange $item 1 2]]
      if {$best eq "" || $length < $best} {
        set best $length
        set choice $index
      }
      incr index
    }
    set item [lindex $left $choice]
    lappend path $item
    set position [lrange $item 1 2]
    set left [lreplace $left $choice $choice]
  }

  set points [concat [list [list from {*}$from]] $path [list [list to {*}$to]]]
  set count [llength $path]
  for {set pass 0} {$pass < 50} {incr pass} {
    set shorter 0
    for {set first 1} {$first < $count} {incr first} {
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        set before [lrange [lindex $points [expr {$first - 1}]] 1 2]
        set head [lrange [lindex $points $first] 1 2]
        set tail [lrange [lindex $points $last] 1 2]
        set after [lrange [lindex $points [expr {$last + 1}]] 1 2]
        set gain [expr {[distance $before $head] + [distance $tail $after]
                        - [distance $before $tail] - [distance $head $after]}]
        if {$gain > 1e-6} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set shorter 1
        }
      }
    }
    if {!$shorter} {
      break
    }
  }
  return [lmap item [lrange $points 1 end-1] {lindex $item 0}]
}

# a node of the tree is a clock net: its registers form one group, and
# each net it feeds is a branch, taken whole before the next
proc node_order {node from to} {
  set centers [dict create]
  foreach child [dict get $::tree_children $node] {
    dict set centers $child [dict get $::tree_center $child]
  }
  if {[dict exists $::tree_units $node]} {
    set units [dict get $::tree_units $node]
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    dict set centers "" [list [expr {[tcl::mathop::+ {*}$xs] / [llength $units]}] \
                             [expr {[tcl::mathop::+ {*}$ys] / [llength $units]}]]
  }
  set items {}
  dict for {key center} $centers {
    lappend items [list $key {*}$center]
  }
  set keys [visit_order $items $from $to]

  set result {}
  set position $from
  for {set index 0} {$index < [llength $keys]} {incr index} {
    set key [lindex $keys $index]
    if {$index == [llength $keys] - 1} {
      set target $to
    } else {
      set target [dict get $centers [lindex $keys [expr {$index + 1}]]]
    }
    if {$key eq ""} {
      set part [leaf_order [dict get $::tree_units $node] $position $target]
    } else {
      set part [node_order $key $position $target]
    }
    lappend result {*}$part
    set position [lrange [lindex $part end] 0 1]
  }
  return $result
}

# units in the order of their clock tree, from one point to another
proc tree_order {units from to} {
  if {![llength $units]} {
    return {}
  }
  set ::tree_children [dict create]
  set ::tree_units [dict create]
  set sums [dict create]
  foreach unit $units {
    set nets [clock_nets [lindex $unit 3 0]]
    dict lappend ::tree_units [lindex $nets 0] $unit
    foreach net $nets parent [lrange $nets 1 end] {
      if {![dict exists $::tree_children $net]} {
        dict set ::tree_children $net {}
      }
      if {![dict exists $sums $net]} {
        dict set sums $net [list 0.0 0.0 0]
        if {$parent ne ""} {
          dict lappend ::tree_children $parent $net
        }
      }
      lassign [dict get $sums $net] x y count
      dict set sums $net [list [expr {$x + [lindex $unit 0]}] [expr {$y + [lindex $unit 1]}] [incr count]]
    }
    set root [lindex $nets end]
  }
  set ::tree_center [dict create]
  dict for {net sum} $sums {
    lassign $sum x y count
    dict set ::tree_center $net [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  return [node_order $root $from $to]
}

proc leaf_hops {elements} {
  set hops 0
  foreach element $elements next [lrange $elements 1 end] {
    if {$next ne "" && [[$element findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr hops
    }
  }
  return $hops
}

# source of a scan input through any number of buffers: placement can
# leave a chain of eight and more between a scan port and its register
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return [list block $cell]
    }
    if {[$cell findITerm CLK] ne "NULL"} {
      return [list register $cell]
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return [list logic $cell]
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
  return [list none ""]
}

# a chain read back from its scan output: its registers in order, the net
# that feeds the first, and the points where it starts and ends
proc chain_read {chain} {
  set block [ord::get_db_block]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
    utl::error FLW 906 "chain $chain has no scan output"
  }
  set net [$sink getNet]
  set to [port_point $sink]
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return {}
    }
    if {[$cell findITerm SI] ne "NULL"} {
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      utl::error FLW 907 "chain $chain reaches its scan output through [$cell getName]"
    }
    set sink [$cell findITerm A]
    set net [$sink getNet]
    set to [pin_point $sink]
  }

  set elements [list $cell]
  while 1 {
    lassign [scan_source [[[lindex $elements 0] findITerm SI] getNet]] kind source
    if {$kind in {port block}} {
      break
    }
    if {$kind ne "register" || [$source findITerm SI] eq "NULL"} {
      utl::error FLW 908 "chain $chain enters [[lindex $elements 0] getName] from $kind $source"
    }
    if {[llength $elements] > 100000} {
      utl::error FLW 909 "chain $chain does not end"
    }
    set elements [linsert $elements 0 $source]
  }
  set start [[[lindex $elements 0] findITerm SI] getNet]
  set driver [scan_driver $start]
  if {$driver ne ""} {
    set from [pin_point $driver]
  } else {
    set from [port_point [lindex [$start getBTerms] 0]]
  }
  return [list $elements $start $from $to]
}

# buffers left without a load once the scan inputs moved
proc drop_unloaded {name} {
  set block [ord::get_db_block]
  while 1 {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      return
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr ::dropped
    if {$input eq "NULL"} {
      return
    }
    set name [$input getName]
  }
}

set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]
set late_patterns [expr {[info exists ::env(CLOCK_LATE_REGISTERS)] ? $::env(CLOCK_LATE_REGISTERS) : {}}]
set chains [lsort -integer [lsearch -all -inline -regexp $::env(SCAN_CHAINS) {^[0-9]+$}]]
set ::dropped 0

# synchronizer pairs, found among all registers as at the stitch: a first
# stage is told by its source on the other clock, which lies in another chain
set unit_of [dict create]
foreach unit [scan_units [scan_cells] $async_ports] {
  dict set unit_of [lindex $unit 3 0] $unit
}

# the chains were stitched by location before the tree existed, so
# neighbours often hang on branches that part high in the tree and need
# hold buffers between them; each chain is walked again leaf by leaf
foreach chain $chains {
  lassign [chain_read $chain] elements start from to
  if {![llength $elements]} {
    continue
  }

  # units of the chain, late output registers apart
  set units {}
  set early {}
  set late {}
  set position 0
  while {$position < [llength $elements]} {
    set element [lindex $elements $position]
    if {![dict exists $unit_of $element]} {
      utl::error FLW 916 "chain $chain holds the second stage [$element getName] apart from its first"
    }
    set unit [dict get $unit_of $element]
    set members [lindex $unit 3]
    if {[lrange $elements $position [expr {$position + [llength $members] - 1}]] ne $members} {
      utl::error FLW 910 "chain $chain does not hold [$element getName] with its second stage"
    }
    incr position [llength $members]
    lappend units $unit
    set is_late 0
    foreach pattern $late_patterns {
      if {[string match $pattern [$element getName]]} {
        set is_late 1
      }
    }
    if {$is_late} {
      lappend late $unit
    } elseif {[llength $late]} {
      utl::error FLW 913 "chain $chain has [$element getName] after its late registers"
    } else {
      lappend early $unit
    }
  }

  # the last unit stays last: the path from its output to the scan output
  # can share buffers with functional loads, and is left as it is
  set last [lindex $units end]
  set last_point [lrange $last 0 1]
  if {[llength $late]} {
    # the early registers lead to the late one farthest from the end, and
    # the late ones come back from there
    set late [lrange $late 0 end-1]
    set middle $last_point
    foreach unit $late {
      if {[distance $unit $last_point] > [distance $middle $last_point]} {
        set middle [lrange $unit 0 1]
      }
    }
    set order [tree_order $early $from $middle]
    set turn $from
    if {[llength $order]} {
      set turn [lrange [lindex $order end] 0 1]
    }
    lappend order {*}[tree_order $late $turn $last_point] $last
  } else {
    set order [tree_order [lrange $early 0 end-1] $from $last_point]
    lappend order $last
  }
  if {[llength $order] != [llength $units]} {
    utl::error FLW 914 "chain $chain: [llength $order] units ordered of [llength $units]"
  }

  # every scan input leaves its net before the chain is joined anew on the
  # registers' own outputs
  set hops_before [leaf_hops $elements]
  set length_before [path_length $from $units $to]
  set old_nets {}
  set pairs [scan_elements $order]
  foreach pair $pairs {
    set scan_in [lindex $pair 0]
    lappend old_nets [[$scan_in getNet] getName]
    $scan_in disconnect
  }
  set net $start
  set index 0
  foreach pair $pairs {
    lassign $pair scan_in scan_out
    $scan_in connect $net
    set net [scan_net_of $scan_out "scan_chain${chain}_reorder_$index"]
    incr index
  }
  foreach name [lsort -unique $old_nets] {
    drop_unloaded $name
  }

  # read back
  set placed [lindex [chain_read $chain] 0]
  set expected {}
  foreach unit $order {
    lappend expected {*}[lindex $unit 3]
  }
  if {$placed ne $expected} {
    utl::error FLW 915 "chain $chain does not read back in its new order"
  }
  set leaves [llength [lsort -unique [lmap element $placed {[[$element findITerm CLK] getNet] getName}]]]
  puts [format "scan: chain %d of %d registers on %d leaves, %d hops between leaves before and %d after, %.0f um before and %.0f um after" \
    $chain [llength $placed] $leaves $hops_before [leaf_hops $placed] $length_before [path_length $from $order $to]]
}
puts "scan: $::dropped buffers without a load removed"

# detailed placement mirrored the registers for the chains as they were
# stitched, so they are mirrored again for the new order
optimize_mirroring

# a hop between distant leaves hangs a long wire on a register's own
# output, which the repair at placement never saw
estimate_parasitics -placement
repair_design
