include = "signoff/pae_top.limits.toml"
design = "designs/pae_top.json"

[vars]
views = "build/flow/pae_top/views"

[files]
synth = "build/flow/pae_top/results/asap7/pae_top/base/1_2_yosys.v"
odb = "build/flow/pae_top/results/asap7/pae_top/base/6_final.odb"
gds = "build/flow/pae_top/results/asap7/pae_top/base/6_final.gds"

# functional-mode budgets of the ports that the locked limits leave to the implementation
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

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

[[macro]]
name = "pae_port"
lef = "$views/pae_port.lef"
lib = { slow = "$views/pae_port_slow.lib", typical = "$views/pae_port_typ.lib", fast = "$views/pae_port_fast.lib" }
gds = "build/flow/pae_port/results/asap7/pae_port/base/6_final.gds"

# scan and test control are used only by the layout's scan chains and the reset bypass
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and functional mode holds scan_en and test_mode low"
