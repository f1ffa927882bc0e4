# Top flow settings

export DESIGN_NAME = flurries_top
export PLATFORM = asap7

# Sources, with the partitions read only for their ports
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/core/*.sv)) \
                       $(sort $(wildcard rtl/lib/*.sv)) \
                       $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/rerank/*.sv))
export SYNTH_BLACKBOXES = flurries_slice flurries_rerank
export SDC_FILE = constraints/flurries_top.sdc

# Crossing SRAMs and the PLL
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         views/cluster_pll.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         views/cluster_pll_ss.lib

# The partitions' SRAM views let their RTL elaborate as black boxes.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include flow/common/synth.mk

# The PLL has a view for each corner
#
# The partitions' SRAM views are in both corners as well, because a stage
# that reads both stops on a cell that one corner lacks.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        views/cluster_pll_ff.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Routing
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export MACRO_HALO = 2.0

# Floorplan
#
# Channels of 2.592 um (six steps of 0.432 um, site and M5 pitch) between the re-rank and the
# slices give the largest 1.5:1 die within the 140,000 um2 goal:
# 457.92 x 305.37 um.
export TOP_CHANNEL = 2.592

# Wire estimates
#
# Signal wires are estimated on M5 (19 ohm/um) rather than the platform's
# average of 32 ohm/um. The top's long nets cross the re-rank on M7
# (12.5 ohm/um), and with the average the placement repair put 2,946
# long-wire buffers into T8, most of them in the rows at the re-rank's edge.
export SIGNAL_RC_LAYER = M5

# The long nets of T16 extracted at 1.12 to 1.71 times the capacitance of
# their global-route estimate (most near 1.3), and on M7 at 1.37 times its
# resistance, so that the final setup slack was 106 ps below the estimate.
# Every layer's capacitance is raised by 1.3 and the resistance of M6 and M7
# by 1.35 over the platform's values (setRC.tcl).
export LAYER_RC = M2 0.0462311 0.239905 M3 0.0363251 0.200142 M4 0.0203083 0.246264 \
                  M5 0.0193005 0.223071 M6 0.0160136 0.228990 M7 0.0169170 0.191139

# Synthesis hook
export SYNTH_CANONICALIZE_TCL = flow/top/synth_blackboxes.tcl

# Scan chains
#
# The top's own registers form one chain a clock domain: bit 10 for the core
# behind the start gate, bit 11 for the fabric clock. The tree builder
# clones the start gate, so the core's root is a pattern.
export SCAN_CHAIN_ROOTS = 10 *u_start_gate.u_icg 11 clk_fabric

# The core chain runs north and back, so that its first and last registers,
# the port registers of the core clock, both stand near the south edge
# beside its ports, on the same branch of the tree.
export SCAN_CHAIN_LOOPS = 10

# Clock tree and repair
export HOLD_MARGIN = 15

# Partition input budgets in the top's own timing
#
# The partitions' constraints let their inputs arrive up to their budgets
# after the mean clock of their registers, 400 ps for the re-rank and 500 ps
# for a slice (make check-flat). Their views time each input against its
# inner path, which on the re-rank's result_ready leaves 114 ps more, so on
# T37 the placer put the stream output's write pointer, its Gray compare and
# the gates behind them 50 um from the pin, in the stream-input SRAMs'
# strip, and the port used 448.8 ps at SS. Every path into a partition data
# input is held to a limit from the launching register's clock pin
# (flow/common/open.tcl): the budget, less the time by which the top block's
# registers are clocked after the partition's mean (up to 66 ps for the
# re-rank; about 100 ps for slices 1 and 3, whose clock leaves the south
# root, and none for slices 0 and 2), and less 20 to 40 ps of wire between
# the driver and the partition's first cell. On T37's clock tree stage only
# result_ready's path was over 241 ps of the re-rank's 320. Slices 1 and 3's
# rst_n used 595.3 and 545.4 ps of their 500 ps on T39, where the stages did
# not time it (see open.tcl).
export PORT_BUDGET_LIMITS = u_rerank 320 u_slice0 460 u_slice1 380 u_slice2 460 u_slice3 380

# Clock root cells that the timing ECO stands beside the PLL output, in
# order: the test clock mux, the start gate and the free-running root
export ECO_CLOCK_ROOT_PIN = u_pll/clk_out
export ECO_CLOCK_ROOT_CELLS = u_clocking.u_clock_mux.u_mux u_clocking.u_start_gate.u_icg clkroot_free

# Global route
#
# The global router reports overflow over the partitions and the PLL ring,
# where it has no capacity and the detailed router has to go round, so the
# route is allowed to finish congested. The detailed router stops after its
# sixth optimization pass (seven passes), because a pass of the top took 9
# to 21 minutes, and the violations that remain are listed for the next
# floorplan.
export FASTROUTE_TCL = flow/top/fastroute.tcl
export ROUTE_OVER_BLOCKS = flurries_slice flurries_rerank
export DETAIL_PLACE_MAX_DISPLACEMENT = 1000 400
export GLOBAL_ROUTE_ALLOW_CONGESTION = 1
export DETAILED_ROUTE_END_ITERATION = 6

# Ports keep clear of the supply straps
#
# North-edge pins on M5 one spacing from a VSS strap broke the M5 end-of-line
# rules in T13 (16 of its 65 router violations), so the ports are stepped
# 0.1 um clear of every strap.
export PORT_STRAP_CLEARANCE = 0.1

# The north edge keeps the router's pin order while ports step off straps
export PORT_ORDER_EDGES = north

# A strap end within a micron of the die's edge blocks a port above it
export PORT_STRAP_END_REACH = 1.0

# ECO slew target at partition input pins
#
# The partition views hold every data input to a 200 ps transition
# (VIEW_INPUT_SLEW in flow/slice/config.mk and flow/rerank/config.mk). The
# ECO stage treats a partition pin over 175 ps as it treats a cell pin over
# 280 ps of the cells' 320 ps limit (flow/common/eco_timing.tcl); follow
# VIEW_INPUT_SLEW if it changes.
export ECO_PARTITION_CELLS = flurries_slice flurries_rerank
export ECO_PARTITION_SLEW_TARGET = 175

# Crossings widened by name
#
# ECO_BUDGET_WIDE names drivers of nets that the ECO stage widens on M7
# beside those its rule finds. The names belong to one route, and a name not
# found stops the stage, so the flow chain names none: the names of T35's
# and T37's routes are in flow/top/t36_eco.mk and flow/top/t37_eco.mk.

# Setup is repaired 25 ps past zero, because T35's slack fell by 31 ps from
# the repair's estimate to the routed extraction.
export ECO_SETUP_MARGIN = 25

# Finishing
#
# The SRAM views and the PLL have no layout, so they stay empty cells.
export GDS_ALLOW_EMPTY = fake.*|cluster_pll
export POST_ROUTE_FILL_CELLS = $(foreach flavor,L R SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))
