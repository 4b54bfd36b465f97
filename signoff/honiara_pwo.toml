include = "signoff/honiara_pwo.limits.toml"
design = "design.json"

[files]
synth = "build/honiara_pwo/synth.v"
odb = "build/honiara_pwo/final.odb"
gds = "build/honiara_pwo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/honiara_pwo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/honiara_pwo_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pwo_port"
lef = "build/pwo_port/views/pwo_port.lef"
gds = "build/pwo_port/final.gds"
lib = { slow = "build/pwo_port/views/pwo_port_slow.lib", typical = "build/pwo_port/views/pwo_port_typical.lib", fast = "build/pwo_port/views/pwo_port_fast.lib" }

# SCAN PORTS
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# SHIFT
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "port*", "fab_*", "axil_*", "*_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# AXIL_PHASE
[[timing.offset]]
name = ["u_clocks/divide_q"]
reason = "axil_phase leaves from the divider's own fclk register, which is clocked about 200 ps ahead of the cfg_clk leaves, and is held to the AXI4-Lite budget against cfg_clk"

# RESETS
[[crossing]]
scheme = "reset"
from = ["fclk_rst_n", "pclk0_rst_n", "pclk1_rst_n", "pclk2_rst_n", "pclk3_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw reset pins, asserted asynchronously and released through the reset synchronisers"

# PARTITION CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_clocks/g_port_rst[*]/u_pclk_rst_sync/u_second"]
to = ["u_port*/pclk_rst_n"]
modes = ["func"]
reason = "the port reset enters the partition's own fclk synchroniser as the flush request, which the partition's sign-off verifies"

[[crossing]]
scheme = "other"
from = ["cfg_enable"]
to = ["u_port*/cfg_enable"]
modes = ["func"]
reason = "the port enable enters the partition's own pclk synchroniser, which the partition's sign-off verifies"

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_out is tied low in the RTL"
