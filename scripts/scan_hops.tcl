# the router's shell reads no script arguments, so the database comes in SCAN_HOPS_ODB
source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]

proc fail {message} {
  puts "scan_hops: FAIL: $message"
  exit 1
}

if {![info exists ::env(SCAN_HOPS_ODB)] || ![file readable $::env(SCAN_HOPS_ODB)]} {
  fail "no readable database in SCAN_HOPS_ODB"
}
if {[catch {read_db $::env(SCAN_HOPS_ODB)} message]} {
  fail $message
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc pass_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the pin that starts a data net, seen back through buffers and inverters,
# with the hold buffers passed on the way
proc data_start {net} {
  set holds 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $holds $bterm]
      }
    }
    set driver [driver $net]
    if {$driver eq ""} {
      return [list none "" $holds ""]
    }
    set inst [$driver getInst]
    if {![pass_through $inst]} {
      set kind [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
      return [list $kind $inst $holds $driver]
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "" $holds ""]
    }
  }
  fail "data path of [$net getName] runs through more than 64 buffers"
}

# clock nets from a register's clock pin up to the port
proc clock_path {inst} {
  set nets {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $nets
    }
    lappend nets [$net getName]
    set driver [driver $net]
    if {$driver eq ""} {
      return $nets
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return $nets
    }
  }
  fail "clock path of [$inst getName] runs through more than 64 cells"
}

# levels above the leaf at which two clock paths meet, 0 on a shared leaf
proc join_level {first second} {
  for {set level 0} {$level < [llength $first]} {incr level} {
    set other [lsearch -exact $second [lindex $first $level]]
    if {$other >= 0} {
      return [expr {max($level, $other)}]
    }
  }
  return none
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# hold buffers by the pins they end on, followed forward through buffers
proc end_pins {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[pass_through $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend ends {*}[end_pins [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend ends block
    } else {
      lappend ends [[$iterm getMTerm] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend ends port
  }
  return $ends
}

set classes [dict create SI 0 D 0 block 0 port 0 other 0]
set holds 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr holds
  set ends [lsort -unique [end_pins [[$inst findITerm Y] getNet]]]
  if {[llength $ends] != 1} {
    set class other
  } elseif {$ends in {SI D block port}} {
    set class $ends
  } else {
    set class other
  }
  dict incr classes $class
}
puts "scan_hops: hold buffers $holds"
dict for {class count} $classes {
  puts "scan_hops: hold buffers ending on $class $count"
}

# every scan input of a register: where its hop starts, the hold buffers
# on it, the level at which the two clock paths meet and its length
set hops 0
set spares 0
set levels [dict create]
set level_holds [dict create]
set length 0.0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[$scan_in getNet] eq "NULL"} {
    fail "scan input of [$inst getName] is open"
  }
  lassign [data_start [$scan_in getNet]] kind source count start
  if {$kind eq "cell" && [regexp {^spare_\d+_(\d+_\w+_)?tie$} [$source getName]]} {
    incr spares
    continue
  }
  lassign [location $scan_in] x y
  if {$kind eq "port"} {
    lassign [port_location $start] start_x start_y
    set level port
  } elseif {$kind eq "block"} {
    lassign [location $start] start_x start_y
    set level block
  } elseif {$kind eq "cell" && [$source findITerm CLK] ne "NULL"} {
    lassign [location $start] start_x start_y
    set level [join_level [clock_path $source] [clock_path $inst]]
  } else {
    fail "scan input of [$inst getName] starts at [expr {$kind eq "cell" ? [$source getName] : $kind}]"
  }
  set length [expr {$length + (abs($x - $start_x) + abs($y - $start_y)) / $units}]
  dict incr levels $level
  dict incr level_holds $level $count
  incr hops
}

# the hops into the scan output ports
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [data_start [$bterm getNet]] kind source count start
  if {$start eq "" || $kind eq "port"} {
    continue
  }
  lassign [location $start] start_x start_y
  lassign [port_location $bterm] x y
  set length [expr {$length + (abs($x - $start_x) + abs($y - $start_y)) / $units}]
}

if {!$hops} {
  fail "no scan registers"
}
puts "scan_hops: scan inputs $hops, spare flip-flops on their ties $spares"
foreach level [lsort -dictionary [dict keys $levels]] {
  puts "scan_hops: paths meet at level $level: [dict get $levels $level] hops, [dict get $level_holds $level] hold buffers"
}
puts [format "scan_hops: chain length %.1f um" $length]
