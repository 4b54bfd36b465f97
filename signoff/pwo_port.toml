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
