# Cluster top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned 9,000 cells of top-level logic; ceiling at twice that
cells = 18000

[limits]
# Top share of the 2% static drop per rail, VDDA included
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock from the PLL, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

# Fabric clock, functional mode
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Reference clock, and every clock in scan capture and shift
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North-edge interfaces; the router abuts
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

# SRAM and PLL power for static IR drop
[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5
cluster_pll = 2.5

# Throughput from the workload run
[[goal]]
figure = "bench_scan_cycles"
max = 4096

[[goal]]
figure = "bench_reload_cycles"
max = 2200

[[goal]]
figure = "bench_rerank_cycles"
max = 32

# Die outline that the planned utilization gives over the areas measured after
# the first full pass: each partition's cells and SRAMs at 52% (slice 26,306,
# re-rank 18,319 um2), the top's own cells, SRAMs and PLL at 54% with the
# 1,280 um2 keep-out ring (15,858 um2); 139,403 um2 in all, about 456.0 x 304.0 um
# at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 140000
