source $::env(FLOW_DIR)/util.tcl

# the old name, which scan_reorder.tcl still calls
interp alias {} scan_driver {} driver

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# clock of a register: follow its clock pin back through buffers,
# inverters and clock gates to an input port
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set port [scan_input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# source of a data pin seen through buffers and inverters: a register,
# a port, a block's pin or a logic gate
proc scan_data_source {iterm} {
  return [net_source [$iterm getNet]]
}

proc net_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return [list none ""]
    }
    set port [scan_input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return [list block "[$cell getName]/[[$driver getMTerm] getName]"]
    }
    if {[$cell findITerm CLK] ne "NULL"} {
      return [list register $cell]
    }
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list logic $cell]
    }
    set net [[$cell findITerm A] getNet]
  }
  return [list none ""]
}

# scan registers with their clock; synchronizer first stages are paired
# with the stage they feed, so that no chain ends on a first stage
proc scan_units {scan_cells async_ports} {
  set clock [dict create]
  foreach inst $scan_cells {
    dict set clock $inst [scan_clock_root $inst]
  }

  set first_stage [dict create]
  foreach inst $scan_cells {
    lassign [scan_data_source [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in $async_ports} {
      dict set first_stage $inst 1
    } elseif {$kind eq "register" && [dict exists $clock $source]
              && [dict get $clock $source] ne [dict get $clock $inst]} {
      dict set first_stage $inst 1
    }
  }

  set second_stage [dict create]
  foreach inst $scan_cells {
    lassign [scan_data_source [$inst findITerm D]] kind source
    if {$kind eq "register" && [dict exists $first_stage $source]} {
      dict lappend second_stage $source $inst
    }
  }

  set units {}
  set taken [dict create]
  foreach inst $scan_cells {
    if {[dict exists $taken $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $first_stage $inst]} {
      if {![dict exists $second_stage $inst]} {
        utl::error FLW 901 "synchronizer stage [$inst getName] feeds no second stage"
      }
      set next [lindex [dict get $second_stage $inst] 0]
      if {[dict exists $taken $next] || [dict exists $first_stage $next]} {
        utl::error FLW 902 "synchronizer stage [$inst getName] cannot be paired"
      }
      lappend members $next
    }
    foreach member $members {
      dict set taken $member 1
    }
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    lappend units [list [um $x] [um $y] [dict get $clock $inst] $members]
  }
  puts "scan: [llength $scan_cells] registers, [dict size $first_stage] synchronizer first stages"
  return $units
}

# snake through a group of units in bands from north to south, or
# south to north, with the band height that keeps the chain shortest
proc scan_serpentine {units direction} {
  if {[llength $units] == 0} {
    return {}
  }
  set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
  set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
  set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
  set band [expr {max(0.54, sqrt(3.0 * $area / [llength $units]))}]
  set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
  set sorted [lsort -real $order -index 1 $units]
  set top [lindex $sorted 0 1]

  set bands [dict create]
  foreach unit $sorted {
    set index [expr {int(abs([lindex $unit 1] - $top) / $band)}]
    dict lappend bands $index $unit
  }
  set result {}
  foreach index [lsort -integer [dict keys $bands]] {
    set across [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend result {*}[lsort -real $across -index 0 [dict get $bands $index]]
  }
  return $result
}

# split units into groups of equal count from west to east
proc scan_split {units count} {
  set sorted [lsort -real -index 0 $units]
  set total [llength $sorted]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# a chain that starts and ends on the north edge: down the west half,
# back up the east half
proc scan_loop {units} {
  lassign [scan_split $units 2] west east
  return [concat [scan_serpentine $west south] [scan_serpentine $east north]]
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_drop_tie {net} {
  set driver [driver $net]
  if {$driver eq ""} {
    return
  }
  set cell [$driver getInst]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  if {[regexp {^TIE} [[$cell getMaster] getName]] && $loads == 0} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# connect a chain from a start net through elements, each a pair of
# scan input and scan output pins, to its scan output port
proc scan_connect {chain net elements} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || $net eq "NULL"} {
    utl::error FLW 903 "scan ports of chain $chain are missing"
  }
  set index 0
  foreach element $elements {
    lassign $element scan_in scan_out
    set old [$scan_in getNet]
    if {$old ne "NULL"} {
      $scan_in disconnect
      scan_drop_tie $old
    }
    $scan_in connect $net
    set net [scan_net_of $scan_out "scan_chain${chain}_$index"]
    incr index
  }
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    scan_drop_tie $old
  }
  $out_port connect $net
  puts "scan: chain $chain has [llength $elements] registers of this level"
}

proc scan_in_net {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 904 "no port scan_in\[$chain\]"
  }
  return [$port getNet]
}

proc scan_elements {units} {
  set elements {}
  foreach unit $units {
    foreach inst [lindex $unit 3] {
      lappend elements [list [$inst findITerm SI] [$inst findITerm QN]]
    }
  }
  return $elements
}

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"
        && [$inst findITerm CLK] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc scan_enable_connect {} {
  set net [[ord::get_db_block] findNet $::env(SCAN_EN_PORT)]
  if {$net eq "NULL"} {
    utl::error FLW 905 "no net $::env(SCAN_EN_PORT)"
  }
  foreach inst [scan_cells] {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
