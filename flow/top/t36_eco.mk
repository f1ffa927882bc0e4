# Top ECO stage on T36's detailed route
#
# T36 is T35's detailed route with the timing ECO stage run on it
# (runs/top_routing.rst). Give this file as DESIGN_CONFIG for the ECO,
# edit, finishing and GDS steps on that route, and give the edit stage
# ROUTE_EDITS=flow/top/t36_route_edits.tcl. It holds the settings that
# belong to that route alone: the cell names below are T35's ECO repair
# buffers, and a new route gives other names, so the project's own flow
# chain (flow/top/top.mk) reads flow/top/config.mk without them. They
# reproduce T36 with the flow of commit 1a1c6e3, where they stood in
# flow/top/config.mk and flow/top/route_edits.tcl.
include flow/top/config.mk

# Crossings widened by name
#
# On T35 the ECO stage's route left four nets that cross the re-rank north to
# south over the 320 ps slew limit at their far end (output9787/A 370.0 ps,
# output9790/A, wire8776/A, wire8858/A), two of them the scan_out[1] and
# scan_out[0] paths to the south edge, scan_out[1] 26.2 ps short of setup.
# Their estimates had passed under the widening target. The drivers are the
# ECO stage's own repair buffers on that route, and a name not found stops
# the stage.
export ECO_BUDGET_WIDE = wire11430 wire11216 wire11557 place7156
