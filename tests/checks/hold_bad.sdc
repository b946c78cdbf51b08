create_clock -name clk_pix -period 909 [get_ports clk]
set_input_delay 0 -clock clk_pix [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_pix [all_outputs]
