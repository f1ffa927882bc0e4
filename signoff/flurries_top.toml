include = "signoff/flurries_top.limits.toml"
design = "design.json"

# The top flattens 143,913 cells and 39 SRAMs into its netlist checks
patience = 3

[files]
synth = "build/flow/top/results/asap7/flurries_top/base/1_2_yosys.v"
odb = "build/flow/top/orfs/results/asap7/flurries_top/base/6_final.odb"
gds = "build/flow/top/orfs/results/asap7/flurries_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flurries_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flurries_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flurries_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "cluster_pll"
lef = "views/cluster_pll.lef"
lib = { slow = "views/cluster_pll_ss.lib", typical = "views/cluster_pll_tt.lib", fast = "views/cluster_pll_ff.lib" }
model = ["models/cluster_pll.sv"]

# Hardened partitions: the abstract that the top was built on, the routed
# layout, and timing views written one corner a session after routing
[[macro]]
name = "flurries_slice"
lef = "build/flow/top/abstract/flurries_slice.lef"
gds = "build/flow/slice/results/asap7/flurries_slice/base/6_final.gds"
lib = { slow = "build/flow/slice/views/flurries_slice_slow.lib", typical = "build/flow/slice/views/flurries_slice_typical.lib", fast = "build/flow/slice/views/flurries_slice_fast.lib" }

[[macro]]
name = "flurries_rerank"
lef = "build/flow/top/abstract/flurries_rerank.lef"
gds = "build/flow/rerank/results/asap7/flurries_rerank/base/6_final.gds"
lib = { slow = "build/flow/rerank/views/flurries_rerank_slow.lib", typical = "build/flow/rerank/views/flurries_rerank_typical.lib", fast = "build/flow/rerank/views/flurries_rerank_fast.lib" }

# Port budgets of the SDC; drivers and loads of the neighbouring registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The top's own scan chains, stitched after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[10]", "scan_in[11]", "scan_out[10]", "scan_out[11]"]
stage = "layout"
reason = "the top's registers are swapped for scan flops and stitched into one chain a clock domain after the clock tree, while the RTL leaves scan_in[11:10] unread and ties scan_out[11:10] low"

# Fixed and ignored AXI fields
[[allow]]
what = "constant_output"
names = ["m_axi_arid"]
reason = "every read is issued with ID 0, because the read manager keeps one request stream and takes its data in issue order"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize"]
reason = "every beat is a full 32-byte word of the 256-bit read bus, so arsize is fixed at 3'd5"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst"]
reason = "every read is an incrementing burst over consecutive segment words, so arburst is fixed at INCR (2'b01)"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[7]"]
reason = "the longest burst is 128 beats (a code burst), so arlen never exceeds 127 and its top bit is 0 from the core's reload sequencer through the read-address crossing"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep"]
reason = "every output beat carries eight valid bytes, the abort beat included, so tkeep is fixed at 8'hFF"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep"]
reason = "the interface requires every input beat to have all 16 bytes valid, so the ingress takes tdata whole and ignores tkeep"

[[allow]]
what = "unread_input"
names = ["m_axi_rid"]
reason = "all reads carry ID 0 and return in issue order, so the read manager needs no ID to match beats to requests"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the read manager counts the beats of each burst from arlen, so the end of a burst is known without rlast"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "core_rst_n"]
to = ["u_clocking.u_fabric_reset_sync.first_stage", "u_clocking.u_fabric_reset_sync.rst_n", "u_clocking.u_core_pin_capture.first_stage", "u_clocking.u_core_pin_capture.rst_n", "u_clocking.u_core_reset_sync.first_stage", "u_clocking.u_core_reset_sync.rst_n", "u_clocking.u_running_report.u_first_stage", "u_clocking.u_running_report.u_second_stage"]
modes = ["func"]
reason = "both pins are asynchronous resets. fabric_rst_n clears u_fabric_reset_sync on clk_fabric, and together with core_rst_n it clears u_core_pin_capture on clk_fabric, u_core_reset_sync on the core clock and the running report synchronizer u_running_report. Each is a two-flop chain that asserts at once and releases after two edges of its own clock. u_core_pin_capture holds a core_rst_n pulse of any width until a clk_fabric edge, and its output reaches the stream input and the start sequence through the two-flop u_core_pin_sync, which the retimed fabric reset clears, so s_axis_tready closes to core beats at the second clk_fabric edge after core_rst_n falls and never between edges"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "core_rst_n"]
to = ["u_clocking.u_fabric_reset_sync.first_stage", "u_clocking.u_fabric_reset_sync.rst_n", "u_clocking.u_core_pin_capture.first_stage", "u_clocking.u_core_pin_capture.rst_n", "u_clocking.u_core_reset_sync.first_stage", "u_clocking.u_core_reset_sync.rst_n", "u_clocking.u_running_report.u_first_stage", "u_clocking.u_running_report.u_second_stage"]
modes = ["capture", "shift"]
reason = "in the test modes test_mode masks the release synchronizer term, so the two pins alone clear u_core_reset_sync, which clk_ref clocks through the test clock mux. The pins reach the same four reset synchronizers as in func, and no test-mode path bypasses them"

# Start gate
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_ctrl.open_request"]
to = ["u_clocking.u_gate_sync.u_first_stage"]
reason = "open_request enters the core domain through the two-flop gate synchronizer on the ungated core clock, whose output flop alone drives the start gate enable"

[[crossing]]
scheme = "reset"
from = ["u_fabric_ctrl.power_down", "u_pll.lock", "u_clocking.u_fabric_reset_sync.rst_n"]
to = ["u_clocking.u_gate_sync.u_first_stage", "u_clocking.u_gate_sync.u_second_stage", "u_clocking.u_release_sync.u_first_stage", "u_clocking.u_release_sync.u_second_stage"]
modes = ["func"]
reason = "power_down, a lost lock and the fabric reset clear the gate and release synchronizers asynchronously. The clear resets the first stage and sets the second, whose D is the first stage's cleared output, so the second stage never samples a change at release. The release synchronizer's D (gate_open) is cleared by the same terms, and open_request is low at release except when lock returns before the sequencer has seen it drop, which the second stage resolves"

[[crossing]]
scheme = "reset"
from = ["u_fabric_ctrl.open_request"]
to = ["u_clocking.u_release_sync.u_first_stage", "u_clocking.u_release_sync.u_second_stage"]
modes = ["func"]
reason = "a falling open_request clears the release synchronizer asynchronously, so the core reset is asserted as soon as a close starts. A rising open_request releases the clear while gate_open is still low, which is the value that both stages hold"

[[crossing]]
scheme = "reset"
from = ["u_fabric_ctrl.power_down", "u_pll.lock", "u_clocking.u_fabric_reset_sync.rst_n"]
to = ["u_clocking.u_gate_sync.u_first_stage", "u_clocking.u_gate_sync.u_second_stage", "u_clocking.u_release_sync.u_first_stage", "u_clocking.u_release_sync.u_second_stage"]
modes = ["capture", "shift"]
reason = "the same clears reach the gate and release synchronizers in the test modes, where test_mode holds the start gate open through its test enable and masks the release synchronizer from the core reset, so they can neither stop the core clock nor reset the core"

