# Slice wire edits

# Redraw the factor table's rdata_out[47] net
#
# The detailed route of R2c took this net up from the pin between the pins
# of the unloaded bits 48 and 49, and its M4 patch there reached their edge
# (two Lef58EolKeepOut markers). The router kept that access through all its
# passes. The new head leaves the pin east on its own M4 track to the free
# M5 track at x = 91.452 um, climbs to the net's M6 track and joins the
# router's wire to the load unchanged. Coordinates are in database units.
set route_edits [dict create {g_lane\[0\].u_lane.factor_word\[47\]} {
    {M4 {91000 102636 0} to {91452 102636}}
    {M4 {91452 102636} via VIA45}
    {M5 {91452 102636} to {91452 103760}}
    {M5 {91452 103760} via VIA56}
    {M6 {82620 103760} to {91452 103760}}
    {M5 {82620 103760} via VIA56}
    {M5 {82620 103760} rect {-12 -33 12 0}}
    {M5 {82620 103760} to {82620 103788}}
    {M4 {82620 103788} via VIA45}
    {M4 {81477 103788} to {82620 103788}}
    {M3 {81477 103788} via VIA34}
    {M3 {81477 103788} to {81477 104175}}
    {M2 {81477 104175} via VIA23}
    {M2 {80073 104175} to {81477 104175}}
    {M2 {80073 104175} via VIA23}
    {M3 {80073 104175} to {80073 104301}}
    {M2 {80073 104301} via VIA23}
    {M2 {80001 104301} to {80073 104301}}
    {M1 {80001 104301} via VIA12}
}]
