source $::env(FLOW_DIR)/scan.tcl

# one clock a chain; each chain runs from its pin on the north edge to
# its pin on the south edge
set units [scan_units [scan_cells] {}]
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
dict for {clock numbers} $chains {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 961 "no scan registers on $clock"
  }
  foreach number $numbers group [scan_split [dict get $by_clock $clock] [llength $numbers]] {
    scan_connect $number [scan_in_net $number] [scan_elements [scan_serpentine $group south]]
  }
}

scan_enable_connect
source $::env(FLOW_DIR)/scan_enable_tree.tcl
