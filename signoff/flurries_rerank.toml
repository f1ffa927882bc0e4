include = "signoff/flurries_rerank.limits.toml"
design = "designs/flurries_rerank.json"

[files]
synth = "build/flow/rerank/results/asap7/flurries_rerank/base/1_2_yosys.v"
odb = "build/flow/rerank/results/asap7/flurries_rerank/base/6_final.odb"
gds = "build/flow/rerank/results/asap7/flurries_rerank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flurries_rerank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flurries_rerank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flurries_rerank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Port budgets of the SDC; drivers and loads of the neighbouring registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into two chains by location after placement, while the RTL leaves scan_in unread and ties scan_out low"

# Ports that the interface carries for other readers
[[allow]]
what = "unread_input"
names = ["cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]", "cand_data[32]", "cand_data[33]", "cand_data[34]", "cand_data[35]", "cand_data[36]", "cand_data[37]", "cand_data[38]", "cand_data[39]", "cand_data[40]", "cand_data[41]", "cand_data[42]", "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]"]
reason = "bits 51 to 26 carry the candidate's lower bound, which the top's arbiter uses to drop a candidate and the re-rank does not need, because it computes the exact distance"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the test clock and the PLL bypass at the top, and the re-rank is scanned through scan_en alone"
