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

# POWER SOURCES
# Written by scripts/power_sources.tcl from the top's grid (make power-sources).
# A regular micro-bump array for each rail at a 43.2 um pitch, eight times the M9 strap pitch, so
# every bump stands on an M9 strap of its own net. The other rail's bumps sit
# in the middle of each square. A bump is given as three points 6 um apart
# along its strap, under a 16 um pad, because a single point reads about twice
# the drop of the pad.
[power]
sources.VDD = [
  ["M9", 27.08, 6.60], ["M9", 27.08, 12.60], ["M9", 27.08, 18.60], ["M9", 70.28, 6.60], ["M9", 70.28, 12.60],
  ["M9", 70.28, 18.60], ["M9", 113.48, 6.60], ["M9", 113.48, 12.60], ["M9", 113.48, 18.60], ["M9", 156.68, 6.60],
  ["M9", 156.68, 12.60], ["M9", 156.68, 18.60], ["M9", 199.88, 6.60], ["M9", 199.88, 12.60], ["M9", 199.88, 18.60],
  ["M9", 27.08, 49.80], ["M9", 27.08, 55.80], ["M9", 27.08, 61.80], ["M9", 70.28, 49.80], ["M9", 70.28, 55.80],
  ["M9", 70.28, 61.80], ["M9", 113.48, 49.80], ["M9", 113.48, 55.80], ["M9", 113.48, 61.80], ["M9", 156.68, 49.80],
  ["M9", 156.68, 55.80], ["M9", 156.68, 61.80], ["M9", 199.88, 49.80], ["M9", 199.88, 55.80], ["M9", 199.88, 61.80],
  ["M9", 27.08, 93.00], ["M9", 27.08, 99.00], ["M9", 27.08, 105.00], ["M9", 70.28, 93.00], ["M9", 70.28, 99.00],
  ["M9", 70.28, 105.00], ["M9", 113.48, 93.00], ["M9", 113.48, 99.00], ["M9", 113.48, 105.00], ["M9", 156.68, 93.00],
  ["M9", 156.68, 99.00], ["M9", 156.68, 105.00], ["M9", 199.88, 93.00], ["M9", 199.88, 99.00], ["M9", 199.88, 105.00],
  ["M9", 27.08, 136.20], ["M9", 27.08, 142.20], ["M9", 27.08, 148.20], ["M9", 70.28, 136.20], ["M9", 70.28, 142.20],
  ["M9", 70.28, 148.20], ["M9", 113.48, 136.20], ["M9", 113.48, 142.20], ["M9", 113.48, 148.20], ["M9", 156.68, 136.20],
  ["M9", 156.68, 142.20], ["M9", 156.68, 148.20], ["M9", 199.88, 136.20], ["M9", 199.88, 142.20], ["M9", 199.88, 148.20],
  ["M9", 27.08, 179.40], ["M9", 27.08, 185.40], ["M9", 27.08, 191.40], ["M9", 70.28, 179.40], ["M9", 70.28, 185.40],
  ["M9", 70.28, 191.40], ["M9", 113.48, 179.40], ["M9", 113.48, 185.40], ["M9", 113.48, 191.40], ["M9", 156.68, 179.40],
  ["M9", 156.68, 185.40], ["M9", 156.68, 191.40], ["M9", 199.88, 179.40], ["M9", 199.88, 185.40], ["M9", 199.88, 191.40],
  ["M9", 27.08, 222.60], ["M9", 27.08, 228.60], ["M9", 27.08, 234.60], ["M9", 70.28, 222.60], ["M9", 70.28, 228.60],
  ["M9", 70.28, 234.60], ["M9", 113.48, 222.60], ["M9", 113.48, 228.60], ["M9", 113.48, 234.60], ["M9", 156.68, 222.60],
  ["M9", 156.68, 228.60], ["M9", 156.68, 234.60], ["M9", 199.88, 222.60], ["M9", 199.88, 228.60], ["M9", 199.88, 234.60],
  ["M9", 27.08, 265.80], ["M9", 27.08, 271.80], ["M9", 27.08, 277.80], ["M9", 70.28, 265.80], ["M9", 70.28, 271.80],
  ["M9", 70.28, 277.80], ["M9", 113.48, 265.80], ["M9", 113.48, 271.80], ["M9", 113.48, 277.80], ["M9", 156.68, 265.80],
  ["M9", 156.68, 271.80], ["M9", 156.68, 277.80], ["M9", 199.88, 265.80], ["M9", 199.88, 271.80], ["M9", 199.88, 277.80],
  ["M9", 27.08, 309.00], ["M9", 27.08, 315.00], ["M9", 27.08, 321.00], ["M9", 70.28, 309.00], ["M9", 70.28, 315.00],
  ["M9", 70.28, 321.00], ["M9", 113.48, 309.00], ["M9", 113.48, 315.00], ["M9", 113.48, 321.00], ["M9", 156.68, 309.00],
  ["M9", 156.68, 315.00], ["M9", 156.68, 321.00], ["M9", 199.88, 309.00], ["M9", 199.88, 315.00], ["M9", 199.88, 321.00]
]
sources.VSS = [
  ["M9", 3.08, 28.20], ["M9", 3.08, 34.20], ["M9", 3.08, 40.20], ["M9", 46.28, 28.20], ["M9", 46.28, 34.20],
  ["M9", 46.28, 40.20], ["M9", 89.48, 28.20], ["M9", 89.48, 34.20], ["M9", 89.48, 40.20], ["M9", 132.68, 28.20],
  ["M9", 132.68, 34.20], ["M9", 132.68, 40.20], ["M9", 175.88, 28.20], ["M9", 175.88, 34.20], ["M9", 175.88, 40.20],
  ["M9", 3.08, 71.40], ["M9", 3.08, 77.40], ["M9", 3.08, 83.40], ["M9", 46.28, 71.40], ["M9", 46.28, 77.40],
  ["M9", 46.28, 83.40], ["M9", 89.48, 71.40], ["M9", 89.48, 77.40], ["M9", 89.48, 83.40], ["M9", 132.68, 71.40],
  ["M9", 132.68, 77.40], ["M9", 132.68, 83.40], ["M9", 175.88, 71.40], ["M9", 175.88, 77.40], ["M9", 175.88, 83.40],
  ["M9", 3.08, 114.60], ["M9", 3.08, 120.60], ["M9", 3.08, 126.60], ["M9", 46.28, 114.60], ["M9", 46.28, 120.60],
  ["M9", 46.28, 126.60], ["M9", 89.48, 114.60], ["M9", 89.48, 120.60], ["M9", 89.48, 126.60], ["M9", 132.68, 114.60],
  ["M9", 132.68, 120.60], ["M9", 132.68, 126.60], ["M9", 175.88, 114.60], ["M9", 175.88, 120.60], ["M9", 175.88, 126.60],
  ["M9", 3.08, 157.80], ["M9", 3.08, 163.80], ["M9", 3.08, 169.80], ["M9", 46.28, 157.80], ["M9", 46.28, 163.80],
  ["M9", 46.28, 169.80], ["M9", 89.48, 157.80], ["M9", 89.48, 163.80], ["M9", 89.48, 169.80], ["M9", 132.68, 157.80],
  ["M9", 132.68, 163.80], ["M9", 132.68, 169.80], ["M9", 175.88, 157.80], ["M9", 175.88, 163.80], ["M9", 175.88, 169.80],
  ["M9", 3.08, 201.00], ["M9", 3.08, 207.00], ["M9", 3.08, 213.00], ["M9", 46.28, 201.00], ["M9", 46.28, 207.00],
  ["M9", 46.28, 213.00], ["M9", 89.48, 201.00], ["M9", 89.48, 207.00], ["M9", 89.48, 213.00], ["M9", 132.68, 201.00],
  ["M9", 132.68, 207.00], ["M9", 132.68, 213.00], ["M9", 175.88, 201.00], ["M9", 175.88, 207.00], ["M9", 175.88, 213.00],
  ["M9", 3.08, 244.20], ["M9", 3.08, 250.20], ["M9", 3.08, 256.20], ["M9", 46.28, 244.20], ["M9", 46.28, 250.20],
  ["M9", 46.28, 256.20], ["M9", 89.48, 244.20], ["M9", 89.48, 250.20], ["M9", 89.48, 256.20], ["M9", 132.68, 244.20],
  ["M9", 132.68, 250.20], ["M9", 132.68, 256.20], ["M9", 175.88, 244.20], ["M9", 175.88, 250.20], ["M9", 175.88, 256.20],
  ["M9", 3.08, 287.40], ["M9", 3.08, 293.40], ["M9", 3.08, 299.40], ["M9", 46.28, 287.40], ["M9", 46.28, 293.40],
  ["M9", 46.28, 299.40], ["M9", 89.48, 287.40], ["M9", 89.48, 293.40], ["M9", 89.48, 299.40], ["M9", 132.68, 287.40],
  ["M9", 132.68, 293.40], ["M9", 132.68, 299.40], ["M9", 175.88, 287.40], ["M9", 175.88, 293.40], ["M9", 175.88, 299.40]
]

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
name = ["u_clocks/divide_q$_SDFF_PN0_"]
reason = "axil_phase leaves from the divider's own fclk register, which is clocked about 200 ps ahead of the cfg_clk leaves, and is held to the AXI4-Lite budget against cfg_clk"

