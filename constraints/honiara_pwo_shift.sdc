# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# SHIFT MODE
# Every clock mux passes scan_clk and every reset synchroniser is bypassed, so the tester owns the resets.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the functional clocks low in shift, and scan_mode has already deselected them.
set_case_analysis 0 [get_ports {fclk pclk0 pclk1 pclk2 pclk3}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so it carries twice the usual margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER
set scan_budget [expr {0.3 * [get_property [get_clocks scan_clk] period]}]
set outside [at_mean_arrival scan_clk]
# scan_en is timed like the other tester inputs instead of held at 1, because a held test enable stops
# OpenSTA's clock at every clock gate and leaves the gated registers untimed.
set inputs [get_ports -filter "direction == input" {scan_en scan_in* port* fab_* axil_* *_rst_n}]
set_input_delay {*}$outside -max $scan_budget $inputs
# The tester holds the functional inputs (fab_wr_ready among them) at their pattern values through the whole
# shift and sets them after the last shift edge, for capture. With scan_en at 1 no shift edge takes them,
# since every flop loads SI and every clock gate ignores its enable. Their hold checks are kept, as for
# every clocked input, at the worst case of a change at the clock edge.
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $scan_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
