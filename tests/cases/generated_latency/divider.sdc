create_clock -name clk -period 889 [get_ports clk]
# The divided clock starts after the register, as cfg_clk does in the top.
create_generated_clock -name half_clk -source [get_ports clk] -divide_by 2 [get_pins divide_invert/Y]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock half_clk 0 [get_ports data_in]
set_output_delay -clock half_clk 0 [get_ports data_out]
set_output_delay -clock half_clk -reference_pin [get_pins half_reg/CLK] -max 700 [get_ports phase]
set_output_delay -clock half_clk -reference_pin [get_pins half_reg/CLK] -min 0 [get_ports phase]
