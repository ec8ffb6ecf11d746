create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {d_in d_spare}]
set_output_delay -clock clk 1.0 [get_ports q_out]
set_false_path -to [get_pins u_missing/D]
