include = "signoff/pae_port.limits.toml"
design = "designs/pae_port.json"

[files]
synth = "build/flow/pae_port/results/asap7/pae_port/base/1_2_yosys.v"
odb = "build/flow/pae_port/results/asap7/pae_port/base/6_final.odb"
gds = "build/flow/pae_port/results/asap7/pae_port/base/6_final.gds"

# partition budgets, derived in the specification from the top's wires and buffers
[[timing.port]]
name = ["txi_*", "txo_*", "rxi_*", "rxo_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_clk"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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

# scan and test control are used only by the layout's scan chains and the SRAM hold in test mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and functional mode holds scan_en and test_mode low"

# the command word's address field is eight bits, and no partition table has more than 128 words
[[allow]]
what = "unread_input"
names = ["cfg_addr[7]"]
reason = "the configuration address is the command word's eight-bit field, and the largest partition table (the association table) has 128 words, so bit 7 is carried but never decoded"

# the partition alone, long enough to reach bit 14 of its counters
[[extra_bench]]
top = "pae_port_tb"
files = ["tb/pae_tb_pkg.sv", "tb/pae_port_tb.sv"]
plusargs = ["+test=tx_tagged"]

# the partition's own pins in the first cycles of its reset
[[extra_bench]]
top = "pae_port_tb"
files = ["tb/pae_tb_pkg.sv", "tb/pae_port_tb.sv"]
plusargs = ["+test=reset_entry +seed=2"]
