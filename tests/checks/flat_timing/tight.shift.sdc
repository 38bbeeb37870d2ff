create_clock -name clk -period 150 [get_ports clk]
set_clock_uncertainty -hold 100 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
