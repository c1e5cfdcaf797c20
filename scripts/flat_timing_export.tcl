# a level's database as a netlist, or its parasitics estimated from the
# placement
read_db $::env(ODB)
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}

if {[info exists ::env(ESTIMATED_SPEF)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
}
