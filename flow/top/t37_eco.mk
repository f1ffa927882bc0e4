# Top ECO stage on T37's detailed route
#
# T37 is the top built from synthesis on the RTL with the core_rst_n capture
# (runs/port_mends.rst, Top T37). This file holds the settings that belong
# to its route alone, for the ECO stage and the steps after it on that
# route: give it as DESIGN_CONFIG_top=flow/top/t37_eco.mk, with the earlier
# stages' databases held (make -o). The project's own flow chain reads
# flow/top/config.mk without them.
include flow/top/config.mk

# Crossings widened by name
#
# T37's sign-off read two nets that cross the re-rank over the 320 ps slew
# limit at their far end (wire11017/A 326.2 ps behind place7331, wire11021/A
# 324.9 ps behind place7303) and scan_out[4] 1.2 ps short of setup, its path
# from slice 2 crossing the die behind wire11710 (37 fF). place7331 and
# place7303 come from the placement stage, wire11710 from the ECO stage's
# repair on T37's detailed route. With these names alone, the stage gave
# T37b (commit 3f25fb4, where they stood in flow/top/config.mk).
export ECO_BUDGET_WIDE = place7331 place7303 wire11710

# Far load buffered by name
#
# T37c's sign-off read _42038_/B at 322.1 ps of slew against 320 at FF. It is
# the far load of the 71-load select net behind place8199, a BUFx10 of the
# placement stage that the swap stage had taken to SLVT, 15 um south of the
# other loads in the channel between two crossing SRAMs. Sized up by name
# (ECO_BUDGET_SIZES) the driver found no room among the held cells of those
# dense bins: a BUFx16f (T37c2) was legalized 18 um east and 7 um south,
# beyond the next SRAM, and 57 loads of the net read 322 to 499 ps; a BUFx12
# (T37c3) went 16 um east, and 47 loads read over 320 ps. So the driver
# stays, and a BUFx2 at the channel's mouth, among the other loads, takes the
# far load and its branch off the net (T37c4).
export ECO_BUDGET_BUFFERS = _42038_/B BUFx2_ASAP7_75t_L 240.5 300.5

# T37c, the layout of record, ran with this file as it stood at 5cf85c9:
# the names above and the grid script below, without a sized or buffered
# driver. T37c2 (6aa02c1) and T37c3 (3a40d53) added ECO_BUDGET_SIZES.

# Supply grid drawn again
#
# T37's route was drawn on the grid before the row-end straps reached the
# rows in the SRAMs' halos (flow/top/grid.tcl), where T37b's sign-off read
# its worst static IR. flow/top/regrid.tcl draws the present grid with no
# signal wire in place, before the ECO stage's detailed route (T37c).
export ECO_GRID_SCRIPT = flow/top/regrid.tcl
