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
lib = { slow = "build/pwo_port/views/pwo_port_slow.lib", fast = "build/pwo_port/views/pwo_port_fast.lib" }
