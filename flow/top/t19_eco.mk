# Top ECO stage on T19's detailed route
#
# The layout of record is T19's detailed route with the timing ECO stage
# run on it (runs/top_routing.rst). Give this file as DESIGN_CONFIG for the
# ECO, finishing and GDS steps on that route. It holds the settings that
# belong to that route alone: the cell names below are T19's, and a new
# route gives other names, so the project's own flow chain (flow/top/top.mk)
# reads flow/top/config.mk without them.
include flow/top/config.mk

# Draw the grid of flow/top/grid.tcl again
#
# T19's route predates the grid's SRAM straps and row-end straps.
export ECO_GRID_SCRIPT = flow/top/regrid.tcl

# Port paths over their partition budgets
#
# Flat timing of T30 (make check-flat, runs/flat_timing.rst) read three
# ports over their budgets at SS. The re-rank's bound_valid passed the hold
# cells hold6611 (HB4xp67, 114 ps) and hold6609 (BUFx2 with 13 loads, 77 ps)
# before its fork, with +82 ps of hold slack behind them at FF, and its
# branch to the south hub crossed the re-rank unwidened behind wire7612 at
# 264 ps. The result_ready path ran through _30293_, _31681_ and _43144_ at
# strength 1. Slice 3's rst_n left the reset register through the INVx2
# _26754_ with four loads, one of them _43137_ on the bound_valid path.
export ECO_BUDGET_REMOVE = hold6611
export ECO_BUDGET_SIZES = hold6609 BUFx6f_ASAP7_75t_R \
    place3735 BUFx12f_ASAP7_75t_L place3734 BUFx12f_ASAP7_75t_L \
    _43137_ AND2x4_ASAP7_75t_R \
    _30293_ AND4x2_ASAP7_75t_SL _31681_ NAND2x2_ASAP7_75t_SL _43144_ AND3x4_ASAP7_75t_SL \
    _26754_ INVx4_ASAP7_75t_L
export ECO_BUDGET_WIDE = wire7612

# Slice 3's rst_n over its budget on T32
#
# Flat timing of T32 read 508.8 ps of 500 at SS. The reset register is
# clocked 78 ps after slice 3's mean, the path crosses the die from north to
# south, and its last buffers wire7949 and wire7948 are BUFx16f of the
# regular flavor. Swapped to the super-low flavor in a flat session on T32,
# the use fell to 475.2 ps at SS (356.4 at TT, 288.8 at FF) with setup,
# hold and slew unchanged. The swap stage (flow/common/eco_swap.tcl) applies
# them at finishing, so the route stays as it is.
export ECO_SWAP_CELLS = wire7949 BUFx16f_ASAP7_75t_SL wire7948 BUFx16f_ASAP7_75t_SL
