# uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
source [file join $constraints_dir corner_derates.tcl]

# design rules
set_max_transition 60 [current_design]
set_max_transition 40 -clock_path [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# links, west edge
set links [get_ports {lnk_data* lnk_valid*}]
set_input_delay {*}$core -max 245 $links
set_input_delay {*}$core -min 0 $links

# aligned outputs, east edge
set outputs [get_ports {out_data* out_flag* out_bunch* out_valid}]
set_output_delay {*}$core -max 310 $outputs
set_output_delay {*}$core -min 0 $outputs

# timing system, north edge
set_input_delay {*}$core -max 280 [get_ports orb_reset]
set_input_delay {*}$core -min 0 [get_ports orb_reset]

# register ring, north edge
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}$ring -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring -max [expr {$ring_period / 2}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan, north edge
# chains 0 to 2, 4 and 5 are on the core clock and chain 3 on the ring clock, and each
# port takes half the period of its chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]}]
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

# asynchronous resets
# each reset pin reaches only its synchronizer's first stage, which it must reach within one
# core cycle, and hold means nothing on a pin with no clock
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 693 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock crossings
# the clocks are asynchronous, and every path between them ends at a synchronizer's first
# stage or at a register that a synchronized request or acknowledge qualifies. each is held
# to one core cycle, well inside the two-stage latency, and hold between them means nothing.
set_max_delay 693 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 693 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
