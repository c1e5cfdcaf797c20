set core_period 10000
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# shift mode: the scan enable is held high, so every chain shifts at 100 MHz
set_case_analysis 1 [get_ports scan_en]

# the flow reads a copy of this file from its results folder, so the shared part may lie elsewhere
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir link_group_common.tcl]]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}
source [file join $constraints_dir link_group_common.tcl]
