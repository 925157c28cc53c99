create_clock -name clk -period 5.0 [get_ports {clk}]
set_input_delay 1.0 -clock [get_clocks {clk}] -reference_pin [get_pins {missing_register/CLK}] [get_ports {in_data}]
set_output_delay 1.0 -clock [get_clocks {clk}] [get_ports {out_data}]
source constraints/handoff_case_helpers.tcl
