# CLOCKS
create_clock -name fclk -period 889 [get_ports fclk]
set_clock_uncertainty -setup 25 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# FUNCTIONAL MODE
# Scan flops capture D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# BUDGET SPLIT
set port_input_budget 450
set port_ready_budget 500
set top_port_route 30
set top_clock_to_output 70
set top_east_route 130
set top_write_logic 400
set macro_setup [expr {50 * 1.1}]
set macro_clock_lead 110
set scan_budget 500
set top_scan_route 150

# PORT SIDE
set outside [at_mean_arrival pclk]
set inputs [get_ports -filter "direction == input" port_*]
set_input_delay {*}$outside -max [expr {$port_input_budget + $top_port_route}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$port_ready_budget + $top_port_route}] [get_ports port_ready]
set_output_delay {*}$outside -min 0 [get_ports port_ready]

set reset [get_ports pclk_rst_n]
set_input_delay {*}$outside -max [expr {$top_clock_to_output + $top_port_route}] $reset
set_input_delay {*}$outside -min 0 $reset

# FABRIC SIDE
set outside [at_mean_arrival fclk]
set inputs [get_ports -filter "direction == input" {line_* rfo_* gnt_* rel_* cfg_* fclk_rst_n pclk_fifo_rst_n}]
set outputs [get_ports -filter "direction == output" {line_* rfo_* rel_* sts_*}]
set_input_delay {*}$outside -max [expr {$top_clock_to_output + $top_east_route}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$top_write_logic + $macro_setup + $macro_clock_lead}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN PORTS
foreach {clock chains} {pclk {0 1 2} fclk {3 4 5 6 7}} {
    set outside [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$outside -max [expr {$scan_budget + $top_scan_route}] [get_ports scan_in[$chain]]
        set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
        set_output_delay {*}$outside -max [expr {$scan_budget + $top_scan_route}] [get_ports scan_out[$chain]]
        set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
    }
}

# With scan_en at 0 no scan flop selects SI, yet the kit's SDFH cells carry an SI setup arc without a
# condition on SE, which OpenSTA times in every mode. Setup is dropped from the scan inputs, whose every
# endpoint is an SI pin held so (make check-scan-func). Their hold checks stay, as for every clocked input.
set_false_path -setup -from [get_ports scan_in*]

# CLOCK CROSSINGS
set crossing_bound [get_property [get_clocks fclk] period]
set into_fclk [get_cells {u_fifo/u_write_sync/meta* u_fifo/u_port_rst_sync/meta* u_ingress/u_malformed_sync/meta*}]
set into_pclk [get_cells {u_fifo/u_read_sync/meta* u_fifo/u_flush_sync/meta* u_ingress/u_enable_sync/meta*
                          u_ingress/u_fabric_rst_capture/meta*}]

# Every signal into a first synchroniser stage is a Gray pointer, a level or a toggle held for several
# cycles of the receiving clock. Bound it to one fclk period, so that the bits of a pointer stay within
# one cycle of each other, and leave hold to the synchroniser. The top Gray bit is the binary pointer's
# own register after synthesis, so the bound is taken from the clock and not from the Gray registers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $into_fclk
set_false_path -hold -from [get_clocks pclk] -to $into_fclk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fclk] -to $into_pclk
set_false_path -hold -from [get_clocks fclk] -to $into_pclk

# A FIFO slot is read on fclk only after its write pointer has passed the synchroniser, so the word has
# stood still for two fclk edges. Bound the read path to one fclk period and drop its hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_fifo/g_slot*word*] -to [get_clocks fclk]
set_false_path -hold -from [get_cells u_fifo/g_slot*word*] -to [get_clocks fclk]
