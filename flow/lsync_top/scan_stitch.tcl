source $::env(FLOW_DIR)/scan.tcl

# the chains through the partitions are joined in the netlist, through
# any buffers that placement added; check that each runs from its port
# through every partition in order
set block [ord::get_db_block]
set partitions [macros]
set ends [dict create]
foreach chain $::env(SCAN_PARTITION_CHAINS) {
  set expected [list port "scan_in\[$chain\]"]
  foreach partition $partitions {
    set source [scan_data_source [$partition findITerm "scan_in\[$chain\]"]]
    if {$source ne $expected} {
      utl::error FLW 980 "chain $chain enters [$partition getName] from $source"
    }
    set expected [list block "[$partition getName]/scan_out\[$chain\]"]
  }
  set net [[[lindex $partitions end] findITerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "chain $chain does not leave the last partition"
  }
  dict set ends $chain $net
}

# the top's registers: one clock a chain. The ring chain follows the last
# partition and runs north to its port; the core chains start and end on
# the north edge, down one half of the strip and back up the other.
set units [scan_units [scan_cells] $::env(SCAN_ASYNC_PORTS)]
set by_clock [dict create]
foreach unit $units {
  dict lappend by_clock [lindex $unit 2] $unit
}
set chains [dict create]
set clock ""
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend chains $clock $word
  } else {
    set clock $word
  }
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 960 "[llength [dict get $by_clock $clock]] scan registers on clock '$clock' have no chain"
  }
}

# registers that the clock tree reaches a stage late run together at the
# end of their chain, so that only the first of them takes its scan input
# from a register clocked earlier
proc late_register {unit} {
  foreach pattern $::env(CLOCK_LATE_REGISTERS) {
    if {[string match $pattern [[lindex $unit 3 0] getName]]} {
      return 1
    }
  }
  return 0
}

set stitched {}
dict for {clock numbers} $chains {
  set groups [scan_split [dict get $by_clock $clock] [llength $numbers]]
  foreach number $numbers group $groups {
    set early {}
    set late {}
    foreach unit $group {
      if {[late_register $unit]} {
        lappend late $unit
      } else {
        lappend early $unit
      }
    }
    if {[dict exists $ends $number]} {
      set order [concat [scan_serpentine $early north] [scan_serpentine $late north]]
      scan_connect $number [dict get $ends $number] [scan_elements $order]
    } elseif {[llength $late]} {
      set order [concat [scan_serpentine $early south] [scan_serpentine $late north]]
      scan_connect $number [scan_in_net $number] [scan_elements $order]
    } else {
      scan_connect $number [scan_in_net $number] [scan_elements [scan_loop $group]]
    }
    lappend stitched $number
  }
}
foreach chain [dict keys $ends] {
  if {$chain ni $stitched} {
    scan_connect $chain [dict get $ends $chain] {}
  }
}

scan_enable_connect
source $::env(FLOW_DIR)/scan_enable_tree.tcl
