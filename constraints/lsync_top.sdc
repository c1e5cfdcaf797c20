set core_period 693
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# the scan enable stays free here, so that layout repairs the shift paths for hold too, and
# its tree takes the whole functional cycle
set scan_enable_delay 0

# the flow reads a copy of this file from its results folder, so the shared part may lie elsewhere
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir lsync_top_common.tcl]]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}
source [file join $constraints_dir lsync_top_common.tcl]

# the scan enable switches only around shifts at 10 ns, and the chains end in the southmost
# partition, 500 um from the north pins, so neither has setup to meet on the functional clock.
# the shift paths keep their hold, and the enable's tree its transition limit.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]

# the scan inputs carry data only while shifting at 10 ns, as in the functional mode's
# constraints. the timing model keeps their setup check, so that the chip can time them
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_false_path -setup -from [get_ports scan_in*]
}
