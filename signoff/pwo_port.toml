include = "signoff/pwo_port.limits.toml"
design = "designs/pwo_port.json"

[files]
synth = "build/pwo_port/synth.v"
odb = "build/pwo_port/final.odb"
gds = "build/pwo_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwo_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwo_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# PORT SIDE
[[timing.port]]
name = ["port_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["pclk_rst_n", "pclk_fifo_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.100]

# FABRIC SIDE
[[timing.port]]
name = ["line_*", "rfo_*", "gnt_*", "rel_*", "cfg_*", "sts_*", "fclk_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.565]

# SCAN PORTS
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# SHIFT
[[timing.port]]
name = ["scan_*", "port_*", "line_*", "rfo_*", "gnt_*", "rel_*", "cfg_*", "sts_*", "*_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/write_gray", "u_fifo/write_ptr", "u_fifo/read_gray", "u_fifo/read_ptr"]
modes = ["func"]
gated_by = ["u_ingress/pclk_pointer_rst_n"]
reason = "FIFO Gray pointers into two-flop synchronisers; synthesis keeps the top Gray bit in the binary pointer's register. The pclk side's synchroniser is cleared by the write pointer's own reset register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/pclk_logic_rst_n"]
to = ["u_fifo/u_port_rst_sync/meta"]
modes = ["func"]
reason = "the pclk logic reset register is the flush request on fclk"

[[crossing]]
scheme = "synchroniser"
from = ["pclk_fifo_rst_n"]
to = ["u_ingress/u_fabric_rst_capture/meta"]
modes = ["func"]
reason = "the fabric reset comes from the top's fclk reset register and passes a pclk synchroniser before it resets the pclk side and the write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/flush", "u_ingress/malformed_toggle", "cfg_enable"]
modes = ["func"]
gated_by = ["u_ingress/pclk_logic_rst_n"]
reason = "flush acknowledge, malformed toggle and port enable, each a level or toggle held for several cycles of the receiving clock. The pclk synchronisers are cleared by the pclk logic reset register"

[[crossing]]
scheme = "qualified"
from = ["u_fifo/g_slot*"]
modes = ["func"]
reason = "FIFO words are read on fclk only behind the synchronised write pointer"

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_out is tied low in the RTL"

# LATENCY OF LINES OWNED AFTER THEIR LAST BEAT
# Judged here as at the top, since the partition is tested through the top's bench.
[[goal]]
figure = "bench_max_grant_latency_misses"
max = 0
