# A period far below the register-to-register delay, so that setup fails
create_clock -name clk -period 0.2 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 0.0 [get_ports data_in]
set_output_delay -clock clk 0.0 [get_ports data_out]
set_load 0.005 [all_outputs]