[[crossing]]
scheme = "reset"
from = ["u_fabric_ctrl.open_request"]
to = ["u_clocking.u_release_sync.u_first_stage", "u_clocking.u_release_sync.u_second_stage"]
modes = ["capture", "shift"]
reason = "open_request still clears the release synchronizer in the test modes, but test_mode masks that synchronizer from the core reset, so the clear has no effect on the core"

# Status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_ctrl.core_ready"]
to = ["u_clocking.u_ready_sync.first_stage"]
gated_by = ["u_clocking.rst_n"]
reason = "core_ready enters the core domain through the two-flop u_ready_sync, which the core reset sets to one"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock", "u_clocking.u_gate_sync.u_second_stage", "u_clocking.u_running_report.u_second_stage"]
to = ["u_clocking.u_fabric_sync.first_stage"]
reason = "PLL lock, the open gate and the running core reach the fabric sequencer through the three-bit two-flop u_fabric_sync on clk_fabric, cleared by the retimed fabric reset"

# Crossing pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_cross_stream_in.write_gray", "u_cross_read_data.write_gray", "u_cross_read_address.read_gray", "u_cross_stream_out.read_gray"]
gated_by = ["u_clocking.u_ready_sync.q"]
reason = "Gray-coded pointers of the four crossings, written on clk_fabric, change one bit a push or pop and reach the core side only through two-flop synchronizers, which core_cross_clear_n (u_ready_sync.q) clears. They jump to zero only in a crossing clear, while the core side is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross_stream_in.read_gray", "u_cross_read_data.read_gray", "u_cross_read_address.write_gray", "u_cross_stream_out.write_gray"]
gated_by = ["u_fabric_ctrl.core_ready", "u_fabric_ctrl.ready_history"]
reason = "Gray-coded pointers of the four crossings, written on the core clock, change one bit a push or pop and reach the fabric side only through two-flop synchronizers, which the fabric crossing clear (core_ready and ready_history) clears. They jump to zero only in a crossing clear, while the fabric side is held"

# Crossing storage
[[crossing]]
scheme = "qualified"
from = ["u_cross_read_address.slots"]
to = ["u_read.araddr", "u_read.arlen"]
reason = "the read manager loads a request word only when the fabric copy of the write pointer shows it written, and the slot then holds still until the read pointer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_cross_stream_out.slots"]
to = ["u_egress.in_packet", "u_egress.m_axis_tdata", "u_egress.m_axis_tlast"]
reason = "the egress loads a beat only when the fabric copy of the write pointer shows its slot written, and the slot holds still until it is popped"

[[crossing]]
scheme = "qualified"
from = ["u_cross_stream_in.flags", "u_cross_read_data.flags"]
to = ["u_cross_stream_in.read_flag", "u_cross_read_data.read_flag"]
reason = "the tlast and read-error columns beside the crossing SRAMs are read into read_flag only on a fetch, which waits for the core copy of the write pointer to show the entry written"

