create_clock -name clk_pix -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock clk_pix [get_ports {scan_in d}]
set_output_delay 0 -clock clk_pix [all_outputs]
