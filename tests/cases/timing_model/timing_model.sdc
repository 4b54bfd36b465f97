create_clock -name clk -period 889 [get_ports clk]
# The divided clock starts on a gate after the register, as at the top.
create_generated_clock -name half_clk -source [get_ports clk] -divide_by 2 [get_pins divide_invert/Y]
set_load 10 [all_outputs]
set_output_delay -clock clk 0 [get_ports q]
set_input_delay -clock half_clk 200 [get_ports half_d]
set_output_delay -clock half_clk 0 [get_ports half_q]
