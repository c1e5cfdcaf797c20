create_clock -name clk -period 693 [get_ports clk]
set_input_transition 10 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
