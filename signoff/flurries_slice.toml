include = "signoff/flurries_slice.limits.toml"
design = "designs/flurries_slice.json"

[files]
synth = "build/flow/slice/results/asap7/flurries_slice/base/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/flurries_slice/base/6_final.odb"
gds = "build/flow/slice/results/asap7/flurries_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flurries_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flurries_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flurries_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Port budgets of the SDC; drivers and loads of the neighbouring registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into two chains by location after placement, while the RTL leaves scan_in unread and ties scan_out low"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["cand_data[39]"]
reason = "the spare bit of the candidate word is 0 by the interface definition"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the test clock and the PLL bypass at the top, and the slice is scanned through scan_en alone"
