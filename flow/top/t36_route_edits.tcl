# Top wire edits on T36's ECO route
#
# Give this file as ROUTE_EDITS to the edit stage (flow/common/route_edit.tcl)
# on T36's ECO database, with DESIGN_CONFIG=flow/top/t36_eco.mk. The flow
# chain (flow/top/top.mk) reads flow/top/route_edits.tcl instead.

# Keep two nets of T36's ECO route out of the PLL ring
#
# The router took u_clocking.clk_ungated into the ring's corner on M3 and
# M4 on its way to load_slew9272, at the ring's north-east corner, where
# the east channel's M5 and the band's M6 tracks are full, and it jogged the
# net of divider[0] on M4 inside the ring, beside its pin's M5 track. The
# clock net now climbs to the free M6 track at y = 44.930 um, crosses the
# corner above the ring, comes down on M7 at x = 255.184 um and reaches the
# buffer's pin on M5 at x = 255.084 um. The divider net leaves its pin
# straight up its M5 track. Coordinates are in database units, and the paths
# hold for T36's route alone.
set route_edits [dict create u_clocking.clk_ungated {
    {M3 {231273 44469} to {231273 44502}}
    {M4 {231273 44502} to {231276 44502}}
    {M5 {231276 44482} to {231276 44502}}
    {M6 {231276 44482} to {244668 44482}}
    {M3 {230481 44502} to {230481 44505}}
    {M4 {230481 44502} to {231273 44502}}
    {M5 {244668 44482} to {244668 44930}}
    {M6 {244668 44930} to {255184 44930}}
    {M7 {255184 42562} to {255184 44930}}
    {M6 {255084 42562} to {255184 42562}}
    {M5 {255084 41958} to {255084 42562}}
    {M4 {255069 41958} to {255084 41958}}
    {M3 {255069 41958} to {255069 41967}}
    {M2 {255069 41967} to {255123 41967}}
    {M1 {231273 44469} via VIA12}
    {M2 {231273 44469} via VIA23}
    {M3 {231273 44502} via VIA34}
    {M4 {231276 44502} via VIA45}
    {M5 {231276 44482} via VIA56}
    {M5 {244668 44482} via VIA56}
    {M1 {230481 44505} via VIA12}
    {M2 {230481 44505} via VIA23}
    {M3 {230481 44502} via VIA34}
    {M5 {244668 44930} via VIA56}
    {M6 {255184 44930} via VIA67}
    {M6 {255184 42562} via VIA67}
    {M5 {255084 42562} via VIA56}
    {M4 {255084 41958} via VIA45}
    {M3 {255069 41958} via VIA34}
    {M2 {255069 41967} via VIA23}
    {M1 {255123 41967} via VIA12}
    {M2 {231273 44469} rect {-23 -9 0 9}}
    {M4 {231273 44502} rect {-61 -12 0 12}}
    {M5 {231276 44502} rect {-12 0 12 41}}
    {M2 {230481 44505} rect {-23 -9 0 9}}
    {M3 {230481 44505} rect {-9 0 9 20}}
    {M4 {255069 41958} rect {-20 -12 80 12}}
} net9237 {
    {M3 {200637 52326} to {200637 52425}}
    {M4 {200637 52326} to {215964 52326}}
    {M5 {215964 35970 0} to {215964 52326}}
    {M3 {200637 52326} via VIA34}
    {M1 {200637 52425} via VIA12}
    {M2 {200637 52425} via VIA23}
    {M4 {215964 52326} via VIA45}
    {M2 {200637 52425} rect {-23 -9 0 9}}
}]
