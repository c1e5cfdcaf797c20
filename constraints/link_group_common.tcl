# uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
source [file join $constraints_dir corner_derates.tcl]

# the memory has a typical view only, so it takes 10% each way with the aging derate on top
set_timing_derate -early -cell_delay [expr {$derate_early - 0.05}] [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay [expr {$derate_late + 0.05}] [get_lib_cells */fakeram_256x64]

# design rules
set_max_transition 60 [current_design]
set_max_transition 40 -clock_path [all_clocks]

# port drivers and loads
# timing views are written without the drivers, which the characterisation would count into every arc
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# the ring and scan outputs reach the next partition's pins straight across
# the channel, with no cell of the top between, and its input pins allow
# less than 60 ps where their own wire follows
set partition_outputs [get_ports {ring_out_* scan_out*}]
set_load 10 $partition_outputs
set_max_transition 40 $partition_outputs

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# links, west edge
# the top's 245 ps at its own pins, and 55 ps for its input buffer and the 4 um to the partition
set links [get_ports {lnk_data* lnk_valid*}]
set_input_delay {*}$core -max 300 $links
set_input_delay {*}$core -min 0 $links

# top interface, east edge
# the top's register may stand 250 um from the pin. its clock-to-output of 55 ps and about
# 150 ps of buffered wire, derated by 10%, and up to 120 ps of skew across the hierarchy
# take 345 ps. the top is given 400 ps, and the partition keeps 293 ps less uncertainty
# for the input buffer or output register, a short wire and setup.
set from_top [get_ports {core_reset core_busy bx_* rel_* msk_link*}]
set_input_delay {*}$core -max 400 $from_top
set_input_delay {*}$core -min 0 $from_top
set to_top [get_ports {rd_data* rd_flag* err_* sts_lock*}]
set_output_delay {*}$core -max 400 $to_top
set_output_delay {*}$core -min 0 $to_top

# register ring, north and south edges, with the ring reset
# a hop gives half the ring period to each side of the partition edge
set ring_inputs [get_ports {ring_in_* ring_reset}]
set_input_delay {*}$ring -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring -max [expr {$ring_period / 2}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan, north and south edges
# chains 0 to 2 are on the core clock and chain 3 on the ring clock. neighbouring partitions
# chain straight across the channel, so each side takes half the period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# scan enable
# sign-off times it while shifting, with half the 10 ns period outside. the layout form
# runs on the functional clock, where that share would leave the enable's tree too little,
# so it sets scan_enable_delay to 0 and the tree gets the whole cycle.
if {![info exists scan_enable_delay]} {
  set scan_enable_delay [expr {$core_period / 2}]
}
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# clock crossings
# the clocks are asynchronous, and every path between them ends at a synchronizer's first
# stage or at a register that a synchronized request or acknowledge qualifies. each is held
# to one core cycle, well inside the two-stage latency, and hold between them means nothing.
set_max_delay 693 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 693 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
