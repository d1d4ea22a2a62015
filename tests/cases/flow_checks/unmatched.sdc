create_clock -name clk -period 841.75 [get_ports clk]
set_input_delay -clock clk 100 [get_ports in_valid_typo]
