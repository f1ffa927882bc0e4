# Scan slice flow settings

export DESIGN_NAME = flurries_slice
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
export SDC_FILE = constraints/flurries_slice.sdc

# Input slew budget of the timing views (ps)
#
# The views give setup values at this slew on every data input and carry it
# as the inputs' limit, which the top has to meet (flow/common/view_budget.tcl).
export VIEW_INPUT_SLEW = 200

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

include flow/common/synth.mk

# Outline
#
# The synthesis at LANES = 1 gives 3,720 um2 of cells. With 333 um2 more
# for the scan flops, 8% for the tree and hold repair and 9,267 um2 of SRAMs,
# the slice needs 13,640 um2, or 26,230 um2 at 52%. Four slices around the
# centre column make a 1.5:1 die without channels, so the die is two slice
# heights tall and two slice widths plus the centre column wide. The column
# is 105.408 um, because the top needs about 14,170 um2 of it beside the
# 171.45 um re-rank. This gives 173.664 x 150.93 um (402 sites of 0.432 um
# by 559 rows) and a die of 452.736 x 301.86 um. The columns of two query
# SRAMs are 95.65 um tall and leave a band of 52.7 um at the north end. One
# row at each end of the core keeps the edge rails inside the die.
export DIE_AREA = 0 0 173.664 150.93
export CORE_AREA = 0 0.27 173.664 150.66

# SRAMs
export FLOORPLAN_MACROS_TCL = flow/slice/macros.tcl
export MACRO_HALO = 2.0

# Pins
#
# The ports take about 36 um of the east edge. Thicker ports, which a top
# track would cross in every orientation, break the M4 and M6 rectangle and
# spacing rules, so the top reaches them by vias.
export PIN_EDGE = east
export PIN_BAND = 36
export CLOCK_PIN_EDGE = east
export PIN_HOR_LAYERS = M4 M6
export PIN_VER_LAYERS = M5
export PORT_STRAP_CLEARANCE = 0.2
export ECO_CLOCK_SLEW = 60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Wire edits for the detailed route's last markers (flow/common/route_edit.tcl)
export ROUTE_EDITS = flow/slice/route_edits.tcl

# Placement
export PLACE_DENSITY = 0.62

# Clock tree and repair
#
# The clock pin is at the north end of the east edge, and the farthest
# registers are at the foot of spine A, about 240 um away. The stock tree
# ran every sink through a six-level H-tree centred on the sinks and reached
# 315 ps, so the slice has its own trunk (clock_trunk.tcl): a root at the
# pin, six branches with one repeater each and 32 taps at the centres of
# their registers, all super-low threshold x24 buffers. The tree builder
# builds below the taps in clusters of at most 20 sinks within 25 um, so no
# register is far from its leaf buffer.
export CLOCK_TRUNK_TCL = flow/slice/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_TAPS = 32
export CLOCK_TRUNK_BRANCHES = 6
export CLOCK_TRUNK_SPAN = 85
export CLOCK_TRUNK_LEAF_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# Hold is repaired 15 ps past zero at the fast corner, for the spread
# between the flow's estimate and the extracted layout.
export HOLD_MARGIN = 15

# Global route repair
#
# Slew is repaired 40% inside the limit. At 25% the select net of the plane
# merge (86 loads behind place3998) read 330.9 ps at FF in sign-off, against
# the 320 ps limit, after its estimate had passed.
export GRT_SLEW_MARGIN = 40

# Finishing
#
# The SRAM views have no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export POST_ROUTE_FILL_CELLS = $(foreach flavor,L R SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
