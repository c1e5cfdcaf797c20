set core_period 693
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# functional mode: the scan enable is held low, so the flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

# with the enable low a scan input reaches only scan data pins that the flops do not
# select, so its setup is timed in the shift mode alone; hold stays timed. equivalence
# with scan_en held at 0 and the scan inputs free proves that they reach no register.
set_false_path -setup -from [get_ports scan_in*]

# the flow reads a copy of this file from its results folder, so the shared part may lie elsewhere
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir link_group_common.tcl]]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}
source [file join $constraints_dir link_group_common.tcl]