# Bump array: a checkerboard of VDD and VSS bumps, 21.6 um columns and
# 25 um rows, each a 16 um pad that feeds the nearest M9 strap of its rail
# at five points, and one bump for each PLL supply (generated by
# scripts/power_sources.tcl from the grid)
[power]
sources.VDD = [
    ["M9", 4.000, 5.300], ["M9", 4.000, 8.900], ["M9", 4.000, 12.500], ["M9", 4.000, 16.100], ["M9", 4.000, 19.700],
    ["M9", 4.000, 55.300], ["M9", 4.000, 58.900], ["M9", 4.000, 62.500], ["M9", 4.000, 66.100], ["M9", 4.000, 69.700],
    ["M9", 4.000, 105.300], ["M9", 4.000, 108.900], ["M9", 4.000, 112.500], ["M9", 4.000, 116.100], ["M9", 4.000, 119.700],
    ["M9", 4.000, 155.300], ["M9", 4.000, 158.900], ["M9", 4.000, 162.500], ["M9", 4.000, 166.100], ["M9", 4.000, 169.700],
    ["M9", 4.000, 205.300], ["M9", 4.000, 208.900], ["M9", 4.000, 212.500], ["M9", 4.000, 216.100], ["M9", 4.000, 219.700],
    ["M9", 4.000, 255.300], ["M9", 4.000, 258.900], ["M9", 4.000, 262.500], ["M9", 4.000, 266.100], ["M9", 4.000, 269.700],
    ["M9", 25.600, 30.300], ["M9", 25.600, 33.900], ["M9", 25.600, 37.500], ["M9", 25.600, 41.100], ["M9", 25.600, 44.700],
    ["M9", 25.600, 80.300], ["M9", 25.600, 83.900], ["M9", 25.600, 87.500], ["M9", 25.600, 91.100], ["M9", 25.600, 94.700],
    ["M9", 25.600, 130.300], ["M9", 25.600, 133.900], ["M9", 25.600, 137.500], ["M9", 25.600, 141.100], ["M9", 25.600, 144.700],
    ["M9", 25.600, 180.300], ["M9", 25.600, 183.900], ["M9", 25.600, 187.500], ["M9", 25.600, 191.100], ["M9", 25.600, 194.700],
    ["M9", 25.600, 230.300], ["M9", 25.600, 233.900], ["M9", 25.600, 237.500], ["M9", 25.600, 241.100], ["M9", 25.600, 244.700],
    ["M9", 25.600, 280.300], ["M9", 25.600, 283.900], ["M9", 25.600, 287.500], ["M9", 25.600, 291.100], ["M9", 25.600, 294.700],
    ["M9", 47.200, 5.300], ["M9", 47.200, 8.900], ["M9", 47.200, 12.500], ["M9", 47.200, 16.100], ["M9", 47.200, 19.700],
    ["M9", 47.200, 55.300], ["M9", 47.200, 58.900], ["M9", 47.200, 62.500], ["M9", 47.200, 66.100], ["M9", 47.200, 69.700],
    ["M9", 47.200, 105.300], ["M9", 47.200, 108.900], ["M9", 47.200, 112.500], ["M9", 47.200, 116.100], ["M9", 47.200, 119.700],
    ["M9", 47.200, 155.300], ["M9", 47.200, 158.900], ["M9", 47.200, 162.500], ["M9", 47.200, 166.100], ["M9", 47.200, 169.700],
    ["M9", 47.200, 205.300], ["M9", 47.200, 208.900], ["M9", 47.200, 212.500], ["M9", 47.200, 216.100], ["M9", 47.200, 219.700],
    ["M9", 47.200, 255.300], ["M9", 47.200, 258.900], ["M9", 47.200, 262.500], ["M9", 47.200, 266.100], ["M9", 47.200, 269.700],
    ["M9", 68.800, 30.300], ["M9", 68.800, 33.900], ["M9", 68.800, 37.500], ["M9", 68.800, 41.100], ["M9", 68.800, 44.700],
    ["M9", 68.800, 80.300], ["M9", 68.800, 83.900], ["M9", 68.800, 87.500], ["M9", 68.800, 91.100], ["M9", 68.800, 94.700],
    ["M9", 68.800, 130.300], ["M9", 68.800, 133.900], ["M9", 68.800, 137.500], ["M9", 68.800, 141.100], ["M9", 68.800, 144.700],
    ["M9", 68.800, 180.300], ["M9", 68.800, 183.900], ["M9", 68.800, 187.500], ["M9", 68.800, 191.100], ["M9", 68.800, 194.700],
    ["M9", 68.800, 230.300], ["M9", 68.800, 233.900], ["M9", 68.800, 237.500], ["M9", 68.800, 241.100], ["M9", 68.800, 244.700],
    ["M9", 68.800, 280.300], ["M9", 68.800, 283.900], ["M9", 68.800, 287.500], ["M9", 68.800, 291.100], ["M9", 68.800, 294.700],
    ["M9", 90.400, 5.300], ["M9", 90.400, 8.900], ["M9", 90.400, 12.500], ["M9", 90.400, 16.100], ["M9", 90.400, 19.700],
    ["M9", 90.400, 55.300], ["M9", 90.400, 58.900], ["M9", 90.400, 62.500], ["M9", 90.400, 66.100], ["M9", 90.400, 69.700],
    ["M9", 90.400, 105.300], ["M9", 90.400, 108.900], ["M9", 90.400, 112.500], ["M9", 90.400, 116.100], ["M9", 90.400, 119.700],
    ["M9", 90.400, 155.300], ["M9", 90.400, 158.900], ["M9", 90.400, 162.500], ["M9", 90.400, 166.100], ["M9", 90.400, 169.700],
    ["M9", 90.400, 205.300], ["M9", 90.400, 208.900], ["M9", 90.400, 212.500], ["M9", 90.400, 216.100], ["M9", 90.400, 219.700],
    ["M9", 90.400, 255.300], ["M9", 90.400, 258.900], ["M9", 90.400, 262.500], ["M9", 90.400, 266.100], ["M9", 90.400, 269.700],
    ["M9", 112.000, 30.300], ["M9", 112.000, 33.900], ["M9", 112.000, 37.500], ["M9", 112.000, 41.100], ["M9", 112.000, 44.700],
    ["M9", 112.000, 80.300], ["M9", 112.000, 83.900], ["M9", 112.000, 87.500], ["M9", 112.000, 91.100], ["M9", 112.000, 94.700],
    ["M9", 112.000, 130.300], ["M9", 112.000, 133.900], ["M9", 112.000, 137.500], ["M9", 112.000, 141.100], ["M9", 112.000, 144.700],
    ["M9", 112.000, 180.300], ["M9", 112.000, 183.900], ["M9", 112.000, 187.500], ["M9", 112.000, 191.100], ["M9", 112.000, 194.700],
    ["M9", 112.000, 230.300], ["M9", 112.000, 233.900], ["M9", 112.000, 237.500], ["M9", 112.000, 241.100], ["M9", 112.000, 244.700],
    ["M9", 112.000, 280.300], ["M9", 112.000, 283.900], ["M9", 112.000, 287.500], ["M9", 112.000, 291.100], ["M9", 112.000, 294.700],
    ["M9", 133.600, 5.300], ["M9", 133.600, 8.900], ["M9", 133.600, 12.500], ["M9", 133.600, 16.100], ["M9", 133.600, 19.700],
    ["M9", 133.600, 55.300], ["M9", 133.600, 58.900], ["M9", 133.600, 62.500], ["M9", 133.600, 66.100], ["M9", 133.600, 69.700],
    ["M9", 133.600, 105.300], ["M9", 133.600, 108.900], ["M9", 133.600, 112.500], ["M9", 133.600, 116.100], ["M9", 133.600, 119.700],
    ["M9", 133.600, 155.300], ["M9", 133.600, 158.900], ["M9", 133.600, 162.500], ["M9", 133.600, 166.100], ["M9", 133.600, 169.700],
    ["M9", 133.600, 205.300], ["M9", 133.600, 208.900], ["M9", 133.600, 212.500], ["M9", 133.600, 216.100], ["M9", 133.600, 219.700],
    ["M9", 133.600, 255.300], ["M9", 133.600, 258.900], ["M9", 133.600, 262.500], ["M9", 133.600, 266.100], ["M9", 133.600, 269.700],
    ["M9", 155.200, 30.300], ["M9", 155.200, 33.900], ["M9", 155.200, 37.500], ["M9", 155.200, 41.100], ["M9", 155.200, 44.700],
    ["M9", 155.200, 80.300], ["M9", 155.200, 83.900], ["M9", 155.200, 87.500], ["M9", 155.200, 91.100], ["M9", 155.200, 94.700],
    ["M9", 155.200, 130.300], ["M9", 155.200, 133.900], ["M9", 155.200, 137.500], ["M9", 155.200, 141.100], ["M9", 155.200, 144.700],
    ["M9", 155.200, 180.300], ["M9", 155.200, 183.900], ["M9", 155.200, 187.500], ["M9", 155.200, 191.100], ["M9", 155.200, 194.700],
    ["M9", 155.200, 230.300], ["M9", 155.200, 233.900], ["M9", 155.200, 237.500], ["M9", 155.200, 241.100], ["M9", 155.200, 244.700],
    ["M9", 155.200, 280.300], ["M9", 155.200, 283.900], ["M9", 155.200, 287.500], ["M9", 155.200, 291.100], ["M9", 155.200, 294.700],
    ["M9", 176.800, 5.300], ["M9", 176.800, 8.900], ["M9", 176.800, 12.500], ["M9", 176.800, 16.100], ["M9", 176.800, 19.700],
    ["M9", 176.800, 55.300], ["M9", 176.800, 58.900], ["M9", 176.800, 62.500], ["M9", 176.800, 66.100], ["M9", 176.800, 69.700],
    ["M9", 176.800, 105.300], ["M9", 176.800, 108.900], ["M9", 176.800, 112.500], ["M9", 176.800, 116.100], ["M9", 176.800, 119.700],
    ["M9", 176.800, 155.300], ["M9", 176.800, 158.900], ["M9", 176.800, 162.500], ["M9", 176.800, 166.100], ["M9", 176.800, 169.700],
    ["M9", 176.800, 205.300], ["M9", 176.800, 208.900], ["M9", 176.800, 212.500], ["M9", 176.800, 216.100], ["M9", 176.800, 219.700],
    ["M9", 176.800, 255.300], ["M9", 176.800, 258.900], ["M9", 176.800, 262.500], ["M9", 176.800, 266.100], ["M9", 176.800, 269.700],
    ["M9", 198.400, 30.300], ["M9", 198.400, 33.900], ["M9", 198.400, 37.500], ["M9", 198.400, 41.100], ["M9", 198.400, 44.700],
    ["M9", 198.400, 80.300], ["M9", 198.400, 83.900], ["M9", 198.400, 87.500], ["M9", 198.400, 91.100], ["M9", 198.400, 94.700],
    ["M9", 198.400, 130.300], ["M9", 198.400, 133.900], ["M9", 198.400, 137.500], ["M9", 198.400, 141.100], ["M9", 198.400, 144.700],
    ["M9", 198.400, 180.300], ["M9", 198.400, 183.900], ["M9", 198.400, 187.500], ["M9", 198.400, 191.100], ["M9", 198.400, 194.700],
    ["M9", 198.400, 230.300], ["M9", 198.400, 233.900], ["M9", 198.400, 237.500], ["M9", 198.400, 241.100], ["M9", 198.400, 244.700],
    ["M9", 198.400, 280.300], ["M9", 198.400, 283.900], ["M9", 198.400, 287.500], ["M9", 198.400, 291.100], ["M9", 198.400, 294.700],
    ["M9", 220.000, 55.300], ["M9", 220.000, 58.900], ["M9", 220.000, 62.500], ["M9", 220.000, 66.100], ["M9", 220.000, 69.700],
    ["M9", 220.000, 105.300], ["M9", 220.000, 108.900], ["M9", 220.000, 112.500], ["M9", 220.000, 116.100], ["M9", 220.000, 119.700],
    ["M9", 220.000, 155.300], ["M9", 220.000, 158.900], ["M9", 220.000, 162.500], ["M9", 220.000, 166.100], ["M9", 220.000, 169.700],
    ["M9", 220.000, 205.300], ["M9", 220.000, 208.900], ["M9", 220.000, 212.500], ["M9", 220.000, 216.100], ["M9", 220.000, 219.700],
    ["M9", 220.000, 255.300], ["M9", 220.000, 258.900], ["M9", 220.000, 262.500], ["M9", 220.000, 266.100], ["M9", 220.000, 269.700],
    ["M9", 241.600, 80.300], ["M9", 241.600, 83.900], ["M9", 241.600, 87.500], ["M9", 241.600, 91.100], ["M9", 241.600, 94.700],
    ["M9", 241.600, 130.300], ["M9", 241.600, 133.900], ["M9", 241.600, 137.500], ["M9", 241.600, 141.100], ["M9", 241.600, 144.700],
    ["M9", 241.600, 180.300], ["M9", 241.600, 183.900], ["M9", 241.600, 187.500], ["M9", 241.600, 191.100], ["M9", 241.600, 194.700],
    ["M9", 241.600, 230.300], ["M9", 241.600, 233.900], ["M9", 241.600, 237.500], ["M9", 241.600, 241.100], ["M9", 241.600, 244.700],
    ["M9", 241.600, 280.300], ["M9", 241.600, 283.900], ["M9", 241.600, 287.500], ["M9", 241.600, 291.100], ["M9", 241.600, 294.700],
    ["M9", 263.200, 5.300], ["M9", 263.200, 8.900], ["M9", 263.200, 12.500], ["M9", 263.200, 16.100], ["M9", 263.200, 19.700],
    ["M9", 263.200, 55.300], ["M9", 263.200, 58.900], ["M9", 263.200, 62.500], ["M9", 263.200, 66.100], ["M9", 263.200, 69.700],
    ["M9", 263.200, 105.300], ["M9", 263.200, 108.900], ["M9", 263.200, 112.500], ["M9", 263.200, 116.100], ["M9", 263.200, 119.700],
    ["M9", 263.200, 155.300], ["M9", 263.200, 158.900], ["M9", 263.200, 162.500], ["M9", 263.200, 166.100], ["M9", 263.200, 169.700],
    ["M9", 263.200, 205.300], ["M9", 263.200, 208.900], ["M9", 263.200, 212.500], ["M9", 263.200, 216.100], ["M9", 263.200, 219.700],
    ["M9", 263.200, 255.300], ["M9", 263.200, 258.900], ["M9", 263.200, 262.500], ["M9", 263.200, 266.100], ["M9", 263.200, 269.700],
    ["M9", 284.800, 30.300], ["M9", 284.800, 33.900], ["M9", 284.800, 37.500], ["M9", 284.800, 41.100], ["M9", 284.800, 44.700],
    ["M9", 284.800, 80.300], ["M9", 284.800, 83.900], ["M9", 284.800, 87.500], ["M9", 284.800, 91.100], ["M9", 284.800, 94.700],
    ["M9", 284.800, 130.300], ["M9", 284.800, 133.900], ["M9", 284.800, 137.500], ["M9", 284.800, 141.100], ["M9", 284.800, 144.700],
    ["M9", 284.800, 180.300], ["M9", 284.800, 183.900], ["M9", 284.800, 187.500], ["M9", 284.800, 191.100], ["M9", 284.800, 194.700],
    ["M9", 284.800, 230.300], ["M9", 284.800, 233.900], ["M9", 284.800, 237.500], ["M9", 284.800, 241.100], ["M9", 284.800, 244.700],
    ["M9", 284.800, 280.300], ["M9", 284.800, 283.900], ["M9", 284.800, 287.500], ["M9", 284.800, 291.100], ["M9", 284.800, 294.700],
    ["M9", 306.400, 5.300], ["M9", 306.400, 8.900], ["M9", 306.400, 12.500], ["M9", 306.400, 16.100], ["M9", 306.400, 19.700],
    ["M9", 306.400, 55.300], ["M9", 306.400, 58.900], ["M9", 306.400, 62.500], ["M9", 306.400, 66.100], ["M9", 306.400, 69.700],
    ["M9", 306.400, 105.300], ["M9", 306.400, 108.900], ["M9", 306.400, 112.500], ["M9", 306.400, 116.100], ["M9", 306.400, 119.700],
    ["M9", 306.400, 155.300], ["M9", 306.400, 158.900], ["M9", 306.400, 162.500], ["M9", 306.400, 166.100], ["M9", 306.400, 169.700],
    ["M9", 306.400, 205.300], ["M9", 306.400, 208.900], ["M9", 306.400, 212.500], ["M9", 306.400, 216.100], ["M9", 306.400, 219.700],
    ["M9", 306.400, 255.300], ["M9", 306.400, 258.900], ["M9", 306.400, 262.500], ["M9", 306.400, 266.100], ["M9", 306.400, 269.700],
    ["M9", 328.000, 30.300], ["M9", 328.000, 33.900], ["M9", 328.000, 37.500], ["M9", 328.000, 41.100], ["M9", 328.000, 44.700],
    ["M9", 328.000, 80.300], ["M9", 328.000, 83.900], ["M9", 328.000, 87.500], ["M9", 328.000, 91.100], ["M9", 328.000, 94.700],
    ["M9", 328.000, 130.300], ["M9", 328.000, 133.900], ["M9", 328.000, 137.500], ["M9", 328.000, 141.100], ["M9", 328.000, 144.700],
    ["M9", 328.000, 180.300], ["M9", 328.000, 183.900], ["M9", 328.000, 187.500], ["M9", 328.000, 191.100], ["M9", 328.000, 194.700],
    ["M9", 328.000, 230.300], ["M9", 328.000, 233.900], ["M9", 328.000, 237.500], ["M9", 328.000, 241.100], ["M9", 328.000, 244.700],
    ["M9", 328.000, 280.300], ["M9", 328.000, 283.900], ["M9", 328.000, 287.500], ["M9", 328.000, 291.100], ["M9", 328.000, 294.700],
    ["M9", 349.600, 5.300], ["M9", 349.600, 8.900], ["M9", 349.600, 12.500], ["M9", 349.600, 16.100], ["M9", 349.600, 19.700],
    ["M9", 349.600, 55.300], ["M9", 349.600, 58.900], ["M9", 349.600, 62.500], ["M9", 349.600, 66.100], ["M9", 349.600, 69.700],
    ["M9", 349.600, 105.300], ["M9", 349.600, 108.900], ["M9", 349.600, 112.500], ["M9", 349.600, 116.100], ["M9", 349.600, 119.700],
    ["M9", 349.600, 155.300], ["M9", 349.600, 158.900], ["M9", 349.600, 162.500], ["M9", 349.600, 166.100], ["M9", 349.600, 169.700],
    ["M9", 349.600, 205.300], ["M9", 349.600, 208.900], ["M9", 349.600, 212.500], ["M9", 349.600, 216.100], ["M9", 349.600, 219.700],
    ["M9", 349.600, 255.300], ["M9", 349.600, 258.900], ["M9", 349.600, 262.500], ["M9", 349.600, 266.100], ["M9", 349.600, 269.700],
    ["M9", 371.200, 30.300], ["M9", 371.200, 33.900], ["M9", 371.200, 37.500], ["M9", 371.200, 41.100], ["M9", 371.200, 44.700],
    ["M9", 371.200, 80.300], ["M9", 371.200, 83.900], ["M9", 371.200, 87.500], ["M9", 371.200, 91.100], ["M9", 371.200, 94.700],
    ["M9", 371.200, 130.300], ["M9", 371.200, 133.900], ["M9", 371.200, 137.500], ["M9", 371.200, 141.100], ["M9", 371.200, 144.700],
    ["M9", 371.200, 180.300], ["M9", 371.200, 183.900], ["M9", 371.200, 187.500], ["M9", 371.200, 191.100], ["M9", 371.200, 194.700],
    ["M9", 371.200, 230.300], ["M9", 371.200, 233.900], ["M9", 371.200, 237.500], ["M9", 371.200, 241.100], ["M9", 371.200, 244.700],
    ["M9", 371.200, 280.300], ["M9", 371.200, 283.900], ["M9", 371.200, 287.500], ["M9", 371.200, 291.100], ["M9", 371.200, 294.700],
    ["M9", 392.800, 5.300], ["M9", 392.800, 8.900], ["M9", 392.800, 12.500], ["M9", 392.800, 16.100], ["M9", 392.800, 19.700],
    ["M9", 392.800, 55.300], ["M9", 392.800, 58.900], ["M9", 392.800, 62.500], ["M9", 392.800, 66.100], ["M9", 392.800, 69.700],
    ["M9", 392.800, 105.300], ["M9", 392.800, 108.900], ["M9", 392.800, 112.500], ["M9", 392.800, 116.100], ["M9", 392.800, 119.700],
    ["M9", 392.800, 155.300], ["M9", 392.800, 158.900], ["M9", 392.800, 162.500], ["M9", 392.800, 166.100], ["M9", 392.800, 169.700],
    ["M9", 392.800, 205.300], ["M9", 392.800, 208.900], ["M9", 392.800, 212.500], ["M9", 392.800, 216.100], ["M9", 392.800, 219.700],
    ["M9", 392.800, 255.300], ["M9", 392.800, 258.900], ["M9", 392.800, 262.500], ["M9", 392.800, 266.100], ["M9", 392.800, 269.700],
    ["M9", 414.400, 30.300], ["M9", 414.400, 33.900], ["M9", 414.400, 37.500], ["M9", 414.400, 41.100], ["M9", 414.400, 44.700],
    ["M9", 414.400, 80.300], ["M9", 414.400, 83.900], ["M9", 414.400, 87.500], ["M9", 414.400, 91.100], ["M9", 414.400, 94.700],
    ["M9", 414.400, 130.300], ["M9", 414.400, 133.900], ["M9", 414.400, 137.500], ["M9", 414.400, 141.100], ["M9", 414.400, 144.700],
    ["M9", 414.400, 180.300], ["M9", 414.400, 183.900], ["M9", 414.400, 187.500], ["M9", 414.400, 191.100], ["M9", 414.400, 194.700],
    ["M9", 414.400, 230.300], ["M9", 414.400, 233.900], ["M9", 414.400, 237.500], ["M9", 414.400, 241.100], ["M9", 414.400, 244.700],
    ["M9", 414.400, 280.300], ["M9", 414.400, 283.900], ["M9", 414.400, 287.500], ["M9", 414.400, 291.100], ["M9", 414.400, 294.700],
    ["M9", 436.000, 5.300], ["M9", 436.000, 8.900], ["M9", 436.000, 12.500], ["M9", 436.000, 16.100], ["M9", 436.000, 19.700],
    ["M9", 436.000, 55.300], ["M9", 436.000, 58.900], ["M9", 436.000, 62.500], ["M9", 436.000, 66.100], ["M9", 436.000, 69.700],
    ["M9", 436.000, 105.300], ["M9", 436.000, 108.900], ["M9", 436.000, 112.500], ["M9", 436.000, 116.100], ["M9", 436.000, 119.700],
    ["M9", 436.000, 155.300], ["M9", 436.000, 158.900], ["M9", 436.000, 162.500], ["M9", 436.000, 166.100], ["M9", 436.000, 169.700],
    ["M9", 436.000, 205.300], ["M9", 436.000, 208.900], ["M9", 436.000, 212.500], ["M9", 436.000, 216.100], ["M9", 436.000, 219.700],
    ["M9", 436.000, 255.300], ["M9", 436.000, 258.900], ["M9", 436.000, 262.500], ["M9", 436.000, 266.100], ["M9", 436.000, 269.700]
]
sources.VSS = [
    ["M9", 7.600, 30.300], ["M9", 7.600, 33.900], ["M9", 7.600, 37.500], ["M9", 7.600, 41.100], ["M9", 7.600, 44.700],
    ["M9", 7.600, 80.300], ["M9", 7.600, 83.900], ["M9", 7.600, 87.500], ["M9", 7.600, 91.100], ["M9", 7.600, 94.700],
    ["M9", 7.600, 130.300], ["M9", 7.600, 133.900], ["M9", 7.600, 137.500], ["M9", 7.600, 141.100], ["M9", 7.600, 144.700],
    ["M9", 7.600, 180.300], ["M9", 7.600, 183.900], ["M9", 7.600, 187.500], ["M9", 7.600, 191.100], ["M9", 7.600, 194.700],
    ["M9", 7.600, 230.300], ["M9", 7.600, 233.900], ["M9", 7.600, 237.500], ["M9", 7.600, 241.100], ["M9", 7.600, 244.700],
    ["M9", 7.600, 280.300], ["M9", 7.600, 283.900], ["M9", 7.600, 287.500], ["M9", 7.600, 291.100], ["M9", 7.600, 294.700],
    ["M9", 29.200, 5.300], ["M9", 29.200, 8.900], ["M9", 29.200, 12.500], ["M9", 29.200, 16.100], ["M9", 29.200, 19.700],
    ["M9", 29.200, 55.300], ["M9", 29.200, 58.900], ["M9", 29.200, 62.500], ["M9", 29.200, 66.100], ["M9", 29.200, 69.700],
    ["M9", 29.200, 105.300], ["M9", 29.200, 108.900], ["M9", 29.200, 112.500], ["M9", 29.200, 116.100], ["M9", 29.200, 119.700],
    ["M9", 29.200, 155.300], ["M9", 29.200, 158.900], ["M9", 29.200, 162.500], ["M9", 29.200, 166.100], ["M9", 29.200, 169.700],
    ["M9", 29.200, 205.300], ["M9", 29.200, 208.900], ["M9", 29.200, 212.500], ["M9", 29.200, 216.100], ["M9", 29.200, 219.700],
    ["M9", 29.200, 255.300], ["M9", 29.200, 258.900], ["M9", 29.200, 262.500], ["M9", 29.200, 266.100], ["M9", 29.200, 269.700],
    ["M9", 50.800, 30.300], ["M9", 50.800, 33.900], ["M9", 50.800, 37.500], ["M9", 50.800, 41.100], ["M9", 50.800, 44.700],
    ["M9", 50.800, 80.300], ["M9", 50.800, 83.900], ["M9", 50.800, 87.500], ["M9", 50.800, 91.100], ["M9", 50.800, 94.700],
    ["M9", 50.800, 130.300], ["M9", 50.800, 133.900], ["M9", 50.800, 137.500], ["M9", 50.800, 141.100], ["M9", 50.800, 144.700],
    ["M9", 50.800, 180.300], ["M9", 50.800, 183.900], ["M9", 50.800, 187.500], ["M9", 50.800, 191.100], ["M9", 50.800, 194.700],
    ["M9", 50.800, 230.300], ["M9", 50.800, 233.900], ["M9", 50.800, 237.500], ["M9", 50.800, 241.100], ["M9", 50.800, 244.700],
    ["M9", 50.800, 280.300], ["M9", 50.800, 283.900], ["M9", 50.800, 287.500], ["M9", 50.800, 291.100], ["M9", 50.800, 294.700],
    ["M9", 72.400, 5.300], ["M9", 72.400, 8.900], ["M9", 72.400, 12.500], ["M9", 72.400, 16.100], ["M9", 72.400, 19.700],
    ["M9", 72.400, 55.300], ["M9", 72.400, 58.900], ["M9", 72.400, 62.500], ["M9", 72.400, 66.100], ["M9", 72.400, 69.700],
    ["M9", 72.400, 105.300], ["M9", 72.400, 108.900], ["M9", 72.400, 112.500], ["M9", 72.400, 116.100], ["M9", 72.400, 119.700],
    ["M9", 72.400, 155.300], ["M9", 72.400, 158.900], ["M9", 72.400, 162.500], ["M9", 72.400, 166.100], ["M9", 72.400, 169.700],
    ["M9", 72.400, 205.300], ["M9", 72.400, 208.900], ["M9", 72.400, 212.500], ["M9", 72.400, 216.100], ["M9", 72.400, 219.700],
    ["M9", 72.400, 255.300], ["M9", 72.400, 258.900], ["M9", 72.400, 262.500], ["M9", 72.400, 266.100], ["M9", 72.400, 269.700],
    ["M9", 94.000, 30.300], ["M9", 94.000, 33.900], ["M9", 94.000, 37.500], ["M9", 94.000, 41.100], ["M9", 94.000, 44.700],
    ["M9", 94.000, 80.300], ["M9", 94.000, 83.900], ["M9", 94.000, 87.500], ["M9", 94.000, 91.100], ["M9", 94.000, 94.700],
    ["M9", 94.000, 130.300], ["M9", 94.000, 133.900], ["M9", 94.000, 137.500], ["M9", 94.000, 141.100], ["M9", 94.000, 144.700],
    ["M9", 94.000, 180.300], ["M9", 94.000, 183.900], ["M9", 94.000, 187.500], ["M9", 94.000, 191.100], ["M9", 94.000, 194.700],
    ["M9", 94.000, 230.300], ["M9", 94.000, 233.900], ["M9", 94.000, 237.500], ["M9", 94.000, 241.100], ["M9", 94.000, 244.700],
    ["M9", 94.000, 280.300], ["M9", 94.000, 283.900], ["M9", 94.000, 287.500], ["M9", 94.000, 291.100], ["M9", 94.000, 294.700],
    ["M9", 115.600, 5.300], ["M9", 115.600, 8.900], ["M9", 115.600, 12.500], ["M9", 115.600, 16.100], ["M9", 115.600, 19.700],
    ["M9", 115.600, 55.300], ["M9", 115.600, 58.900], ["M9", 115.600, 62.500], ["M9", 115.600, 66.100], ["M9", 115.600, 69.700],
    ["M9", 115.600, 105.300], ["M9", 115.600, 108.900], ["M9", 115.600, 112.500], ["M9", 115.600, 116.100], ["M9", 115.600, 119.700],
    ["M9", 115.600, 155.300], ["M9", 115.600, 158.900], ["M9", 115.600, 162.500], ["M9", 115.600, 166.100], ["M9", 115.600, 169.700],
    ["M9", 115.600, 205.300], ["M9", 115.600, 208.900], ["M9", 115.600, 212.500], ["M9", 115.600, 216.100], ["M9", 115.600, 219.700],
    ["M9", 115.600, 255.300], ["M9", 115.600, 258.900], ["M9", 115.600, 262.500], ["M9", 115.600, 266.100], ["M9", 115.600, 269.700],
    ["M9", 137.200, 30.300], ["M9", 137.200, 33.900], ["M9", 137.200, 37.500], ["M9", 137.200, 41.100], ["M9", 137.200, 44.700],
    ["M9", 137.200, 80.300], ["M9", 137.200, 83.900], ["M9", 137.200, 87.500], ["M9", 137.200, 91.100], ["M9", 137.200, 94.700],
    ["M9", 137.200, 130.300], ["M9", 137.200, 133.900], ["M9", 137.200, 137.500], ["M9", 137.200, 141.100], ["M9", 137.200, 144.700],
    ["M9", 137.200, 180.300], ["M9", 137.200, 183.900], ["M9", 137.200, 187.500], ["M9", 137.200, 191.100], ["M9", 137.200, 194.700],
    ["M9", 137.200, 230.300], ["M9", 137.200, 233.900], ["M9", 137.200, 237.500], ["M9", 137.200, 241.100], ["M9", 137.200, 244.700],
    ["M9", 137.200, 280.300], ["M9", 137.200, 283.900], ["M9", 137.200, 287.500], ["M9", 137.200, 291.100], ["M9", 137.200, 294.700],
    ["M9", 158.800, 5.300], ["M9", 158.800, 8.900], ["M9", 158.800, 12.500], ["M9", 158.800, 16.100], ["M9", 158.800, 19.700],
    ["M9", 158.800, 55.300], ["M9", 158.800, 58.900], ["M9", 158.800, 62.500], ["M9", 158.800, 66.100], ["M9", 158.800, 69.700],
    ["M9", 158.800, 105.300], ["M9", 158.800, 108.900], ["M9", 158.800, 112.500], ["M9", 158.800, 116.100], ["M9", 158.800, 119.700],
    ["M9", 158.800, 155.300], ["M9", 158.800, 158.900], ["M9", 158.800, 162.500], ["M9", 158.800, 166.100], ["M9", 158.800, 169.700],
    ["M9", 158.800, 205.300], ["M9", 158.800, 208.900], ["M9", 158.800, 212.500], ["M9", 158.800, 216.100], ["M9", 158.800, 219.700],
    ["M9", 158.800, 255.300], ["M9", 158.800, 258.900], ["M9", 158.800, 262.500], ["M9", 158.800, 266.100], ["M9", 158.800, 269.700],
    ["M9", 180.400, 30.300], ["M9", 180.400, 33.900], ["M9", 180.400, 37.500], ["M9", 180.400, 41.100], ["M9", 180.400, 44.700],
    ["M9", 180.400, 80.300], ["M9", 180.400, 83.900], ["M9", 180.400, 87.500], ["M9", 180.400, 91.100], ["M9", 180.400, 94.700],
    ["M9", 180.400, 130.300], ["M9", 180.400, 133.900], ["M9", 180.400, 137.500], ["M9", 180.400, 141.100], ["M9", 180.400, 144.700],
    ["M9", 180.400, 180.300], ["M9", 180.400, 183.900], ["M9", 180.400, 187.500], ["M9", 180.400, 191.100], ["M9", 180.400, 194.700],
    ["M9", 180.400, 230.300], ["M9", 180.400, 233.900], ["M9", 180.400, 237.500], ["M9", 180.400, 241.100], ["M9", 180.400, 244.700],
    ["M9", 180.400, 280.300], ["M9", 180.400, 283.900], ["M9", 180.400, 287.500], ["M9", 180.400, 291.100], ["M9", 180.400, 294.700],
    ["M9", 202.000, 55.300], ["M9", 202.000, 58.900], ["M9", 202.000, 62.500], ["M9", 202.000, 66.100], ["M9", 202.000, 69.700],
    ["M9", 202.000, 105.300], ["M9", 202.000, 108.900], ["M9", 202.000, 112.500], ["M9", 202.000, 116.100], ["M9", 202.000, 119.700],
    ["M9", 202.000, 155.300], ["M9", 202.000, 158.900], ["M9", 202.000, 162.500], ["M9", 202.000, 166.100], ["M9", 202.000, 169.700],
    ["M9", 202.000, 205.300], ["M9", 202.000, 208.900], ["M9", 202.000, 212.500], ["M9", 202.000, 216.100], ["M9", 202.000, 219.700],
    ["M9", 202.000, 255.300], ["M9", 202.000, 258.900], ["M9", 202.000, 262.500], ["M9", 202.000, 266.100], ["M9", 202.000, 269.700],
    ["M9", 223.600, 80.300], ["M9", 223.600, 83.900], ["M9", 223.600, 87.500], ["M9", 223.600, 91.100], ["M9", 223.600, 94.700],
    ["M9", 223.600, 130.300], ["M9", 223.600, 133.900], ["M9", 223.600, 137.500], ["M9", 223.600, 141.100], ["M9", 223.600, 144.700],
    ["M9", 223.600, 180.300], ["M9", 223.600, 183.900], ["M9", 223.600, 187.500], ["M9", 223.600, 191.100], ["M9", 223.600, 194.700],
    ["M9", 223.600, 230.300], ["M9", 223.600, 233.900], ["M9", 223.600, 237.500], ["M9", 223.600, 241.100], ["M9", 223.600, 244.700],
    ["M9", 223.600, 280.300], ["M9", 223.600, 283.900], ["M9", 223.600, 287.500], ["M9", 223.600, 291.100], ["M9", 223.600, 294.700],
    ["M9", 245.200, 55.300], ["M9", 245.200, 58.900], ["M9", 245.200, 62.500], ["M9", 245.200, 66.100], ["M9", 245.200, 69.700],
    ["M9", 245.200, 105.300], ["M9", 245.200, 108.900], ["M9", 245.200, 112.500], ["M9", 245.200, 116.100], ["M9", 245.200, 119.700],
    ["M9", 245.200, 155.300], ["M9", 245.200, 158.900], ["M9", 245.200, 162.500], ["M9", 245.200, 166.100], ["M9", 245.200, 169.700],
    ["M9", 245.200, 205.300], ["M9", 245.200, 208.900], ["M9", 245.200, 212.500], ["M9", 245.200, 216.100], ["M9", 245.200, 219.700],
    ["M9", 245.200, 255.300], ["M9", 245.200, 258.900], ["M9", 245.200, 262.500], ["M9", 245.200, 266.100], ["M9", 245.200, 269.700],
    ["M9", 266.800, 30.300], ["M9", 266.800, 33.900], ["M9", 266.800, 37.500], ["M9", 266.800, 41.100], ["M9", 266.800, 44.700],
    ["M9", 266.800, 80.300], ["M9", 266.800, 83.900], ["M9", 266.800, 87.500], ["M9", 266.800, 91.100], ["M9", 266.800, 94.700],
    ["M9", 266.800, 130.300], ["M9", 266.800, 133.900], ["M9", 266.800, 137.500], ["M9", 266.800, 141.100], ["M9", 266.800, 144.700],
    ["M9", 266.800, 180.300], ["M9", 266.800, 183.900], ["M9", 266.800, 187.500], ["M9", 266.800, 191.100], ["M9", 266.800, 194.700],
    ["M9", 266.800, 230.300], ["M9", 266.800, 233.900], ["M9", 266.800, 237.500], ["M9", 266.800, 241.100], ["M9", 266.800, 244.700],
    ["M9", 266.800, 280.300], ["M9", 266.800, 283.900], ["M9", 266.800, 287.500], ["M9", 266.800, 291.100], ["M9", 266.800, 294.700],
    ["M9", 288.400, 5.300], ["M9", 288.400, 8.900], ["M9", 288.400, 12.500], ["M9", 288.400, 16.100], ["M9", 288.400, 19.700],
    ["M9", 288.400, 55.300], ["M9", 288.400, 58.900], ["M9", 288.400, 62.500], ["M9", 288.400, 66.100], ["M9", 288.400, 69.700],
    ["M9", 288.400, 105.300], ["M9", 288.400, 108.900], ["M9", 288.400, 112.500], ["M9", 288.400, 116.100], ["M9", 288.400, 119.700],
    ["M9", 288.400, 155.300], ["M9", 288.400, 158.900], ["M9", 288.400, 162.500], ["M9", 288.400, 166.100], ["M9", 288.400, 169.700],
    ["M9", 288.400, 205.300], ["M9", 288.400, 208.900], ["M9", 288.400, 212.500], ["M9", 288.400, 216.100], ["M9", 288.400, 219.700],
    ["M9", 288.400, 255.300], ["M9", 288.400, 258.900], ["M9", 288.400, 262.500], ["M9", 288.400, 266.100], ["M9", 288.400, 269.700],
    ["M9", 310.000, 30.300], ["M9", 310.000, 33.900], ["M9", 310.000, 37.500], ["M9", 310.000, 41.100], ["M9", 310.000, 44.700],
    ["M9", 310.000, 80.300], ["M9", 310.000, 83.900], ["M9", 310.000, 87.500], ["M9", 310.000, 91.100], ["M9", 310.000, 94.700],
    ["M9", 310.000, 130.300], ["M9", 310.000, 133.900], ["M9", 310.000, 137.500], ["M9", 310.000, 141.100], ["M9", 310.000, 144.700],
    ["M9", 310.000, 180.300], ["M9", 310.000, 183.900], ["M9", 310.000, 187.500], ["M9", 310.000, 191.100], ["M9", 310.000, 194.700],
    ["M9", 310.000, 230.300], ["M9", 310.000, 233.900], ["M9", 310.000, 237.500], ["M9", 310.000, 241.100], ["M9", 310.000, 244.700],
    ["M9", 310.000, 280.300], ["M9", 310.000, 283.900], ["M9", 310.000, 287.500], ["M9", 310.000, 291.100], ["M9", 310.000, 294.700],
    ["M9", 331.600, 5.300], ["M9", 331.600, 8.900], ["M9", 331.600, 12.500], ["M9", 331.600, 16.100], ["M9", 331.600, 19.700],
    ["M9", 331.600, 55.300], ["M9", 331.600, 58.900], ["M9", 331.600, 62.500], ["M9", 331.600, 66.100], ["M9", 331.600, 69.700],
    ["M9", 331.600, 105.300], ["M9", 331.600, 108.900], ["M9", 331.600, 112.500], ["M9", 331.600, 116.100], ["M9", 331.600, 119.700],
    ["M9", 331.600, 155.300], ["M9", 331.600, 158.900], ["M9", 331.600, 162.500], ["M9", 331.600, 166.100], ["M9", 331.600, 169.700],
    ["M9", 331.600, 205.300], ["M9", 331.600, 208.900], ["M9", 331.600, 212.500], ["M9", 331.600, 216.100], ["M9", 331.600, 219.700],
    ["M9", 331.600, 255.300], ["M9", 331.600, 258.900], ["M9", 331.600, 262.500], ["M9", 331.600, 266.100], ["M9", 331.600, 269.700],
    ["M9", 353.200, 30.300], ["M9", 353.200, 33.900], ["M9", 353.200, 37.500], ["M9", 353.200, 41.100], ["M9", 353.200, 44.700],
    ["M9", 353.200, 80.300], ["M9", 353.200, 83.900], ["M9", 353.200, 87.500], ["M9", 353.200, 91.100], ["M9", 353.200, 94.700],
    ["M9", 353.200, 130.300], ["M9", 353.200, 133.900], ["M9", 353.200, 137.500], ["M9", 353.200, 141.100], ["M9", 353.200, 144.700],
    ["M9", 353.200, 180.300], ["M9", 353.200, 183.900], ["M9", 353.200, 187.500], ["M9", 353.200, 191.100], ["M9", 353.200, 194.700],
    ["M9", 353.200, 230.300], ["M9", 353.200, 233.900], ["M9", 353.200, 237.500], ["M9", 353.200, 241.100], ["M9", 353.200, 244.700],
    ["M9", 353.200, 280.300], ["M9", 353.200, 283.900], ["M9", 353.200, 287.500], ["M9", 353.200, 291.100], ["M9", 353.200, 294.700],
    ["M9", 374.800, 5.300], ["M9", 374.800, 8.900], ["M9", 374.800, 12.500], ["M9", 374.800, 16.100], ["M9", 374.800, 19.700],
    ["M9", 374.800, 55.300], ["M9", 374.800, 58.900], ["M9", 374.800, 62.500], ["M9", 374.800, 66.100], ["M9", 374.800, 69.700],
    ["M9", 374.800, 105.300], ["M9", 374.800, 108.900], ["M9", 374.800, 112.500], ["M9", 374.800, 116.100], ["M9", 374.800, 119.700],
    ["M9", 374.800, 155.300], ["M9", 374.800, 158.900], ["M9", 374.800, 162.500], ["M9", 374.800, 166.100], ["M9", 374.800, 169.700],
    ["M9", 374.800, 205.300], ["M9", 374.800, 208.900], ["M9", 374.800, 212.500], ["M9", 374.800, 216.100], ["M9", 374.800, 219.700],
    ["M9", 374.800, 255.300], ["M9", 374.800, 258.900], ["M9", 374.800, 262.500], ["M9", 374.800, 266.100], ["M9", 374.800, 269.700],
    ["M9", 396.400, 30.300], ["M9", 396.400, 33.900], ["M9", 396.400, 37.500], ["M9", 396.400, 41.100], ["M9", 396.400, 44.700],
    ["M9", 396.400, 80.300], ["M9", 396.400, 83.900], ["M9", 396.400, 87.500], ["M9", 396.400, 91.100], ["M9", 396.400, 94.700],
    ["M9", 396.400, 130.300], ["M9", 396.400, 133.900], ["M9", 396.400, 137.500], ["M9", 396.400, 141.100], ["M9", 396.400, 144.700],
    ["M9", 396.400, 180.300], ["M9", 396.400, 183.900], ["M9", 396.400, 187.500], ["M9", 396.400, 191.100], ["M9", 396.400, 194.700],
    ["M9", 396.400, 230.300], ["M9", 396.400, 233.900], ["M9", 396.400, 237.500], ["M9", 396.400, 241.100], ["M9", 396.400, 244.700],
    ["M9", 396.400, 280.300], ["M9", 396.400, 283.900], ["M9", 396.400, 287.500], ["M9", 396.400, 291.100], ["M9", 396.400, 294.700],
    ["M9", 418.000, 5.300], ["M9", 418.000, 8.900], ["M9", 418.000, 12.500], ["M9", 418.000, 16.100], ["M9", 418.000, 19.700],
    ["M9", 418.000, 55.300], ["M9", 418.000, 58.900], ["M9", 418.000, 62.500], ["M9", 418.000, 66.100], ["M9", 418.000, 69.700],
    ["M9", 418.000, 105.300], ["M9", 418.000, 108.900], ["M9", 418.000, 112.500], ["M9", 418.000, 116.100], ["M9", 418.000, 119.700],
    ["M9", 418.000, 155.300], ["M9", 418.000, 158.900], ["M9", 418.000, 162.500], ["M9", 418.000, 166.100], ["M9", 418.000, 169.700],
    ["M9", 418.000, 205.300], ["M9", 418.000, 208.900], ["M9", 418.000, 212.500], ["M9", 418.000, 216.100], ["M9", 418.000, 219.700],
    ["M9", 418.000, 255.300], ["M9", 418.000, 258.900], ["M9", 418.000, 262.500], ["M9", 418.000, 266.100], ["M9", 418.000, 269.700],
    ["M9", 439.600, 30.300], ["M9", 439.600, 33.900], ["M9", 439.600, 37.500], ["M9", 439.600, 41.100], ["M9", 439.600, 44.700],
    ["M9", 439.600, 80.300], ["M9", 439.600, 83.900], ["M9", 439.600, 87.500], ["M9", 439.600, 91.100], ["M9", 439.600, 94.700],
    ["M9", 439.600, 130.300], ["M9", 439.600, 133.900], ["M9", 439.600, 137.500], ["M9", 439.600, 141.100], ["M9", 439.600, 144.700],
    ["M9", 439.600, 180.300], ["M9", 439.600, 183.900], ["M9", 439.600, 187.500], ["M9", 439.600, 191.100], ["M9", 439.600, 194.700],
    ["M9", 439.600, 230.300], ["M9", 439.600, 233.900], ["M9", 439.600, 237.500], ["M9", 439.600, 241.100], ["M9", 439.600, 244.700],
    ["M9", 439.600, 280.300], ["M9", 439.600, 283.900], ["M9", 439.600, 287.500], ["M9", 439.600, 291.100], ["M9", 439.600, 294.700]
]
sources.VDDA = [["M9", 225.960, 22.000]]
sources.VSSA = [["M9", 230.760, 22.000]]
