create_clock -name clk -period 300 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {scan_in enable d}]
set_output_delay 0 -clock clk [get_ports scan_out]
set_case_analysis 1 [get_ports scan_en]
