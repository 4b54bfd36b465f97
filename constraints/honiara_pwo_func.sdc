# CLOCKS
create_clock -name fclk -period 889 [get_ports fclk]
set_clock_uncertainty -setup 25 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

foreach port {0 1 2 3} {
    create_clock -name pclk$port -period 1000 [get_ports pclk$port]
    set_clock_uncertainty -setup 30 [get_clocks pclk$port]
    set_clock_uncertainty -hold 10 [get_clocks pclk$port]
}

# Divider output after its clock mux, so the tree builder sees a gate and not the register.
create_generated_clock -name cfg_clk -source [get_ports fclk] -divide_by 2 [get_pins u_clocks/u_cfg_clk_mux/u_mux/Y]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# FUNCTIONAL MODE
# The clock muxes pass fclk, the pclks and the divider, and the reset synchronisers are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops capture D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside scan, and scan_mode has already deselected it.
set_case_analysis 0 [get_ports scan_clk]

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

# ROOT PORTS
foreach port {0 1 2 3} {
    set outside [at_mean_arrival pclk$port]
    set inputs [get_ports -filter "direction == input" port${port}_*]
    set_input_delay {*}$outside -max 450 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 500 [get_ports port${port}_ready]
    set_output_delay {*}$outside -min 0 [get_ports port${port}_ready]
}

# FABRIC
set outside [at_mean_arrival fclk]
set inputs [get_ports -filter "direction == input" fab_*]
set outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$outside -max 490 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 445 $outputs
set_output_delay {*}$outside -min 0 $outputs

# AXI4-LITE
set outside [at_mean_arrival cfg_clk]
set inputs [get_ports -filter "direction == input" axil_*]
set outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN PORTS
set scan_budget 500
foreach port {0 1 2 3} {
    foreach {clock chains} [list pclk$port {0 1 2} fclk {3 4 5 6 7}] {
        set outside [at_mean_arrival $clock]
        foreach chain $chains {
            set bit [expr {8 * $port + $chain}]
            set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[$bit]]
            set_input_delay {*}$outside -min 0 [get_ports scan_in[$bit]]
            set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[$bit]]
            set_output_delay {*}$outside -min 0 [get_ports scan_out[$bit]]
        }
    }
}

foreach {clock chains} {fclk {32 33 34} cfg_clk {35}} {
    set outside [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[$chain]]
        set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
        set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[$chain]]
        set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
    }
}

# With scan_en at 0 no scan flop selects SI, yet the kit's SDFH cells carry an SI setup arc without a
# condition on SE, which OpenSTA times in every mode. Setup is dropped from the scan inputs, whose every
# endpoint is an SI pin held so (make check-scan-func). Their hold checks stay, as for every clocked input.
set_false_path -setup -from [get_ports scan_in*]

# RESETS
set resets [get_ports {fclk_rst_n pclk0_rst_n pclk1_rst_n pclk2_rst_n pclk3_rst_n cfg_rst_n}]
set_input_delay -clock fclk 0 $resets

# The raw resets are asynchronous and reach only the reset synchronisers, whose outputs fall with them and
# feed only capture flops. The timer leaves the synchronisers' preset and clear arcs out unless told, and then
# a bound from the pins ends at the synchronisers. With the arcs in, one bound of one fclk period covers the
# whole path from each pin through its synchroniser and the scan bypass to every capture flop's D pin, the
# partitions' pclk_rst_n included, which the reset edge counts rely on. Release timing is left to the
# synchronisers' own flops.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 889 -from $resets
set_false_path -hold -from $resets

# PARTITION CROSSINGS
# Each partition takes cfg_enable and the fabric reset on pclk_fifo_rst_n into its own pclk synchronisers.
# Bound both to one fclk period and leave hold to the synchronisers. The pins are named with -through and
# the capture clock, because they are a macro's pins at this level and module pins in flat timing, where
# the paths end at the synchronisers inside.
foreach port {0 1 2 3} {
    set into_pclk [get_pins [list u_port$port/cfg_enable u_port$port/pclk_fifo_rst_n]]
    set_max_delay -ignore_clock_latency 889 -through $into_pclk -to [get_clocks pclk$port]
    set_false_path -hold -through $into_pclk -to [get_clocks pclk$port]
}
