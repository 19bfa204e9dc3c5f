include = "signoff/pae_top.limits.toml"
design = "designs/pae_top.json"

[files]
synth = "build/flow/pae_top/results/asap7/pae_top/base/1_2_yosys.v"
odb = "build/flow/pae_top/results/asap7/pae_top/base/6_final.odb"
gds = "build/flow/pae_top/results/asap7/pae_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pae_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pae_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
