# Re-rank flow settings

export DESIGN_NAME = flurries_rerank
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/rerank/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
export SDC_FILE = constraints/flurries_rerank.sdc

# Input slew budget of the timing views (ps)
#
# The views give setup values at this slew on every data input and carry it
# as the inputs' limit, which the top has to meet (flow/common/view_budget.tcl).
export VIEW_INPUT_SLEW = 200

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include flow/common/synth.mk

# Outline
#
# The first synthesis gives 2,335 um2 of cells. With 182 um2 more for the
# scan flops, 8% for the tree and hold repair and 6,320 um2 of SRAMs, the
# re-rank needs 9,040 um2. Two query SRAMs of 84 um stacked with a halo take
# 170.05 um, and one row at each end keeps the edge rails inside the die,
# so the height is 171.45 um (635 rows). The re-rank is the centre column
# of the die, whose width the top sets at 105.408 um (244 sites of
# 0.432 um), so the re-rank stands at about 51% instead of 52%.
export DIE_AREA = 0 0 105.408 171.45
export CORE_AREA = 0 0.27 105.408 171.18

# SRAMs
export FLOORPLAN_MACROS_TCL = flow/rerank/macros.tcl
export MACRO_HALO = 2.0

# Pins
export PIN_EDGE = north
export CLOCK_PIN_EDGE = south
export PIN_HOR_LAYERS = M4
export PIN_VER_LAYERS = M5
export PORT_STRAP_CLEARANCE = 0.2
export ECO_CLOCK_SLEW = 60

# Keep the north ports three M5 tracks apart, so that the 561 ports spread
# over 81 um of the edge instead of crowding above the list SRAM.
export PIN_MIN_DISTANCE = 3

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Clock tree and repair
#
# Hold is repaired 25 ps past zero at the fast corner. At 15 ps the routed
# re-rank kept only 0.5 ps, and flat timing over both levels reads hold
# inside a block 4 to 6 ps worse than the block alone.
export HOLD_MARGIN = 25

# Global route
#
# The platform derates every layer by 25%. With the list SRAM against the
# north edge the re-rank overflowed in one spot (238 gcells, mostly M5)
# after 50 extra iterations, and 59 at a derate of 10%, so the derate is
# dropped and the detailed router settles what remains.
export GLOBAL_ROUTE_ADJUSTMENT = 0.0
export GLOBAL_ROUTE_ALLOW_CONGESTION = 1

# With the list SRAM 8.64 um below the edge the detailed router left about
# 1,000 violations after 17 passes. With it 25.92 um below and the ports
# spread, it ended clean after seven passes at six threads. The cap keeps a
# route that does not settle from running for hours.
export DETAILED_ROUTE_END_ITERATION = 20

# Finishing
#
# The SRAM views have no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export POST_ROUTE_FILL_CELLS = $(foreach flavor,L R SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