# RESETS
[[crossing]]
scheme = "reset"
from = ["fclk_rst_n", "pclk0_rst_n", "pclk1_rst_n", "pclk2_rst_n", "pclk3_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw reset pins, asserted asynchronously and released through the reset synchronisers"

# SCAN INPUTS
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data reaches only the partitions' SI pins, which capture in shift alone (scan_en low in func), so the func SDC drops their setup"

# PARTITION CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_clocks/fclk_rst_delay_n[2]"]
to = ["u_port*/pclk_fifo_rst_n"]
modes = ["func"]
reason = "the fabric reset register on fclk enters the partition's own pclk synchroniser, which the partition's sign-off verifies"

[[crossing]]
scheme = "other"
from = ["u_cfg/cfg_enable"]
to = ["u_port*/cfg_enable"]
modes = ["func"]
reason = "the port enable enters the partition's own pclk synchroniser, which the partition's sign-off verifies"

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_out is tied low in the RTL"

# REGISTER PORT WIDTHS
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rdata[16]", "axil_rdata[17]", "axil_rdata[18]", "axil_rdata[19]",
         "axil_rdata[20]", "axil_rdata[21]", "axil_rdata[22]", "axil_rdata[23]", "axil_rdata[24]", "axil_rdata[25]",
         "axil_rdata[26]", "axil_rdata[27]", "axil_rdata[28]", "axil_rdata[29]", "axil_rdata[30]", "axil_rdata[31]"]
reason = "the registers are 16 bits wide and the port answers only OKAY or SLVERR, so the upper read data and the low response bit are 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb[2]", "axil_wstrb[3]",
         "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]",
         "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
         "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are 32-bit aligned and 16 bits wide, so the low address bits, the upper write data and its strobes are not read"

# LATENCY OF LINES OWNED AFTER THEIR LAST BEAT
# The bench counts these lines from their grant and prints its misses instead of failing the run, so that the
# runs' other checks, coverage and the mutant draws stay in force while the release path's fault is open.
[[goal]]
figure = "bench_max_grant_latency_misses"
max = 0
