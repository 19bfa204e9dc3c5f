include = "signoff/pae_port.limits.toml"
design = "designs/pae_port.json"

[files]
synth = "build/flow/pae_port/results/asap7/pae_port/base/1_2_yosys.v"
odb = "build/flow/pae_port/results/asap7/pae_port/base/6_final.odb"
gds = "build/flow/pae_port/results/asap7/pae_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pae_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pae_port/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
