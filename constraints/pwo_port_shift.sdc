# CLOCKS
# The top muxes scan_clk onto every root, so both clock pins carry the one scan clock in shift.
create_clock -name scan_clk -period 10000 [get_ports {fclk pclk}]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER
set scan_budget [expr {0.3 * [get_property [get_clocks scan_clk] period]}]
set top_scan_route 500
set outside [at_mean_arrival scan_clk]
# scan_en is timed like the other tester inputs instead of held at 1, because a held test enable stops
# OpenSTA's clock at every clock gate and leaves the gated registers untimed.
set inputs [get_ports -filter "direction == input" {scan_en scan_in* port_* line_* rfo_* gnt_* rel_* cfg_* *_rst_n}]
set_input_delay {*}$outside -max [expr {$scan_budget + $top_scan_route}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$scan_budget + $top_scan_route}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
