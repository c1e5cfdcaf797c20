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

# layout aims the outputs' hold 10 ps further than their budget. flat timing refers the
# budget to the register nearest the whole block's mean clock arrival, whose common path
# with an output register is about 8 ps shorter than that of the top's own reference, and
# left out_data[1610] 0.25 ps short at FF (R73).
set_output_delay {*}$core -min -10 [get_ports {out_data* out_flag* out_bunch* out_valid}]

# layout aims the paths into the partitions 25 ps further. flat timing finds such a path
# about 24 ps later than the partition's timing view does, since the view's setup time
# leaves out the early derate and spread of the partition's own tree: core_reset into the
# southmost partition met by 16.5 ps here and missed by 7.2 ps flat (R74).
set_clock_uncertainty -setup [expr {21 + 25}] [get_pins -of_objects [get_cells g_group*] -filter "name == core_clk"]

# the scan inputs carry data only while shifting at 10 ns, as in the functional mode's
# constraints; without this the margin above would fall on scan_in[0] into the first partition
set_false_path -setup -from [get_ports scan_in*]
